source flow/settings.tcl

set layout $out/final.def
if {[info exists ::env(CHECK_DEF)]} {
  set layout $::env(CHECK_DEF)
}
if {![file readable $layout]} {
  puts "no layout at $layout: FAIL"
  exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CELL AREA

# Standard-cell area counts every core cell but filler and decap, which share
# the class CORE SPACER. Spares, tie cells, antenna diodes and taps count,
# macros and pads do not. The spare and decap shares are taken of this area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area <= 0.0} {
  puts "no standard cells in $layout: FAIL"
  exit 1
}
