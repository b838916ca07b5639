source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set layout $out/detail_place.def
if {[info exists ::env(PICTURE_DEF)]} {
  set layout $::env(PICTURE_DEF)
}
read_def $layout

# The grid would hide the cells, so supply nets stay out of the picture.
set picture runs/layout.png
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}
save_image -resolution 3.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
