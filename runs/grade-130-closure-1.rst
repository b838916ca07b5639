130 MHz grade, closure attempt 1: read registers, macro clocks and margins
==========================================================================

The first of the closure's attempts at 7.692 ns, on the unchanged RTL and
its synthesis (66,113 cells), built with ``make gds GRADE=130`` at commit
029ffc8 on eight threads. Timing at global route comes from
``make study GRADE=130`` on the stage's database; timing at sign-off from
``signoff run signoff/sirsalis_130.toml --only slack,clocks,electrical``
on the routed layout, and the classes at sign-off from the study's script
on sign-off's copy of the layout and its slow-corner parasitics
(STUDY_DEF and STUDY_SPEF), which gives sign-off's worst slack to the
picosecond. "Before" is the layout that the timing study routed with no
change (runs/grade-130-study.rst), read the same way.

The change
----------

All of it is in flow/grade_130.tcl, which only the 130 MHz grade reads;
the 115 MHz grade's GDS and ECO GDS, rebuilt after the change, equal
release 1.1 on all 58 layers (``make same-gds``).

* The 192 read registers of ram_surv0, ram_surv1, ram_ref0 and ram_ref1
  are placed before global placement in the two rows at each macro's pin
  edge, each under its A_DOUT pin as far as the rows allow (even bits in
  the nearer row, 12 um below the pin edge behind the halo), held there
  through global placement and legalized with the rest.
* The same four macros are clocked earlier: the leaf buffer that drives
  each macro's two clock pins alone is hung one level higher in the tree,
  on a net with 7 loads, where the fanout limit of 8 leaves room for it,
  and sized to sg13g2_buf_4. After the tree, at the slow corner on
  placement wires, each macro's clock arrives 0.18 to 0.20 ns before its
  read registers' (ram_surv0 1.410 against 1.604 ns, ram_surv1 1.435
  against 1.615, ram_ref0 1.408 against 1.592, ram_ref1 1.425 against
  1.620). Before, ram_ref0's clock arrived 0.110 ns after its read
  register's. The cost falls on the macros' input paths, whose setup had
  more than 5 ns, and on the read paths' hold, which had 1.7 ns.
* Setup repair keeps 0.3 ns in hand at placement (a new repair after
  global placement), after the tree and on the global routes, and 0.25 ns
  on the routed wires.
* Estimates and extraction take each via's resistance from the kit's
  technology LEF (20 ohm a Via1 to Via4 cut, 4 and 2.2 ohm on the top
  vias), where the platform's wire values give a tenth of that.

Result
------

========================  =================  ============  ==========  ===========
Where                     Mode               WNS (setup)   TNS         Failing
========================  =================  ============  ==========  ===========
global route (study)      func, bist         +0.402 ns     0           0
global route (study)      scan               +1.756 ns     0           0
routed, flow's reading    func, bist         +0.294 ns     0           0
sign-off                  func, bist         -0.165 ns     -0.256 ns   2
sign-off                  scan               +1.749 ns     0           0
========================  =================  ============  ==========  ===========

