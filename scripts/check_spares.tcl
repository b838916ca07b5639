source scripts/read_layout.tcl

# SPARE CELLS

# A spare is a placed cell named spare_<group>_..., as the flow names them,
# of one of the five kinds, whose output drives nothing. Tie cells of the
# groups are neither spares nor cells that need one.
set area_target 1.5
set reach 200.0
set spread 60.0
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group] || ![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(sdfrbpq|nand2|nor2|inv|mux2)_\d+$} [$master getName] -> kind]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {$used} continue
  set box [$inst getBBox]
  dict lappend groups $group [list $kind \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]]
}

# COMPLETE GROUPS

# A group counts when its spares hold all five kinds and none lies more than
# 60 um from the middle of their bounding box, so that an ECO joins them with
# short wires. Only the spares of such groups count towards the area.
set centres {}
set spare_area 0.0
dict for {group spares} $groups {
  set xs [lmap spare $spares { lindex $spare 1 }]
  set ys [lmap spare $spares { lindex $spare 2 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set missing [lmap kind {sdfrbpq nand2 nor2 inv mux2} {
    if {[lsearch -index 0 $spares $kind] >= 0} continue
    set kind
  }]
  set far [lmap spare $spares {
    lassign $spare kind sx sy
    if {hypot($sx - $x, $sy - $y) <= $spread} continue
    set kind
  }]
  if {[llength $missing]} {
    puts "spare group $group left out, it has no [join $missing {, }]"
    continue
  }
  if {[llength $far]} {
    puts [format "spare group %s left out, its %s lie over %.0f um from its centre" $group [join [lsort -unique $far] {, }] $spread]
    continue
  }
  lappend centres [list $x $y]
  foreach spare $spares {
    set spare_area [expr {$spare_area + [lindex $spare 3]}]
  }
}
if {![llength $centres]} {
  puts "spares: no complete spare group in $layout: FAIL"
  exit 1
}

# REACH

proc nearest_group {centres x y} {
  set best inf
  foreach centre $centres {
    lassign $centre cx cy
    set best [expr {min($best, hypot($cx - $x, $cy - $y))}]
  }
  return $best
}

# Every placed standard cell but filler, decap, taps and the spares with
# their tie cells must have a group centre within the reach.
set worst 0.0
set worst_cell ""
set beyond 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || ![$inst isPlaced]} continue
  if {[string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set distance [nearest_group $centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr cells
  if {$distance > $worst} {
    set worst $distance
    set worst_cell [$inst getName]
  }
  if {$distance > $reach} {
    incr beyond
  }
}

set share [expr {100.0 * $spare_area / $cell_area}]
set verdict [expr {$share >= $area_target && $beyond == 0 ? "PASS" : "FAIL"}]
puts [format "spares %.2f%% of %.0f um2 of standard cells in %d complete groups of %d, worst distance %.0f um (%s), %d of %d cells beyond %.0f um (target %.1f%% at least, every cell within %.0f um): %s" \
  $share $cell_area [llength $centres] [dict size $groups] $worst $worst_cell $beyond $cells $reach $area_target $reach $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
