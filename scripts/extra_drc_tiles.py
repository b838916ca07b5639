import argparse
import concurrent.futures
import os
import shlex
import signal
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

DECK = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks", "sg13g2_maximal.drc")


def fail(message):
    print(f"extra-drc-tiles: {message}: FAIL")
    sys.exit(1)


def pairs(items, what):
    table = {}
    for item in items:
        if "=" not in item:
            fail(f"{what} '{item}' is not NAME=VALUE")
        name, value = item.split("=", 1)
        table[name] = value
    return table


def arguments():
    parser = argparse.ArgumentParser(description="the kit's extra DRC rules in overlapping tiles")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--deck", default=DECK)
    parser.add_argument("--columns", type=int, default=4)
    parser.add_argument("--rows", type=int, default=3)
    parser.add_argument("--margin", type=float, default=50.0, help="um")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=14400.0, help="seconds for each tile")
    parser.add_argument("--known", action="append", default=[], help="RULE=REASON: counted and printed, not failed")
    parser.add_argument("--switch", action="append", default=[], help="NAME=VALUE for the deck")
    parser.add_argument("--whole", action="append", default=[], help="CELL: checked on its own, never grown into a tile")
    parser.add_argument("--tiles", default="", help="rRcC,...: these tiles only, a trial that cannot pass")
    parser.add_argument("--datatype", type=int, help="check only this datatype's shapes, flattened into the top cell")
    return parser.parse_args()


# TILES


# The cores cover the die once. A marker counts in the tile whose core
# holds the centre of its box, so one in the overlap of two tiles counts
# once, and one made by a shape cut at a clip's edge lies in the margin and
# is dropped. This holds while no rule reaches further than the margin.
# Rings and holes inside a cell (guard rings of I/O cells and macros) must
# not be cut, so a clip also takes whole every cell placed singly that
# overlaps its core. Arrays (the fill) may be cut. A ring round the die,
# such as the seal ring, is checked on its own.
def cut(die, columns, rows, margin):
    tiles = []
    width = die.width() / columns
    height = die.height() / rows
    for row in range(rows):
        for column in range(columns):
            left = die.left + column * width
            bottom = die.bottom + row * height
            core = db.DBox(left, bottom, left + width, bottom + height)
            clip = core.enlarged(margin, margin) & die
            tiles.append({"name": f"r{row}c{column}", "core": core, "clip": clip,
                          "last_column": column == columns - 1, "last_row": row == rows - 1})
    return tiles


def write_tiles(options, tiles):
    if not os.path.isfile(options.gds):
        fail(f"no GDS at '{options.gds}'")
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        fail(f"no cell {options.top} in {options.gds}")
    if len(layout.top_cells()) != 1:
        fail(f"{len(layout.top_cells())} top cells in {options.gds}")
    die = top.dbbox()
    chosen = [name for name in options.tiles.split(",") if name]
    every = cut(die, options.columns, options.rows, options.margin)
    whole = []
    for name in options.whole:
        cell = layout.cell(name)
        if cell is None:
            fail(f"no cell {name} in {options.gds}")
        places = [parent.child_inst() for parent in cell.each_parent_inst() if parent.parent_cell_index() == top.cell_index()]
        if len(places) != 1 or len(list(cell.each_parent_inst())) != 1:
            fail(f"cell {name} is not placed exactly once in {options.top}")
        whole.append({"name": f"cell-{name}", "core": None, "clip": places[0].dbbox(), "top": name,
                      "trans": places[0].dcplx_trans, "index": cell.cell_index()})
    every += whole
    unknown = set(chosen) - {tile["name"] for tile in every}
    if unknown:
        fail(f"no tiles {' '.join(sorted(unknown))} in a {options.columns} x {options.rows} grid")
    for tile in every:
        if tile["core"] is None:
            continue
        for instance in top.each_overlapping_inst(tile["core"].to_itype(layout.dbu)):
            if instance.cell.name not in options.whole and not instance.is_regular_array():
                tile["clip"] += instance.dbbox()
        tile["clip"] &= die
    for tile in every:
        if chosen and tile["name"] not in chosen:
            continue
        tile["gds"] = os.path.join(options.out, tile["name"] + ".gds")
        if tile["core"] is None:
            save = db.SaveLayoutOptions()
            save.format = "GDS2"
            save.select_cell(tile["index"])
            layout.write(tile["gds"], save)
            tiles.append(tile)
            continue
        clipped = layout.clip(top.cell_index(), tile["clip"])
        tile["top"] = layout.cell(clipped).name
        save = db.SaveLayoutOptions()
        save.format = "GDS2"
        save.select_cell(clipped)
        layout.write(tile["gds"], save)
        tiles.append(tile)
    return die


