source scripts/read_layout.tcl

# UTILIZATION

# Measured as sign-off measures it: standard cells, taps and macros over the
# core. The 52% target fixed the die at RTL freeze, so the layout passes
# within 2 points of it either way.
set target 52.0
set tolerance 2.0
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
if {$core_area <= 0.0} {
  puts "utilization: $layout has no core area: FAIL"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "utilization %.1f%%, %.0f um2 of cells and %.0f um2 of macros in %.0f um2 of core (target %.0f%% +/- %.0f): %s" \
  $utilization $cell_area $macro_area $core_area $target $tolerance $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
