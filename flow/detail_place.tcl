source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/spares.odb
read_sdc constraints/func.sdc
set_wire_values
set_dont_use $dont_use

# LEGALIZATION

detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $out/detail_place.odb
write_def $out/detail_place.def
# The netlist for the equivalence check leaves out cells with no logic.
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers] $out/detail_place.v