# The fill alone, one datatype of every layer flat in the top cell, runs
# whole in seconds where the die takes hours.
def keep_datatype(options):
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        fail(f"no cell {options.top} in {options.gds}")
    kept = db.Layout()
    kept.dbu = layout.dbu
    kept_top = kept.create_cell(options.top)
    shapes = 0
    for info in layout.layer_infos():
        if info.datatype != options.datatype:
            continue
        region = db.Region(top.begin_shapes_rec(layout.layer(info)))
        kept_top.shapes(kept.layer(info)).insert(region)
        shapes += region.count()
        print(f"extra-drc-tiles: {info} {region.count()} shapes")
    if shapes == 0:
        fail(f"no shapes of datatype {options.datatype} in {options.gds}")
    path = os.path.join(options.out, f"datatype_{options.datatype}.gds")
    kept.write(path)
    return path


# JOBS

# Each tile's job has a process group of its own, ended with this script.
RUNNING = set()


def end_jobs(number, frame):
    for group in list(RUNNING):
        try:
            os.killpg(group, 9)
        except ProcessLookupError:
            pass
    fail(f"ended by signal {number}")


def run_tile(options, tile):
    stem = os.path.join(options.out, tile["name"])
    switches = {"input": tile["gds"], "topcell": tile["top"], "report": stem + ".lyrdb",
                "log": stem + ".log", "run_mode": "flat", "threads": str(options.threads),
                "no_recommended": "false"}
    switches.update(pairs(options.switch, "switch"))
    command = ["klayout", "-b", "-r", options.deck]
    for name, value in switches.items():
        command += ["-rd", f"{name}={value}"]
    tile["command"] = shlex.join(command)
    if os.path.exists(stem + ".lyrdb"):
        os.remove(stem + ".lyrdb")
    start = time.time()
    with open(stem + ".out", "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        RUNNING.add(process.pid)
        status, usage = None, None
        while status is None:
            pid, code, used = os.wait4(process.pid, os.WNOHANG)
            if pid:
                status, usage = os.waitstatus_to_exitcode(code), used
            elif time.time() - start > options.timeout:
                os.killpg(process.pid, 9)
                _, code, usage = os.wait4(process.pid, 0)
                status = "time-out"
            else:
                time.sleep(5)
    RUNNING.discard(process.pid)
    tile["seconds"] = time.time() - start
    tile["peak_gb"] = usage.ru_maxrss / 1024 / 1024
    # KLayout can end with status 0 after an error in the deck's script.
    with open(stem + ".out", errors="replace") as output:
        if status == 0 and any(line.startswith("ERROR") for line in output):
            status = "error in its output"
    tile["status"] = status
    return tile


# MARKERS


# An edge pair is looked up edge by edge, to name both sides.
def value_parts(value):
    if value.is_edge_pair():
        return [value.edge_pair().first.bbox(), value.edge_pair().second.bbox()]
    if value.is_polygon():
        return [value.polygon().bbox()]
    if value.is_box():
        return [value.box()]
    if value.is_edge():
        return [value.edge().bbox()]
    if value.is_path():
        return [value.path().bbox()]
    return None


# A deep run reports a marker once in its cell with one sample placement,
# not every one, so the deck runs flat and every marker is in the top cell.
def check_flat(cell, top):
    if cell.name() != top or list(cell.each_reference()):
        fail(f"a marker in cell {cell.name()}, not in the top cell {top}")


def in_core(tile, point):
    core = tile["core"]
    if core is None:
        return True
    inside_x = core.left <= point.x and (point.x < core.right or (tile["last_column"] and point.x <= core.right))
    inside_y = core.bottom <= point.y and (point.y < core.top or (tile["last_row"] and point.y <= core.top))
    return inside_x and inside_y


def read_markers(tile):
    report = os.path.join(os.path.dirname(tile["gds"]), tile["name"] + ".lyrdb")
    if not os.path.isfile(report):
        fail(f"tile {tile['name']} left no report")
    database = rdb.ReportDatabase("")
    database.load(report)
    markers = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id())
        check_flat(cell, tile["top"])
        place = tile.get("trans", db.DCplxTrans())
        values = [value_parts(value) for value in item.each_value()]
        if not values or any(parts is None for parts in values):
            fail(f"tile {tile['name']}: a {category} marker with a value that has no place")
        parts = [part for found in values for part in found]
        box = db.DBox()
        for part in parts:
            box += part
        placed = place * box
        if in_core(tile, placed.center()):
            markers.append((category, placed, [place * part for part in parts]))
    return markers


