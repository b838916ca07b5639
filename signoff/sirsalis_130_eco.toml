include = ["signoff/sirsalis_130.limits.toml", "signoff/sirsalis_common.toml", "signoff/sirsalis_130_modes.toml"]
design = "build/grade_130/eco/design.json"
patience = 4

# The synthesized netlist is the patched RTL's, which equivalence takes as
# the reference of the ECO netlist.
[files]
synth = "build/grade_130/eco/synth/sirsalis_chip.v"
def = "build/grade_130/eco/flow/final.def"
gds = "build/grade_130/eco/gds/sirsalis_chip.gds"

[decks]
extra_rules = false

# FROZEN

# The ECO starts from the signed-off routed database, written as DEF by the
# ECO stage before its edit. Cells, their places and the base layers stay,
# and so does the grid on the top metals.
[frozen]
start = "build/grade_130/eco/flow/start.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the lock-polarity change is a metal-only ECO from a spare inverter"

# ECO TARGETS

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The edit's three nets, and room for neighbours that the router moves aside.
[[goal]]
figure = "nets_rerouted"
max = 10
