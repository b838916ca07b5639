include = ["signoff/sirsalis.limits.toml", "signoff/sirsalis_common.toml", "signoff/sirsalis_modes.toml"]
design = "design.json"
patience = 20

[files]
synth = "build/synth/sirsalis_chip.v"
def = "build/flow/final.def"
gds = "build/gds/sirsalis_chip.gds"

# The kit's extra rules in a run of their own, with the patience that two of
# their sets need on a die of this size.
[decks]
extra_rules = true
