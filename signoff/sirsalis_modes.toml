# MODES

# The released 115 MHz grade. Each mode reads the grade's core period first, and
# the mode's own constraints take it from there.

[[mode]]
name = "func"
sdc = ["constraints/grade_115.sdc", "constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade_115.sdc", "constraints/bist.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/grade_115.sdc", "constraints/scan.sdc"]
