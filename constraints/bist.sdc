create_clock -name core_clk -period $core_period [get_ports core_clk]

# Memory test at speed, with scan off.
set_case_analysis 0 [get_ports test_mode]
# bist_en stays high for the whole test.
set_case_analysis 1 [get_ports bist_en]

# The clock muxes select the functional clocks. The library gives their
# data arcs no condition on the select, so the test clock arc is cut.
set_disable_timing -from A1 -to X [get_cells {u_core.u_*_mux.u_cell}]

source constraints/common.sdc
