"""Summarizes the worst path of each timing class in a study's reports.

Reads reports that flow/timing_classes.tcl writes and prints, for one
scene, a row for each class with a column for each report: the worst slack,
the cell levels between the launching pin and the capturing pin, and the
largest load and slew on the path; the last column names the cell that
takes longest in the last report that has the class. The rows are reStructuredText list-table
rows, for the records in runs/. A class missing from a report is marked
and makes the exit status 1.

    python3 scripts/class_summary.py REPORT... [--scene func_slow] [--classes A,B]
"""

import argparse
import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+)?([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")


def parse_paths(lines, scene):
    """Returns {class: path} for the scene's 'worst path of' sections."""
    paths = {}
    current = None
    for line in lines:
        header = re.match(r"^worst path of (\S+) (.+)$", line)
        if header:
            current = None
            if header.group(1) == scene:
                current = {"cells": [], "slack": None}
                paths[header.group(2).strip()] = current
            continue
        if current is None or current["slack"] is not None:
            continue
        slack = SLACK.match(line)
        if slack:
            current["slack"] = float(slack.group(1))
            continue
        row = ROW.match(line)
        if row and row.group(1):
            current["cells"].append({
                "cap": float(row.group(2)),
                "slew": float(row.group(3)),
                "delay": float(row.group(4)),
                "pin": row.group(6),
                "cell": row.group(7),
            })
    return paths


def summarize(path):
    """Levels, largest load, largest slew and the slowest stage of a path."""
    # Clocks are propagated in the study's report, so its only rows with a
    # fanout are the data path's: the launching pin's driver, then one row
    # for each cell up to the capturing pin.
    data = path["cells"]
    if not data:
        raise ValueError("no data path")
    slowest = max(data, key=lambda cell: cell["delay"])
    return {
        "levels": len(data) - 1,
        "cap": max(cell["cap"] for cell in data),
        "slew": max(cell["slew"] for cell in data),
        "slowest": "%s %.3f ns" % (slowest["cell"], slowest["delay"]),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--scene", default="func_slow")
    parser.add_argument("--classes", default="")
    args = parser.parse_args()
    tables = []
    for report in args.reports:
        with open(report) as handle:
            paths = parse_paths(handle.read().splitlines(), args.scene)
        if not paths:
            sys.exit("no worst paths of scene %s in %s" % (args.scene, report))
        tables.append(paths)
    wanted = [name for name in args.classes.split(",") if name] or sorted(tables[-1])
    status = 0
    for name in wanted:
        print("   * - %s" % name)
        last = None
        for report, paths in zip(args.reports, tables):
            if name not in paths or paths[name]["slack"] is None:
                print("class %s: no worst path with a slack in %s" % (name, report), file=sys.stderr)
                print("     - \\-")
                status = 1
                continue
            last = summarize(paths[name])
            print("     - %+.3f ns, %d levels, %.0f fF, %.3f ns" % (
                paths[name]["slack"], last["levels"], last["cap"] * 1000, last["slew"]))
        print("     - %s" % (last["slowest"] if last else "\\-"))
    sys.exit(status)


if __name__ == "__main__":
    main()
