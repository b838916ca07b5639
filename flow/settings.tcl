# DESIGN

set top sirsalis_chip

# The speed grade gives the core period and the build tree. The released
# 115 MHz grade builds in build/ itself, and every other grade in a tree of
# its own below it.
set grade 115
if {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
}
set build build
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
source constraints/grade_$grade.sdc
set netlist $build/synth/sirsalis_chip.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set out $build/flow
file mkdir $out

# KIT

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $macro_masters {
  lappend cell_lefs $sram_dir/lef/$master.lef
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# Every stage, synthesis and equivalence run on 8 threads, so a run repeats
# exactly on any machine with at least 8 cores.
set thread_count 8
set_thread_count $thread_count

# FLOORPLAN

set utilization 0.52
set layout_growth 1.12                 ;# clock tree, repair and spares over the scan netlist
set core_rows 363                      ;# fixed at RTL freeze: core 1,372.14 um, die 2,213 um tall
set site CoreSite
set row_height 3.78
set site_width 0.48
set io_offset 140.0                    ;# seal ring and bond pad outside the I/O row
set pad_depth 180.0
set pad_width 80.0
set pad_pitch 90.0                     ;# pads of one group, 10 um filler between them
set pad_space 2.0                      ;# least filler between two pads of a full side
set core_to_pads 100.0                 ;# core ring and pad nets
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# MACROS

set north_strip {ram_cos ram_dly0 ram_tap0 ram_ref0 ram_surv0}
set south_strip {ram_sin ram_dly1 ram_tap1 ram_ref1 ram_surv1}
set macro_gap 50.0                     ;# pad nets pass between the macros
set macro_halo 12.0                    ;# keep-out for cells round a macro

# Finds the macro of a wrapper, such as ram_cos, by its instance path.
proc find_macro {block wrapper} {
  set pattern "*[string range $wrapper 4 end]*u_macro"
  set found [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Signal pads of the north and south sides stand in groups over the gaps
# between macros, counted from 1 at the west; supply pads fill in between.
set pad_sides {
  north {
    {supply VDD IOVDD}
    {gap 1 rst_n test_mode}
    {supply VSS IOVSS}
    {gap 2 spi_cs_n spi_sclk spi_mosi}
    {supply IOVDD VDD}
    {gap 3 core_clk spi_miso}
    {supply VSS IOVSS}
    {gap 4 bist_en bist_done bist_fail}
    {supply IOVDD}
  }
  south {
    {supply IOVSS VDD}
    {gap 1 scan_in[0] scan_out[0]}
    {supply VSS IOVDD}
    {gap 2 scan_in[1] scan_out[1]}
    {supply IOVSS}
    {gap 3 scan_en scan_in[2] scan_out[2]}
    {supply VDD IOVDD}
    {gap 4 scan_in[3] scan_out[3]}
    {supply VSS IOVSS}
  }
  west {
    {even smp_data[0] smp_data[1] smp_data[2] smp_data[3] smp_data[4] smp_data[5] VSS smp_clk smp_valid VDD
          smp_data[6] smp_data[7] smp_data[8] smp_data[9] smp_data[10] smp_data[11]}
  }
  east {
    {even bit_data[0] bit_data[1] bit_data[2] bit_data[3] IOVSS VSS bit_clk bit_valid bit_lock VDD IOVDD
          bit_data[4] bit_data[5] bit_data[6] bit_data[7]}
  }
}

# POWER

set ring_width 10.0

# TopMetal2 asks 5 um beside a line over 5 um wide along a run of over
# 50 um (TM2.bR), and the ring's two nets run side by side all round.
set ring_spacing 5.0
set ring_offset 6.0
set strap_width 2.2
set strap_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# PLACEMENT

set signal_layers Metal2-Metal5
set place_density 0.62
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.2}

# SPARES AND DECAP

set spare_cells {sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1}
set spare_reach 200.0                  ;# every cell within this distance of a group
set spare_share 0.015
set decap_share 0.055                    ;# 5% required, with room for rounding
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# SCAN

set scan_chains 4
set scan_swap {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# CLOCK TREE

# Liberty caps every fanout at 8, clock nets included, so leaf clusters stay
# at 8 sinks. The trunk from the north pad needs no buffer distance.
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $macro_masters {
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set modes {func bist scan}
set cts_cluster_size 8
set cts_max_skew 0.3
set setup_margin 0.0
set hold_margin 0.15                   ;# sign-off reads hold about 35 ps below the flow
set routed_hold_margin 0.1             ;# on extracted wires, ahead of sign-off's own extraction
set place_setup_margin ""              ;# empty: no setup repair at placement
set slew_margin 0                      ;# percent of the slew limits kept in hand by design repair
set routed_setup_margin ""             ;# empty: no setup repair on the extracted routed wires
set routed_cap_scale 1.0               ;# factor on the extracted capacitance in the routed repair

# Macros whose read registers are placed at the pin edge, and macros whose
# own leaf buffer hangs one level higher in the tree, so that they are
# clocked earlier than their read registers. Empty for the 115 MHz grade.
set read_register_macros {}
set early_clock_macros {}
set early_clock_buffer sg13g2_buf_4

# ROUTING

# Metal2 and Metal3 carry most of the short nets, so they keep more room
# than the upper layers, which are shared with the SRAM straps.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set bottom_routing_layer Metal2
set top_routing_layer Metal5
set antenna_diode sg13g2_antennanp
set antenna_margin 30                  ;# percent below the allowed ratios
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set global_route_least_slack -0.1      ;# detailed routing starts only above this slack
set extraction_rules $platform/IHP_rcx_patterns.rules

# The platform's wire values give each via a tenth of the resistance that
# the kit's technology LEF states. Set to 1, the estimates and the extraction
# take the LEF's values instead.
set lef_cut_resistance 0

# Loads the platform's wire values, and the LEF's via resistances where the
# grade asks for them.
proc set_wire_values {} {
  source $::platform/setRC.tcl
  if {!$::lef_cut_resistance} {
    return
  }
  set tech [ord::get_db_tech]
  set layer ""
  set fh [open $::tech_lef]
  while {[gets $fh line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1] }
      TYPE { if {[lindex $words 1] ne "CUT"} { set layer "" } }
      RESISTANCE {
        if {$layer ne ""} {
          set ohms [lindex $words 1]
          set cut [$tech findLayer $layer]
          $cut setResistance $ohms
          if {[[$cut getLowerLayer] getType] eq "ROUTING"} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
          }
          puts "via $layer: $ohms ohm"
        }
      }
    }
  }
  close $fh
}

# MODES AND CORNERS

# Every mode is timed at the slow corner for setup and at the fast one for
# hold, each corner a scene of its own so that a generated clock never mixes
# the two. Once the trees are built, their clocks are propagated.
proc define_scenes {propagated} {
  foreach mode $::modes {
    read_sdc -mode $mode constraints/$mode.sdc
  }
  foreach mode $::modes {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    if {$propagated} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# ROUTED PARASITICS

# Reads a routed SPEF for the timer, through a copy with its capacitance
# scaled where the grade sets a factor for its routed repair.
proc read_routed_spef {file} {
  if {$::routed_cap_scale == 1.0} {
    read_spef $file
    return
  }
  set fh [open $file]
  set text [read $fh]
  close $fh
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::routed_cap_scale PF" text]} {
    error "$file has no capacitance unit of 1 PF"
  }
  set scaled [file rootname $file]_scaled.spef
  set fh [open $scaled w]
  puts -nonewline $fh $text
  close $fh
  read_spef $scaled
}

# TIMING SUMMARY

# Prints the worst and the total negative slack of each mode and corner,
# setup and hold, and returns the worst of all.
proc report_scenes {stage} {
  set worst inf
  foreach mode $::modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set line [format "%-16s %-10s" $stage $scene]
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $paths {
          set total [expr {$total + [get_property $path slack]}]
        }
        set slack [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $delay -scenes $scene] { get_property $path slack }]]
        set worst [expr {min($worst, $slack)}]
        append line [format "  %s %8.3f ns tns %9.3f ns" $check $slack $total]
      }
      puts $line
    }
  }
  return $worst
}

# SPEED GRADE

# A grade other than the released one may change the settings above in a
# file of its own.
if {[file exists flow/grade_$grade.tcl]} {
  source flow/grade_$grade.tcl
}
