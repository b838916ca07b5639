source flow/settings.tcl
read_db $out/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# STRIPS

# Both strips run west to east in the order of the data flow. The macros'
# pins lie on their lower edge, so the north strip stands upright against
# the core's top edge and the south strip is mirrored against its bottom.
foreach strip [list $north_strip $south_strip] side {north south} {
  set offset 0.0
  foreach name $strip {
    set inst [find_macro $block $name]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$side eq "north"} {
      set y [expr {$core_top - $height}]
      set orientation R0
    } else {
      set y $core_bottom
      set orientation MX
    }
    set x [expr {$core_x + floor($offset / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set offset [expr {$offset + $width + $macro_gap}]
  }
}

# KEEP-OUTS

# Rows are cut a halo's width round each macro and across the whole gap
# between two macros, which the pad nets need.
cut_rows -halo_width_x [expr {$macro_gap / 2}] -halo_width_y $macro_halo

write_db $out/macros.odb
