source flow/settings.tcl
set stage detail_place
if {[info exists ::env(DECAP_FROM)]} {
  set stage $::env(DECAP_FROM)
}
read_db $out/$stage.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TARGET

# Decap makes up the given share of the standard-cell area, counted without
# filler and decap.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match sg13g2_decap* [$master getName]] && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set target [expr {$decap_share * $cell_area}]

# FREE SITES

# The free stretches of every row, from the placed cells that stand in it.
set occupied {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set x [$box xMin]
  set cells [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  foreach cell [concat $cells [list [list [$box xMax] [$box xMax]]]] {
    lassign $cell left right
    if {$left > $x} {
      lappend gaps [list $x [expr {min($left, [$box xMax])}] $y [$row getOrient]]
    }
    set x [expr {max($x, $right)}]
  }
}

# PLACEMENT

# Decap goes in round-robin over the gaps, one cell a gap a round and the
# largest cell that fits. The gaps are visited with a stride that spreads
# the first round over the whole core rather than the first rows.
set masters [lmap name $decap_cells { $db findMaster $name }]
set largest [lindex $masters 0]
set needed [expr {int(ceil($target / ([$largest getWidth] * double([$largest getHeight]))))}]
set stride [expr {max(1, [llength $gaps] / max($needed, 1))}]
set index 0
set gaps [lmap gap $gaps {
  set key [list [expr {$index % $stride}] $index]
  incr index
  list {*}$key {*}$gap
}]
set gaps [lmap gap [lsort -integer -index 0 [lsort -integer -index 1 $gaps]] { lrange $gap 2 end }]
set placed 0
set area 0
while {$area < $target} {
  set progress 0
  set next {}
  foreach gap $gaps {
    lassign $gap left right y orient
    if {$area >= $target} {
      lappend next $gap
      continue
    }
    foreach master $masters {
      if {[$master getWidth] <= $right - $left} {
        set inst [odb::dbInst_create $block $master DECAP_$placed]
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        incr placed
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        set left [expr {$left + [$master getWidth]}]
        set progress 1
        break
      }
    }
    lappend next [list $left $right $y $orient]
  }
  set gaps $next
  if {!$progress} {
    error "the rows have no room left for decap"
  }
}
global_connect
puts [format "decap: %d cells, %.0f um2, %.1f%% of %.0f um2 of cells" $placed \
  [expr {$area / $dbu / $dbu}] [expr {100.0 * $area / $cell_area}] [expr {$cell_area / $dbu / $dbu}]]

check_placement
write_db $out/decap.odb
