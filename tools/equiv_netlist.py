#!/usr/bin/env python3
import re
import sys

arguments = sys.argv[1:]
options = {"--tie-low": [], "--tie-pads": []}
for option in options:
    while option in arguments:
        at = arguments.index(option)
        options[option].append(arguments[at + 1])
        del arguments[at:at + 2]
source, target = arguments
statements = open(source).read().split(";")

instance = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
cells = []
for index, statement in enumerate(statements):
    match = instance.match(statement)
    if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
        cells.append((index, match.group(1), {name: net.strip() for name, net in pin.findall(match.group(3))}))

# SCAN ENABLE

# The checker takes the pads for black boxes, so a constant on scan_en does
# not reach the chains. The scan enable pin of every cell of the given kind
# is tied low instead; the clock gates keep theirs, as the RTL has them.
for tie in options["--tie-low"]:
    pattern, wanted = tie.split("/")
    tied = 0
    for index, kind, pins in cells:
        if re.fullmatch(pattern, kind) and wanted in pins:
            statements[index] = re.sub(rf"\.{wanted}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{wanted}(1'b0)", statements[index])
            tied += 1
    if not tied:
        sys.exit(f"equiv_netlist: no {pattern} with a net on {wanted}")

# SCAN OUTPUT PADS

# The pads get back the constant 0 that the RTL drives them with.

for bus in options["--tie-pads"]:
    pads = [(index, pins) for index, kind, pins in cells if re.fullmatch(rf"\\?{re.escape(bus)}\[\d+\]", pins.get("pad", ""))]
    if not pads:
        sys.exit(f"equiv_netlist: no pad drives {bus}")
    for index, pins in pads:
        statements[index] = re.sub(r"\.c2p\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".c2p(1'b0)", statements[index])
open(target, "w").write(";".join(statements))
