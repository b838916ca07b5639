source flow/settings.tcl

# One corner a session, since a timing model written with several corners
# loaded takes the slow corner's delays for every one.
set corner $::env(VIEW_CORNER)
set corner_names {
  slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C}
  typ {1p20V_25C 1p2V_3p3V_25C 1p20V_25C}
  fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}
}
lassign [dict get $corner_names $corner] cell_corner pad_corner sram_corner
set libraries [list $platform/lib/sg13g2_stdcell_${corner}_$cell_corner.lib $platform/lib/sg13g2_io_${corner}_$pad_corner.lib]
foreach master $macro_masters {
  lappend libraries $sram_dir/lib/${master}_${corner}_$sram_corner.lib
}
foreach library $libraries {
  read_liberty $library
}

# The signed-off database unless another, such as the ECO's, is given.
set database $out/fill.odb
if {[info exists ::env(VIEW_DB)]} {
  set database $::env(VIEW_DB)
}
read_db $database
set_wire_values

# Every mode gets a scene at this corner. A mode without one is not timed,
# and a timing model written from it has no arc from a clock to an output.
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode constraints/$mode.sdc
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

set views $build/views
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
}
file mkdir $views

# PARASITICS AND TIMING MODEL

# The extraction rules are nominal, so the one SPEF is written with the
# typical view and serves every corner.
extract_parasitics -for_timing -ext_model_file $extraction_rules
if {$corner eq "typ"} {
  write_spef $views/$top.spef
}
write_timing_model -scene func_$corner -library_name ${top}_$corner $views/${top}_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS

if {$corner eq "typ"} {
  write_abstract_lef $views/$top.lef
  write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers $fill_cells] $views/$top.v
  foreach mode $modes {
    set_mode $mode
    write_sdc $views/$mode.sdc
  }
  set_mode func
}
