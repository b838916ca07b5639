source flow/settings.tcl
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $out/decap.odb
set_wire_values
set_dont_use $dont_use

set ::clock_tree_built 1
define_scenes 1

# GLOBAL ROUTE

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_routing_layer-$top_routing_layer
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $out/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes "global route"

# REPAIR ON GLOBAL ROUTES

global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

# Detailed routing is not worth its time where the global routes still miss.
estimate_parasitics -global_routing
set worst [report_scenes "global repair"]
write_db $out/global_route.odb
if {[info exists route_until] && $route_until eq "global"} {
  return
}
if {$worst < $global_route_least_slack} {
  error [format "worst slack on the global routes is %.3f ns, under the limit of %.3f ns" $worst $global_route_least_slack]
}

# ANTENNAS

# Diodes go on the global routes first, long pad nets included, so that the
# detailed route only has to bridge what is left.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# DETAILED ROUTE

detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $out/route_drc.rpt
check_antennas -report_file $out/route_antenna.rpt

write_db $out/route.odb

# ROUTED TIMING

# The database is written first, since extraction drops the router's patches.
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_spef $out/route.spef
report_scenes "detailed route"
report_clock_latency -digits 3
report_clock_skew -digits 3
