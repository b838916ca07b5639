source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $out/detail_place.def
save_image -resolution 5 runs/layout.png
