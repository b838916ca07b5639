import os
import re
import sys
import time

import klayout.db as db

reference_file = globals().get("reference", "")
candidate_file = globals().get("candidate", "")
layer_file = globals().get("layers", os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
threads = int(globals().get("threads", "4"))
every_layer = globals().get("every", "0") == "1"
layers_label = "layers" if every_layer else "layers through Contact"


def fail(message):
    print(f"xor: {message}: FAIL")
    sys.exit(1)


start = time.time()

# LAYER MAP

# Every layer of the kit's layer table is compared but the metals, the vias
# and the top metals, with all their datatypes (drawing, pin, text, fill).
# Layers that the table does not name are compared too, and with every=1
# the metals, vias and top metals as well.
back_end_name = re.compile(r"^(Metal\d|Via\d|TopMetal\d|TopVia\d)$")
if not os.path.isfile(layer_file):
    fail(f"no layer table at {layer_file}")
with open(layer_file) as handle:
    table = handle.read()
layer_names = {}
back_end_numbers = set()
for entry in re.findall(r"<properties>(.*?)</properties>", table, re.S):
    name = re.search(r"<name>([^<.]+)(\.[^<]*)?</name>", entry)
    source = re.search(r"<source>(\d+)/(\d+)", entry)
    if name is None or source is None:
        continue
    number, datatype = int(source.group(1)), int(source.group(2))
    layer_names[(number, datatype)] = name.group(1) + (name.group(2) or "")
    if back_end_name.match(name.group(1)):
        back_end_numbers.add(number)
if not back_end_numbers:
    fail(f"no metal or via layers in {layer_file}")
required = {name: key for key, name in layer_names.items() if name in ("Activ.drawing", "GatPoly.drawing", "Cont.drawing")}
if len(required) != 3:
    fail(f"Activ, GatPoly or Cont missing from {layer_file}")

# LAYOUTS


def read(path):
    if not path or not os.path.isfile(path):
        fail(f"no GDS at '{path}'")
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{len(layout.top_cells())} top cells in {path}")
    return layout


reference = read(reference_file)
candidate = read(candidate_file)
if reference.dbu != candidate.dbu:
    fail(f"database units differ: {reference.dbu} and {candidate.dbu}")


def front_layers(layout):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if every_layer or info.layer not in back_end_numbers:
            layers[(info.layer, info.datatype)] = index
    return layers


reference_layers = front_layers(reference)
candidate_layers = front_layers(candidate)
print(f"xor: {len(reference_layers)} and {len(candidate_layers)} {layers_label} in {reference_file} and {candidate_file} ({time.time() - start:.0f} s)")

# XOR

# Both layouts are compared hierarchically in one shape store, so that cells
# placed alike cost nothing and the top's fill is compared flat.
store = db.DeepShapeStore()
store.threads = threads
faults = []
for key in sorted(set(reference_layers) | set(candidate_layers)):
    label = f"{layer_names.get(key, 'unnamed')} {key[0]}/{key[1]}"
    if key not in reference_layers or key not in candidate_layers:
        faults.append(f"{label} missing from {'the reference' if key not in reference_layers else 'the candidate'}")
        print(f"xor: {label:28} only in {'the candidate' if key not in reference_layers else 'the reference'}")
        continue
    reference_region = db.Region(reference.top_cell().begin_shapes_rec(reference_layers[key]), store)
    candidate_region = db.Region(candidate.top_cell().begin_shapes_rec(candidate_layers[key]), store)
    difference = reference_region ^ candidate_region
    reference_count = reference_region.count()
    candidate_count = candidate_region.count()
    difference_count = difference.count()
    print(f"xor: {label:28} {reference_count:10d} {candidate_count:10d} shapes, {difference_count} differ ({time.time() - start:.0f} s)")
    if difference_count or reference_count != candidate_count:
        box = difference.bbox()
        faults.append(f"{label} differs, {difference_count} shapes within ({box.left * reference.dbu:.3f}, {box.bottom * reference.dbu:.3f}) to ({box.right * reference.dbu:.3f}, {box.top * reference.dbu:.3f}) um")

for name, key in required.items():
    if key not in reference_layers or key not in candidate_layers:
        faults.append(f"{name} {key[0]}/{key[1]} is absent")

if faults:
    for fault in faults:
        print(f"xor: {fault}")
    fail(f"{len(faults)} of {len(set(reference_layers) | set(candidate_layers))} {layers_label} differ")
print(f"xor: {len(reference_layers)} {layers_label} identical in {time.time() - start:.0f} s: PASS")
