source flow/settings.tcl
set mode $::env(MODE)
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/detail_place.odb
read_sdc constraints/$mode.sdc
set_wire_values
estimate_parasitics -placement

# Clocks are ideal before the tree, so the forwarded bit_clk would reach its
# pin with no delay at all. Its pad path is measured and given to it as
# source latency, as the tree and the pad will give it.
set path [find_timing_paths -unconstrained -through [get_pins -of_objects [get_nets -of_objects [get_ports bit_clk]] -filter "direction == output"] -path_delay max]
set bit_clk_delay [get_property $path arrival]
set_clock_latency -source $bit_clk_delay [get_clocks bit_clk]
puts [format "bit_clk pad path %.3f ns, taken as its source latency" $bit_clk_delay]

# SUMMARY

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -path_delay max]
  if {[llength $worst]} {
    puts [format "group %-12s worst setup slack %8.3f ns" $name [get_property $worst slack]]
  }
}
set worst [find_timing_paths -path_group asynchronous -path_delay max]
if {[llength $worst] == 1} {
  puts [format "group %-12s worst setup slack %8.3f ns" asynchronous [get_property $worst slack]]
}

# WORST PATHS BY UNIT

# Endpoints are grouped by the unit that holds them (u_core.u_eq_lms and so
# on), worst first, down to 1 ns of slack.
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 1.0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set unit [lindex [split $endpoint .] 1]
  if {$unit eq "" || [string match *\$* $unit] || ![string match u_core.* $endpoint]} {
    set unit [lindex [split $endpoint /] 0]
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list [get_property $path slack] 0 $start $endpoint]
  }
  dict set units $unit [lreplace [dict get $units $unit] 1 1 [expr {[lindex [dict get $units $unit] 1] + 1}]]
}
dict for {unit entry} $units {
  lassign $entry slack count start endpoint
  puts [format "unit %-24s %8.3f ns %5d endpoints  %s -> %s" $unit $slack $count $start $endpoint]
}
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
