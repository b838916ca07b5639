# 130 MHZ GRADE

# The settings in which the 130 MHz grade differs from the released one.
# At 7.692 ns the four 512-word macros' reads and the multiply-accumulate
# stages bind: the read registers stand at the pin edge and the macros are
# clocked earlier, and every repair keeps a setup margin for the routed
# wires, whose vias carry the resistance that the kit's LEF states.
set read_register_macros {ram_surv0 ram_surv1 ram_ref0 ram_ref1}
set early_clock_macros {ram_surv0 ram_surv1 ram_ref0 ram_ref1}
set lef_cut_resistance 1
set place_setup_margin 0.3
set setup_margin 0.3

# Weak drivers on long nets: design repair holds every slew to 40% of the
# cells' limit of 2.51 ns, so about 1 ns at the slow corner.
set slew_margin 60

# The routed repair reads the capacitance 12% above the extraction, as the
# slow corner's parasitics are read at sign-off, and aims 0.2 ns past zero.
set routed_cap_scale 1.12
set routed_setup_margin 0.2
