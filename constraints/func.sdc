create_clock -name core_clk -period $core_period [get_ports core_clk]

# Mission mode with the memory test idle.
set_case_analysis 0 [get_ports test_mode]
# BIST is off in mission mode and has its own mode.
set_case_analysis 0 [get_ports bist_en]

# The clock muxes select the functional clocks. The library gives their
# data arcs no condition on the select, so the test clock arc is cut.
set_disable_timing -from A1 -to X [get_cells {u_core.u_*_mux.u_cell}]

source constraints/common.sdc