Hold at sign-off: +0.136 ns at the fast corner and +0.338 ns at the slow
one in every mode; at global route +0.143 ns (fast). Sign-off's slack
check failed on the two endpoints below; its clocks (27 items) and
electrical (28 items) checks passed. The layout has 78,544 standard
cells, 52.3% utilization, 1.66% spares and 5.48% decap (the project's
layout checks on sign-off's copy of the DEF).

.. image:: grade-130-closure-1.png
   :width: 100%

The picture is the layout at global route.

Worst path of each class
------------------------

Func at the slow corner; bist gives the same rows. Each cell gives the
slack, the cells between launch and capture, and the largest load and
slew on the path. The last column is the slowest cell of the last reading.
The rows come from ``python3 scripts/class_summary.py`` on the three
reports named above. The tap read class counts only endpoints whose own
worst path starts at a tap memory's read register, and at global route no
endpoint within 2.5 ns had one.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 22 18

   * - Class
     - Before, at sign-off
     - At global route
     - At sign-off
     - Slowest cell
   * - macro_read u_ram_ref0
     - +0.140 ns, 2 levels, 44 fF, 0.121 ns
     - +0.447 ns, 0 levels, 6 fF, 0.071 ns
     - +0.448 ns, 0 levels, 6 fF, 0.071 ns
     - RM_IHPSG13_1P_512x32_c2_bm_bist 6.732 ns
   * - macro_read u_ram_ref1
     - +0.197 ns, 2 levels, 23 fF, 0.089 ns
     - +0.514 ns, 0 levels, 6 fF, 0.071 ns
     - +0.509 ns, 0 levels, 7 fF, 0.073 ns
     - RM_IHPSG13_1P_512x32_c2_bm_bist 6.734 ns
   * - macro_read u_ram_surv0
     - +0.142 ns, 2 levels, 33 fF, 0.088 ns
     - +0.449 ns, 0 levels, 6 fF, 0.072 ns
     - +0.446 ns, 0 levels, 7 fF, 0.074 ns
     - RM_IHPSG13_1P_512x64_c2_bm_bist 6.773 ns
   * - macro_read u_ram_surv1
     - +0.169 ns, 2 levels, 61 fF, 0.092 ns
     - +0.402 ns, 0 levels, 6 fF, 0.071 ns
     - +0.418 ns, 0 levels, 7 fF, 0.073 ns
     - RM_IHPSG13_1P_512x64_c2_bm_bist 6.771 ns
   * - logic u_eq_lms
     - +0.118 ns, 37 levels, 46 fF, 0.609 ns
     - +0.469 ns, 37 levels, 42 fF, 0.206 ns
     - +0.280 ns, 36 levels, 69 fF, 0.391 ns
     - sg13g2_nand2_1 0.454 ns
   * - tap_read u_eq_lms
     - +0.182 ns, 31 levels, 152 fF, 0.963 ns
     - \-
     - +0.266 ns, 33 levels, 85 fF, 0.544 ns
     - sg13g2_sdfrbpq_1 0.616 ns
   * - logic u_bm_unit
     - +0.115 ns, 33 levels, 53 fF, 0.296 ns
     - +0.448 ns, 32 levels, 39 fF, 0.533 ns
     - +0.389 ns, 33 levels, 52 fF, 0.348 ns
     - sg13g2_sdfrbpq_2 0.511 ns
   * - logic u_derotator
     - +0.049 ns, 32 levels, 40 fF, 0.539 ns
     - +0.506 ns, 35 levels, 53 fF, 0.340 ns
     - +0.382 ns, 39 levels, 69 fF, 0.290 ns
     - sg13g2_sdfrbpq_1 0.398 ns
   * - logic u_remod
     - +0.254 ns, 34 levels, 35 fF, 0.230 ns
     - +0.508 ns, 37 levels, 40 fF, 0.258 ns
     - +0.482 ns, 37 levels, 42 fF, 0.256 ns
     - sg13g2_sdfrbpq_2 0.422 ns
   * - logic u_acs_array
     - +0.301 ns, 36 levels, 53 fF, 0.296 ns
     - +0.515 ns, 37 levels, 36 fF, 0.223 ns
     - +0.357 ns, 37 levels, 37 fF, 0.232 ns
     - sg13g2_sdfrbpq_1 0.414 ns
   * - logic u_reg_file
     - +0.297 ns, 16 levels, 111 fF, 1.469 ns
     - +1.289 ns, 19 levels, 39 fF, 0.543 ns
     - -0.167 ns, 13 levels, 158 fF, 2.042 ns
     - sg13g2_a22oi_1 1.669 ns
   * - port
     - +1.091 ns, 1 levels, 10000 fF, 3.749 ns
     - +1.542 ns, 3 levels, 10000 fF, 3.748 ns
     - +1.993 ns, 3 levels, 10000 fF, 3.748 ns
     - sg13g2_IOPadOut16mA 4.503 ns

What limits it
--------------

The read registers at the pin edge and the earlier macro clocks did what
the study planned: the four 512-word reads went from +0.140 to +0.197 ns
to +0.418 to +0.509 ns, each now a macro's 6.73 to 6.77 ns access time
into a register 6 to 7 fF away. The repair margins raised the logic
classes by 0.1 to 0.3 ns at sign-off, and the tap read register's net
fell from 152 to 85 fF.

Sign-off then failed on a path that the flow read at +0.294 ns: the
register file's read-back multiplexer, reg_file win_select[0] to
host_rdata[13], 13 levels. An sg13g2_a22oi_1 drives a 535 um net of
158 fF at 2.04 ns slew (1.67 ns), and the sg13g2_nand4_1 after it takes
1.61 ns more. At global route the same class had +1.289 ns. Two causes
add up:

* Design repair holds slews only to the cells' limit of 2.51 ns, so a
  weak gate on a long net stays as long as the path met the margin on
  estimated wires. Detailed routing made the net longer than its global
  route.
* Sign-off reads the slow corner's wire capacitance 12% above the
  extraction (its SPEF's capacitance unit is 1.12 pF at the slow corner
  and 0.88 pF at the fast one), which the flow's own reading leaves out.
  With sign-off's parasitics, the flow's timing gives -0.167 ns on the
  same path; with its own, +0.294 ns. On this net the slew of 2.04 ns
  turns the 12% into 0.46 ns.

The next attempt (runs/grade-130-closure-2.rst) holds slews to 40% of the
limit in the grade's design repairs and reads the routed capacitance
12% higher in its routed repair.
