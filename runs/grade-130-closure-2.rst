130 MHz grade, closure attempt 2: slew margin and the routed corner
====================================================================

The second attempt at 7.692 ns, on the same RTL and synthesis, built with
``make gds GRADE=130`` on eight threads at commit a41a8e5, which adds it
to flow/grade_130.tcl, and read as in runs/grade-130-closure-1.rst: the study
at global route, sign-off's ``--only slack,clocks,electrical`` on the
routed layout, and the study's classes on sign-off's copy of the layout
with its slow-corner parasitics. It keeps everything of attempt 1.

The change
----------

Both address the cause that attempt 1 found: a weak gate on a long net,
whose delay grows fast with the capacitance that sign-off reads.

* The grade's design repairs, after global placement, after the tree and
  on the global routes, keep 60% of every slew limit in hand
  (``repair_design -slew_margin 60``), so no net is left above about
  1.0 ns of slew at the slow corner where the cells' limit is 2.51 ns.
  At placement this added 502 buffers and resized 2,148 cells.
* The repair on the routed wires (the stage before fill) reads the
  routing stage's extraction with its capacitance 12% higher, as sign-off
  reads the slow corner, and aims for 0.2 ns of setup slack there. It
  found 2 endpoints under that aim, added 135 buffers and resized 492
  cells; the hold repair after it added 110 hold buffers, and only the
  nets that the two repairs touched were routed again.

The 115 MHz grade's defaults (no slew margin, capacitance as extracted, no
routed setup repair) leave its build as it was: its GDS and ECO GDS,
rebuilt, equal release 1.1 on all 58 layers.

Result
------

========================  =================  ============  ==========  ===========
Where                     Mode               WNS (setup)   TNS         Failing
========================  =================  ============  ==========  ===========
global route (study)      func, bist         +0.305 ns     0           0
global route (study)      scan               +2.638 ns     0           0
routed, capacitance +12%  func, bist         +0.010 ns     0           0
after the routed repair   func, bist         +0.268 ns     0           0
sign-off                  func, bist         +0.300 ns     0           0
sign-off                  scan               +2.669 ns     0           0
========================  =================  ============  ==========  ===========

Hold at sign-off: +0.096 ns at the fast corner and +0.302 ns at the slow
one in every mode; at global route +0.140 ns (fast). The flow's routed
repair read hold at +0.143 ns, with the slow corner's capacitance on both
corners, which is why it reads hold 47 ps above sign-off. Sign-off's
slack (60 items), clocks (27) and electrical (28) checks passed. The
layout has 78,965 standard cells (421 more than attempt 1), 52.5%
utilization, 1.65% spares and 5.46% decap. After the tree the four
macros' clocks arrive 0.15 to 0.19 ns before their read registers'
(ram_surv0 1.733 against 1.882 ns, ram_surv1 1.767 against 1.931,
ram_ref0 1.720 against 1.914, ram_ref1 1.747 against 1.931).

.. image:: grade-130-closure-2.png
   :width: 100%

The picture is the layout at global route.

Worst path of each class
------------------------

