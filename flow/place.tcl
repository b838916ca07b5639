source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/pdn.odb
read_sdc constraints/func.sdc
set_wire_values
set_dont_use $dont_use

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# READ REGISTERS

# Each listed macro's read registers, which take A_DOUT with no logic in
# front, stand in the two rows next to its pin edge, each under its pin as
# far as the rows allow: even bits in the nearer row, odd bits in the next.
# They stay put through global placement, and are free again after it.
proc place_read_registers {block macro_name} {
  set dbu [$block getDefUnits]
  set macro [find_macro $block $macro_name]
  set box [$macro getBBox]
  set north [expr {[$macro getOrient] eq "R0"}]
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set loads [lmap load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $macro} continue
      set load
    }]
    if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"} {
      error "$macro_name A_DOUT\[$bit\] does not drive one register's D pin alone"
    }
    set pin [$iterm getBBox]
    lappend registers [list $bit [expr {([$pin xMin] + [$pin xMax]) / 2}] [$loads getInst]]
  }
  # The two rows nearest the pin edge that span the macro's width.
  set rows {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] > [$box xMin] || [$rbox xMax] < [$box xMax]} continue
    if {$north && [$rbox yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$rbox yMax]}] $row]
    } elseif {!$north && [$rbox yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$rbox yMin] - [$box yMax]}] $row]
    }
  }
  set rows [lmap entry [lrange [lsort -integer -index 0 $rows] 0 1] { lindex $entry 1 }]
  if {[llength $rows] != 2} {
    error "$macro_name has no two rows along its pin edge"
  }
  foreach parity {0 1} row $rows {
    set rbox [$row getBBox]
    set site [[$row getSite] getWidth]
    set free [$rbox xMin]
    foreach entry [lsort -integer -index 1 $registers] {
      lassign $entry bit x inst
      if {$bit % 2 != $parity} continue
      set width [[$inst getMaster] getWidth]
      set left [expr {max($free, [$rbox xMin] + (($x - $width / 2 - [$rbox xMin]) / $site) * $site)}]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$rbox yMin]
      $inst setPlacementStatus FIRM
      set free [expr {$left + $width}]
    }
    if {$free > [$rbox xMax]} {
      error "$macro_name's read registers run past the end of their row"
    }
  }
  puts [format "%s: %d read registers at the pin edge" $macro_name [llength $registers]]
  return [lmap entry $registers { lindex $entry 2 }]
}

set block [ord::get_db_block]
set read_registers {}
foreach macro_name $read_register_macros {
  lappend read_registers {*}[place_read_registers $block $macro_name]
}

# GLOBAL PLACEMENT

global_placement -density $place_density -timing_driven -routability_driven
foreach inst $read_registers {
  $inst setPlacementStatus PLACED
}

# DESIGN REPAIR

# Buffers the high-fanout nets (resets, scan enable, the test clock select)
# and mends slew and load before the chains are stitched.
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin
if {$place_setup_margin ne ""} {
  repair_timing -setup -setup_margin $place_setup_margin
}

write_db $out/place.odb
