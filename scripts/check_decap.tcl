source scripts/read_layout.tcl

# DECAP

# Decap is found by the kit's cell names, because filler shares its LEF class.
set target 5.0
set decap_area 0.0
set decaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_decap_* [$master getName]] && [$inst isPlaced]} {
    set decap_area [expr {$decap_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    incr decaps
  }
}
set share [expr {100.0 * $decap_area / $cell_area}]
set verdict [expr {$share >= $target ? "PASS" : "FAIL"}]
puts [format "decap %.2f%%, %d cells of %.0f um2 against %.0f um2 of standard cells (target %.0f%% at least): %s" \
  $share $decaps $decap_area $cell_area $target $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
