source flow/settings.tcl
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $out/detail_place.odb
source $platform/setRC.tcl
set_dont_use $dont_use

define_scenes 0

# TREES

# The trees are built in the functional mode, where the clock muxes pass
# smp_clk and spi_sclk. In scan they hang the same subtrees on core_clk.
set_mode func
set_cts_config -sink_clustering_size $cts_cluster_size
estimate_parasitics -placement
clock_tree_synthesis -max_skew $cts_max_skew
report_cts
report_clock_latency -digits 3
report_clock_skew -digits 3

# PORT BUDGETS

# The constraints are read again once the tree stands, so that budgets
# counted from the clock arrival follow it.
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# TIMING REPAIR

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# SUMMARY

estimate_parasitics -placement
report_scenes "clock tree"
report_clock_latency -digits 3
report_clock_skew -digits 3

write_db $out/cts.odb