As in attempt 1: func at the slow corner, bist the same; slack, levels,
largest load and slew; the rows from ``python3 scripts/class_summary.py``.
No endpoint's own worst path starts at a tap memory's read register in
these readings, so that class has no row of its own; timed from those 64
registers alone (report_checks -from their outputs with sign-off's
parasitics), their worst path has +0.497 ns, where attempt 1 had +0.266
and the layout before the closure +0.182 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 22 18

   * - Class
     - Attempt 1, at sign-off
     - At global route
     - At sign-off
     - Slowest cell
   * - macro_read u_ram_ref0
     - +0.448 ns, 0 levels, 6 fF, 0.071 ns
     - +0.494 ns, 0 levels, 7 fF, 0.073 ns
     - +0.497 ns, 0 levels, 7 fF, 0.073 ns
     - RM_IHPSG13_1P_512x32_c2_bm_bist 6.735 ns
   * - macro_read u_ram_ref1
     - +0.509 ns, 0 levels, 7 fF, 0.073 ns
     - +0.452 ns, 0 levels, 6 fF, 0.072 ns
     - +0.453 ns, 0 levels, 6 fF, 0.071 ns
     - RM_IHPSG13_1P_512x32_c2_bm_bist 6.732 ns
   * - macro_read u_ram_surv0
     - +0.446 ns, 0 levels, 7 fF, 0.074 ns
     - +0.406 ns, 0 levels, 6 fF, 0.071 ns
     - +0.450 ns, 0 levels, 7 fF, 0.075 ns
     - RM_IHPSG13_1P_512x64_c2_bm_bist 6.773 ns
   * - macro_read u_ram_surv1
     - +0.418 ns, 0 levels, 7 fF, 0.073 ns
     - +0.325 ns, 0 levels, 6 fF, 0.072 ns
     - +0.300 ns, 0 levels, 8 fF, 0.076 ns
     - RM_IHPSG13_1P_512x64_c2_bm_bist 6.776 ns
   * - logic u_eq_lms
     - +0.280 ns, 36 levels, 69 fF, 0.391 ns
     - +0.526 ns, 35 levels, 65 fF, 0.272 ns
     - +0.385 ns, 36 levels, 23 fF, 0.203 ns
     - sg13g2_sdfrbpq_1 0.441 ns
   * - tap_read u_eq_lms
     - +0.266 ns, 33 levels, 85 fF, 0.544 ns
     - \-
     - \-
     - sg13g2_sdfrbpq_1 0.616 ns
   * - logic u_bm_unit
     - +0.389 ns, 33 levels, 52 fF, 0.348 ns
     - +0.477 ns, 34 levels, 42 fF, 0.277 ns
     - +0.368 ns, 35 levels, 60 fF, 0.384 ns
     - sg13g2_xnor2_1 0.431 ns
   * - logic u_derotator
     - +0.382 ns, 39 levels, 69 fF, 0.290 ns
     - +0.659 ns, 36 levels, 49 fF, 0.187 ns
     - +0.398 ns, 34 levels, 44 fF, 0.541 ns
     - sg13g2_a22oi_1 0.476 ns
   * - logic u_remod
     - +0.482 ns, 37 levels, 42 fF, 0.256 ns
     - +0.539 ns, 36 levels, 46 fF, 0.544 ns
     - +0.385 ns, 41 levels, 50 fF, 0.257 ns
     - sg13g2_sdfrbpq_1 0.394 ns
   * - logic u_acs_array
     - +0.357 ns, 37 levels, 37 fF, 0.232 ns
     - +0.516 ns, 36 levels, 33 fF, 0.387 ns
     - +0.417 ns, 36 levels, 59 fF, 0.228 ns
     - sg13g2_sdfrbpq_1 0.463 ns
   * - logic u_reg_file
     - -0.167 ns, 13 levels, 158 fF, 2.042 ns
     - +1.356 ns, 17 levels, 53 fF, 0.726 ns
     - +0.528 ns, 14 levels, 120 fF, 0.891 ns
     - sg13g2_a221oi_1 0.776 ns
   * - port
     - +1.993 ns, 3 levels, 10000 fF, 3.748 ns
     - +0.970 ns, 1 levels, 10000 fF, 3.749 ns
     - +1.215 ns, 1 levels, 10000 fF, 3.749 ns
     - sg13g2_IOPadOut16mA 4.650 ns

What limits it
--------------

The aim of +0.15 ns at sign-off is met with +0.300 ns in func and bist.
The worst path is now a read of ram_surv1 (A_DOUT[3] to its read
register at the pin, no cell between): the macro gives its data 6.776 ns
after its clock at the slow corner with the 5% derate, and the register
sits 8 fF away. What is left is the memory's access time against the
period, which the architecture gave about 0.2 ns at 7.692 ns; the earlier
clock adds its 0.15 to 0.19 ns. The logic classes all have +0.368 ns or
more, and the register file's read-back path +0.528 ns, with 120 fF at
0.89 ns slew on its widest net.

Hold at the fast corner fell from +0.136 to +0.096 ns. It is met. The
earlier clock of the four 512-word memories costs hold on their read
paths and gives it to their inputs. Timed in func at the fast corner with
sign-off's fast-corner parasitics of release 1.2's layout (runs/release-3.rst,
the same layout), their reads keep +2.132 to +2.153 ns of hold (ram_ref1
the least) and their input pins +0.115 to +0.135 ns (ram_surv1 the least);
sign-off's worst hold, +0.096 ns, is on ram_cos, which is clocked as
before. The
routed repair reads both corners with the slow corner's capacitance, so
it sees hold 47 ps better than sign-off does.
