include = ["signoff/sirsalis.limits.toml", "signoff/sirsalis_common.toml", "signoff/sirsalis_modes.toml"]
design = "build/eco/design.json"
patience = 60

# The kit's extra rules on the GDS that ships, the lock-polarity ECO's, in a
# run of their own. The chip build's GDS differs from it only in the metal of
# the ECO's three nets; the main rules run on both in every sign-off.
[files]
synth = "build/eco/synth/sirsalis_chip.v"
def = "build/eco/flow/final.def"
gds = "build/eco/gds/sirsalis_chip.gds"

[decks]
extra_rules = true
