source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/pdn.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# GLOBAL PLACEMENT

global_placement -density $place_density -timing_driven -routability_driven

# DESIGN REPAIR

# Buffers the high-fanout nets (resets, scan enable, the test clock select)
# and mends slew and load before the chains are stitched.
estimate_parasitics -placement
repair_design -case_ports

write_db $out/place.odb
