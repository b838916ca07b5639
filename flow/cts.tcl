source flow/settings.tcl
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $out/detail_place.odb
set_wire_values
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

# EARLY MACRO CLOCKS

# A listed macro's clock pins have a leaf buffer of their own. That buffer
# is hung on the net one level higher in the tree, where the fanout limit
# leaves room, so that the macro is clocked about one buffer delay earlier,
# and its read data reach their registers earlier.
proc clock_macro_early {block macro_name} {
  set macro [find_macro $block $macro_name]
  set leaf_net [[$macro findITerm A_CLK] getNet]
  set leaf [lindex [lmap iterm [$leaf_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm getInst
  }] 0]
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in [list $leaf $macro]} continue
    error "$macro_name's clock net [$leaf_net getName] has other loads"
  }
  set parent_net [[$leaf findITerm A] getNet]
  set parent [lindex [lmap iterm [$parent_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm getInst
  }] 0]
  # Both must be buffers, not inverters, so that the clock keeps its sense.
  foreach inst [list $leaf $parent] {
    if {[[$inst getMaster] findMTerm X] eq "NULL" || [[$inst getMaster] findMTerm A] eq "NULL"} {
      error "$macro_name: [$inst getName] is no buffer"
    }
  }
  set input [$parent findITerm A]
  if {[$input getNet] eq "NULL"} {
    error "$macro_name's leaf buffer has no buffer above it"
  }
  set higher_net [$input getNet]
  set loads [expr {[llength [$higher_net getITerms]] - 1}]
  if {$loads >= $::cts_cluster_size} {
    error "$macro_name: net [$higher_net getName] has $loads loads, no room for another"
  }
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $higher_net
  if {[[$leaf getMaster] getName] ne $::early_clock_buffer} {
    $leaf swapMaster [[ord::get_db] findMaster $::early_clock_buffer]
  }
  puts [format "%s: leaf buffer %s on %s, which had %d loads" \
    $macro_name [$leaf getName] [$higher_net getName] $loads]
}

foreach macro_name $early_clock_macros {
  clock_macro_early [ord::get_db_block] $macro_name
}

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

# Each listed macro's clock arrival against its first read register's.
estimate_parasitics -placement
foreach macro_name $early_clock_macros {
  set macro [[find_macro [ord::get_db_block] $macro_name] getName]
  set register [lindex [get_cells [string map {u_macro u_ports.rdata*} $macro]] 0]
  puts [format "%s: clock at %.3f ns, read register's at %.3f ns" $macro_name \
    [get_property [get_pins $macro/A_CLK] arrival_max_rise] \
    [get_property [get_pins [get_full_name $register]/CLK] arrival_max_rise]]
}

# TIMING REPAIR

estimate_parasitics -placement
repair_design -slew_margin $slew_margin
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
