include = ["signoff/sirsalis_130.limits.toml", "signoff/sirsalis_common.toml", "signoff/sirsalis_130_modes.toml"]
design = "build/grade_130/eco/design.json"
patience = 60

# The kit's extra rules on the 130 MHz grade's GDS that ships, its
# lock-polarity ECO's, in a run of their own, as for the 115 MHz grade.
[files]
synth = "build/grade_130/eco/synth/sirsalis_chip.v"
def = "build/grade_130/eco/flow/final.def"
gds = "build/grade_130/eco/gds/sirsalis_chip.gds"

[decks]
extra_rules = true
