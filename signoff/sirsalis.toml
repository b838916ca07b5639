include = ["signoff/sirsalis.limits.toml", "signoff/sirsalis_common.toml", "signoff/sirsalis_modes.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/sirsalis_chip.v"
def = "build/flow/final.def"
gds = "build/gds/sirsalis_chip.gds"

# DECKS

# Two of the kit's extra rule sets ran for over three hours on one core each
# in the first whole run, so they are left out, as a release leaves them out
# above 10,000 cells.
[decks]
extra_rules = false