# A flat run reports every marker in the top cell, so each side of a
# marker is named by the cells placed in the top cell whose polygons touch
# it, with their layers.
def owners(layout, top, part):
    probe = part.to_itype(layout.dbu)
    found = {}
    shapes = db.RecursiveShapeIterator(layout, top, list(layout.layer_indexes()), probe, False)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_polygon() or shape.is_box() or shape.is_path() or shape.is_simple_polygon():
            if shape.polygon.transformed(shapes.trans()).touches(probe):
                path = shapes.path()
                name = path[0].inst().cell.name if path else "top cell"
                found.setdefault(name, set()).add(layout.get_info(shapes.layer()).to_s())
        shapes.next()
    if not found:
        return "no shape"
    return " + ".join(f"{name} ({' '.join(sorted(layers))})" for name, layers in sorted(found.items()))


# MAIN


def main():
    options = arguments()
    signal.signal(signal.SIGTERM, end_jobs)
    signal.signal(signal.SIGINT, end_jobs)
    known = pairs(options.known, "known rule")
    if not os.path.isfile(options.deck):
        fail(f"no deck at '{options.deck}'")
    # The deck takes its report's path relative to the layout's folder.
    options.out = os.path.abspath(options.out)
    os.makedirs(options.out, exist_ok=True)
    if options.datatype is not None:
        options.gds = keep_datatype(options)
    tiles = []
    die = write_tiles(options, tiles)
    print(f"extra-drc-tiles: {options.gds} ({options.top}, {die.width():.1f} x {die.height():.1f} um) "
          f"in {options.columns} x {options.rows} tiles, margin {options.margin} um, "
          f"whole cells: {' '.join(options.whole) or 'none'}, flat, "
          f"{options.threads} thread(s) each, {options.jobs} at a time")
    print(f"deck: {options.deck}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        done = list(pool.map(lambda tile: run_tile(options, tile), tiles))
    broken = []
    counts = {}
    listed = []
    for tile in done:
        where = f"core {tile['core']}, clip {tile['clip']}" if tile["core"] else f"whole, at {tile['clip']}"
        print(f"tile {tile['name']}: {where}, exit {tile['status']}, {tile['seconds']:.0f} s, peak {tile['peak_gb']:.1f} GB")
        if tile["status"] != 0:
            broken.append(tile["name"])
            continue
        for category, box, parts in read_markers(tile):
            listed.append((category, box, parts, tile["name"]))
    print(f"command of the last tile: {done[-1]['command']}")
    if broken:
        fail(f"tiles {' '.join(broken)} did not finish")
    if listed:
        layout = db.Layout()
        layout.read(options.gds)
        top = layout.cell(options.top)
    by_owner = {}
    sources = {}
    lines = []
    for category, box, parts, name in listed:
        counts[category] = counts.get(category, 0) + 1
        source = name if name.startswith("cell-") else "tiles"
        sources.setdefault(category, {})
        sources[category][source] = sources[category].get(source, 0) + 1
        owner = " | ".join(owners(layout, top, part) for part in parts)
        by_owner.setdefault(category, {})
        by_owner[category][owner] = by_owner[category].get(owner, 0) + 1
        lines.append(f"  {category} touching {owner}, at {box} (tile {name})")
    unknown = 0
    for category in sorted(counts):
        note = f" (known: {known[category]})" if category in known else ""
        split = ", ".join(f"{count} in {source}" for source, count in sorted(sources[category].items()))
        print(f"rule {category}: {counts[category]} markers ({split}){note}")
        for owner, count in sorted(by_owner[category].items()):
            print(f"  {count} touching {owner}")
        if category not in known:
            unknown += counts[category]
    for line in lines:
        print(line)
    if unknown:
        fail(f"{unknown} markers")
    if options.tiles:
        print(f"extra-drc-tiles: {len(done)} of {options.columns * options.rows + len(options.whole)} tiles: PARTIAL")
        sys.exit(2)
    print(f"extra-drc-tiles: {len(done)} tiles, {sum(counts.values())} markers of known rules, none else: PASS")


if __name__ == "__main__":
    main()
