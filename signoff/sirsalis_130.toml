include = ["signoff/sirsalis_130.limits.toml", "signoff/sirsalis_common.toml", "signoff/sirsalis_130_modes.toml"]
design = "design_130.json"
patience = 4

# The grade builds in a tree of its own.
[files]
synth = "build/grade_130/synth/sirsalis_chip.v"
def = "build/grade_130/flow/final.def"
gds = "build/grade_130/gds/sirsalis_chip.gds"

# DECKS

# As for the 115 MHz grade, the kit's extra rule sets are left out, as a
# release leaves them out above 10,000 cells.
[decks]
extra_rules = false
