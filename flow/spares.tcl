source flow/settings.tcl
read_db $out/scan_stitch.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# GRID

# Groups stand on a square grid whose pitch is the reach, so that no cell is
# further than the reach from a group, measured along x and y. Grid points
# over a macro move to the nearest row below or above it.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc nearest_row_point {rows x y} {
  set best {}
  set best_distance inf
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1 - 1)}]
    set distance [expr {abs($px - $x) + abs($y0 - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $y0]
    }
  }
  return $best
}

set pitch [expr {round($spare_reach * $dbu)}]
set points {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    lappend points [nearest_row_point $rows $x $y]
  }
}

# One group stands beside the register that drives bit_lock, for the change
# of its polarity after sign-off.
foreach iterm [[[$block findBTerm bit_lock] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set pad [$iterm getInst]
  }
}
set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
lassign [[$driver getInst] getLocation] lock_x lock_y
lappend points [list $lock_x $lock_y]

# SIZE

# Each group holds one of every spare cell, repeated until the spares reach
# their share of the cell area.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set group_area 0
foreach name $spare_cells {
  set master [$db findMaster $name]
  set group_area [expr {$group_area + [$master getWidth] * double([$master getHeight])}]
}
set sets [expr {int(ceil($spare_share * $cell_area / ($group_area * [llength $points])))}]
puts [format "%d groups of %d sets, %.0f um2 of %.0f um2 of cells" [llength $points] $sets \
  [expr {[llength $points] * $sets * $group_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}]]

# CELLS

# Every input is tied low by a tie cell of the group. Spares are held by
# dont_touch against removal, but the flop is left free, since the tree
# builder refuses a dont_touch flop.
set tie_master [$db findMaster sg13g2_tielo]
set index 0
foreach point $points {
  lassign $point x y
  set tie [odb::dbInst_create $block $tie_master spare_$index\_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block spare_$index\_low]
  [$tie findITerm L_LO] connect $low
  set offset 0
  for {set copy 0} {$copy < $sets} {incr copy} {
    foreach name $spare_cells {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master spare_$index\_$copy\_[string map {sg13g2_ {}} $name]]
      incr offset [$master getWidth]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
    }
  }
  incr index
}

global_connect
write_db $out/spares.odb
