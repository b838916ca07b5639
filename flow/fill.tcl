source flow/settings.tcl
read_db $out/hold_eco.odb

# FILLER CELLS

# The rows are closed with plain filler cells only, since decap cells
# placed after routing break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement

write_db $out/fill.odb
write_def $out/final.def
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers $fill_cells] $out/final.v
