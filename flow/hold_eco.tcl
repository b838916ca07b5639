source flow/settings.tcl
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $out/route.odb
set_wire_values
set_dont_use $dont_use

set ::clock_tree_built 1
define_scenes 1

# The routed database keeps the router's patches, which extraction would
# drop, so the routed parasitics come from the routing stage's SPEF.
read_routed_spef $out/route.spef
report_scenes "routed"

# HOLD ECO

# The global routes misjudge some short hold paths by up to 80 ps, so the
# routed paths are padded again before fill, and only the nets that the
# repair touched are routed anew. A grade with a routed setup margin has
# setup repaired on the same extracted wires first.
global_route -start_incremental
if {$routed_setup_margin ne ""} {
  repair_timing -setup -setup_margin $routed_setup_margin
}
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $out/hold_eco_drc.rpt
check_antennas -report_file $out/hold_eco_antenna.rpt

write_db $out/hold_eco.odb

extract_parasitics -for_timing -ext_model_file $extraction_rules
if {$routed_cap_scale != 1.0} {
  write_spef $out/hold_eco.spef
  read_routed_spef $out/hold_eco.spef
}
report_scenes "hold ECO"
