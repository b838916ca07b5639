source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CELL AREA

# Cells are counted as the scan netlist will have them, since the flops are
# swapped for scan flops before placement.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isPad] || [$master getType] eq "COVER"} {
    continue
  }
  if {[dict exists $scan_swap $name]} {
    set master [$db findMaster [dict get $scan_swap $name]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE AND DIE

# The core is as wide as a macro strip with its gaps. One more gap at the
# east end keeps rows beside the last macros, so that the rows span the whole
# core: sign-off takes the core from the rows. Its height was fixed at RTL
# freeze, as tall as the utilization asked once the cells had grown by the
# tree, repair and spares, and the outline now stands in the limits.
set strip_width 0.0
foreach name $north_strip {
  set master [[find_macro $block $name] getMaster]
  set strip_width [expr {$strip_width + [$master getWidth] / double($dbu)}]
}
set gap_count [llength $north_strip]
set core_width [expr {ceil(($strip_width + $gap_count * $macro_gap) / $site_width) * $site_width}]
set core_height [expr {$core_rows * $row_height}]

set ring_depth [expr {$io_offset + $pad_depth + $core_to_pads}]
set die_width [expr {ceil($core_width + 2 * $ring_depth)}]
set west_pads [llength [lrange [lindex [dict get $pad_sides west] 0] 1 end]]
set west_length [expr {$west_pads * $pad_width + ($west_pads - 1) * $pad_space}]
set die_height [expr {ceil(max($core_height + 2 * $ring_depth, $west_length + 2 * ($io_offset + $pad_depth)))}]

set core_x [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f x %.0f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SUPPLIES

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PAD RING

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set supply_pads {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  dict for {kind supply} $supply_masters {
    if {$master eq $supply} {
      dict lappend supply_pads $kind [$inst getName]
    }
  }
}

# Finds the pad of a port, or takes the next free supply pad of a kind,
# one named for the side (u_pad_vdd_n0) where the netlist has such.
proc pad_instance {name side} {
  global block supply_pads
  if {[dict exists $supply_pads $name]} {
    set pads [dict get $supply_pads $name]
    set index [lsearch -glob $pads "*_[string index $side 0]\[0-9\]*"]
    if {$index < 0} {
      set index 0
    }
    dict set supply_pads $name [lreplace $pads $index $index]
    return [$block findInst [lindex $pads $index]]
  }
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $name"
}

# Gap centres between the macros, in die coordinates.
set gap_centres {}
set x $core_x
foreach name [lrange $north_strip 0 end-1] {
  set x [expr {$x + [[[find_macro $block $name] getMaster] getWidth] / double($dbu)}]
  lappend gap_centres [expr {$x + $macro_gap / 2}]
  set x [expr {$x + $macro_gap}]
}

set row_start [expr {$io_offset + $pad_depth}]
dict for {side groups} $pad_sides {
  set row IO_[string toupper $side]
  set row_end [expr {($side in {north south} ? $die_width : $die_height) - $row_start}]

  # Signal groups first, centred on their gaps.
  set places {}
  foreach group $groups {
    set names [lassign $group kind]
    if {$kind eq "gap"} {
      set names [lassign $names gap]
      set first [expr {[lindex $gap_centres $gap-1] - ([llength $names] - 1) * $pad_pitch / 2}]
      set centres {}
      foreach name $names {
        lappend centres [expr {round($first + [llength $centres] * $pad_pitch)}]
      }
      lappend places [list $names $centres]
    } else {
      lappend places [list $names {}]
    }
  }

  # Supply groups and evenly spread sides take the room between their neighbours.
  set count [llength $places]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $places $index] names centres
    if {[llength $centres]} {
      continue
    }
    set low [expr {$index > 0 ? [lindex $places $index-1 1 end] + $pad_width / 2 : $row_start}]
    set high [expr {$index < $count - 1 ? [lindex $places $index+1 1 0] - $pad_width / 2 : $row_end}]
    set step [expr {($high - $low) / [llength $names]}]
    foreach name $names {
      lappend centres [expr {floor($low + $step * ([llength $centres] + 0.5))}]
    }
    lset places $index [list $names $centres]
  }

  foreach place $places {
    foreach name [lindex $place 0] centre [lindex $place 1] {
      place_pad -row $row -location [expr {$centre - $pad_width / 2}] [[pad_instance $name $side] getName]
    }
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set io_pads [lmap inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  $inst getName
}]
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $io_pads
remove_io_rows

# Signal ports are drawn on the bond pads' Metal5 plate rather than their
# TopMetal2 opening, since signals stay on Metal1 to Metal5. The plate is
# the same 70 um square on every metal, so the port keeps its place.
set signal_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $signal_layer {*}$box
    }
    $bpin setPlacementStatus $status
  }
}
global_connect

write_db $out/floorplan.odb
