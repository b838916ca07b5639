source flow/settings.tcl
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(ECO_START)
set_wire_values

set eco_out $build/eco/flow
file mkdir $eco_out
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The frozen comparison of sign-off starts from exactly this database.
write_def $eco_out/start.def

# LOCK PATH

# The net into the bit_lock pad's c2p pin is traced back through buffers
# and inverters to the register that drives it.
set pad ""
foreach iterm [[[$block findBTerm bit_lock] getNet] getITerms] {
  if {[string match sg13g2_IOPadOut* [[[$iterm getInst] getMaster] getName]]} {
    set pad [$iterm getInst]
  }
}
if {$pad eq ""} {
  error "no output pad on bit_lock"
}
set pad_input [$pad findITerm c2p]
set lock_net [$pad_input getNet]

set net $lock_net
set register ""
for {set depth 0} {$depth < 8} {incr depth} {
  set driver [[$net getFirstOutput] getInst]
  set master [$driver getMaster]
  if {[$master isSequential]} {
    set register $driver
    break
  }
  set inputs [lmap iterm [$driver getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $inputs] != 1} {
    error "[$driver getName] ([$master getName]) on the lock path is neither a buffer nor an inverter"
  }
  set net [[lindex $inputs 0] getNet]
}
if {$register eq ""} {
  error "no register within 8 cells of the bit_lock pad"
}
set register_box [$register getBBox]
set register_x [expr {([$register_box xMin] + [$register_box xMax]) / 2}]
set register_y [expr {([$register_box yMin] + [$register_box yMax]) / 2}]
puts "lock register [$register getName], pad input net [$lock_net getName]"

# SPARE INVERTER

# The nearest free inverter of the spare groups, whose input is still on a
# tie cell, belongs to the group placed beside the register.
set spare ""
set spare_distance inf
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {[$output getNet] ne "NULL" || [$input getNet] eq "NULL"} continue
  set tie [[[$input getNet] getFirstOutput] getInst]
  if {![string match sg13g2_tielo [[$tie getMaster] getName]]} continue
  set box [$inst getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $register_x, ([$box yMin] + [$box yMax]) / 2 - $register_y) / $dbu}]
  if {$distance < $spare_distance} {
    set spare $inst
    set spare_distance $distance
    set spare_group $group
  }
}
set spare_limit 50.0
if {$spare eq "" || $spare_distance > $spare_limit} {
  error [format "no free spare inverter within %.0f um of %s" $spare_limit [$register getName]]
}
set tie_net [[$spare findITerm A] getNet]
puts [format "spare %s of group %s, %.1f um from the register, input on %s" \
  [$spare getName] $spare_group $spare_distance [$tie_net getName]]

# Masters and places of every cell, to prove afterwards that none changed.
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $places]
}
set places_before [cell_places $block]

# RECONNECT

# The spare leaves its tie cell and goes between the lock net and the pad.
# Its dont_touch is lifted for the edit alone.
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_routing_layer-$top_routing_layer
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

$spare setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect $lock_net
$pad_input disconnect
set pin_net [odb::dbNet_create $block bit_lock_pin]
[$spare findITerm Y] connect $pin_net
$pad_input connect $pin_net
$spare setDoNotTouch 1

# Only the nets whose pins changed lose their wires.
foreach net [list $lock_net $tie_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Antennas are cured with metal alone, since no cell may be added.
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -bridge_antennas -output_drc $eco_out/eco_drc.rpt
set antenna_violations [check_antennas -report_file $eco_out/eco_antenna.rpt]

# CHECK

set places_after [cell_places $block]
if {$places_after ne $places_before} {
  error "the ECO changed cells: [llength $places_before] before, [llength $places_after] after"
}
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after the ECO"
}
if {[file size $eco_out/eco_drc.rpt] > 0} {
  error "the router left violations, see $eco_out/eco_drc.rpt"
}

write_db $eco_out/eco.odb
write_def $eco_out/final.def
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers $fill_cells] $eco_out/final.v

# ROUTED TIMING

set ::clock_tree_built 1
define_scenes 1
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_spef $eco_out/eco.spef
report_scenes "ECO"

# The bit_lock output against its budget, with the inverter in the path.
foreach mode {func scan} {
  foreach {corner delay} {slow max fast min} {
    set path [find_timing_paths -scenes ${mode}_$corner -to [get_ports bit_lock] -path_delay $delay]
    puts [format "bit_lock %-4s %-4s %s slack %.3f ns, arrival %.3f ns" $mode $corner $delay [get_property $path slack] [get_property $path arrival]]
  }
}
