source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $out/detail_place.def

# The grid would hide the cells, so supply nets stay out of the picture.
save_image -resolution 3.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} runs/layout.png
