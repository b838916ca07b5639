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
set routed_setup_margin 0.25
