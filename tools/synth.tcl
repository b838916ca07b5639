lassign $argv source_list netlist lanes

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

set_thread_count 8

# LIBRARIES

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# Pads would otherwise serve as buffers. Scan flops come in by the layout's
# own swap, and clock gates only where the RTL places them.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# SOURCES

set sources {}
set top ""
set channel [open $source_list]
foreach line [split [read $channel] \n] {
  lassign $line key value
  switch -- $key {
    top { set top $value }
    file { lappend sources $value }
    include { read_rtl -include $value }
  }
}
close $channel

if {$lanes ne ""} {
  read_rtl -parameter MAC_LANES=$lanes
}
read_rtl -undefined fixed -top $top {*}$sources

# Registers stay one for one with the RTL, so that the sign-off comparison
# against the RTL can pair them.
set_register_policy keep
set_keep_registers

link_design $top

# Supply pads have no pins and the clock muxes and gates are instantiated
# by hand, so they are held against removal and rebuilding.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_IOPad*}]
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_1}]

# The speed grade's file sets the core period that the mode files read. It
# is sourced, since read_sdc keeps no variable from one file to the next.
set grade 115
if {[info exists env(GRADE)]} {
  set grade $env(GRADE)
}
source constraints/grade_$grade.sdc
read_sdc -read_dir constraints constraints/func.sdc

# The stages and the word-level design as read are the reference and the
# hints of the equivalence check.
set folder [file dirname $netlist]
synthesize -effort medium -stages $folder/stages -words $folder/words.v
report_results
report_cell_usage
write_netlist $netlist
