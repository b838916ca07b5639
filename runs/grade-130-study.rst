130 MHz grade: timing study at global route
============================================

We ran the 130 MHz grade's flow on the unchanged RTL, with core_clk at
7.692 ns, on the 115 MHz grade's floorplan and settings, as far as the
repair on the global routes: ``make global-route GRADE=130`` and then
``make study GRADE=130``, commit 9bd776d, eight threads. Synthesis, the
scan swap, placement, the clock tree and the flow's own repairs all ran at
the grade's period, and each stage's database is kept in
build/grade_130/flow/. Timing is read at the slow corner in func and bist,
with the scan flops, the clock gates, 5% derates and 0.26 ns of setup
uncertainty, on wires estimated from the global routes. Hold is read at the
fast corner. No timing fix was made.

Result
------

No endpoint fails. The worst setup slack is +0.161 ns in func and in bist,
on a read from ram_ref0, and 2,401 endpoints lie within 2.5 ns of failing.

========  ===========  ========  ==================  ===========
Mode      WNS (setup)  TNS       Failing endpoints   Hold (fast)
========  ===========  ========  ==================  ===========
func      +0.161 ns    0         0                   +0.127 ns
bist      +0.161 ns    0         0                   +0.127 ns
scan      +2.368 ns    0         0                   +0.127 ns
========  ===========  ========  ==================  ===========

From the study's report (build/grade_130/flow/timing_classes_global_route.rpt)::

   global_route     func_slow   setup    0.161 ns tns     0.000 ns  hold    0.294 ns tns     0.000 ns
   global_route     func_fast   setup    1.049 ns tns     0.000 ns  hold    0.127 ns tns     0.000 ns
   classes func_slow: 0 failing endpoints, 2401 within 2.50 ns
   hold func_fast       0 failing endpoints tns     0.000 ns

Global routing ended with 2 tracks of overflow on 2 gcell edges (the
115 MHz grade's route has 1). Synthesis at 7.692 ns gave 66,147 cells
against 65,340 at 8.695 ns (its own count, with the layout's buffers
estimated).

.. image:: grade-130-global-route.png
   :width: 100%

The flow's figure at this stage tracks sign-off closely on this design. In
the 115 MHz grade's route stage of the same commit the global-route repair
read +0.736 ns, and sign-off read +0.743 ns on the routed release
(runs/release-2.rst).

Paths by class
--------------

Each row is the worst setup endpoint of its class in func at the slow
corner. bist gives the same rows. Levels count the cells between the
launching pin and the capturing flop.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 8 48

   * - Class
     - Worst
     - Endpoints within 2.5 ns
     - Levels
     - Worst path
   * - Reads of the 512-word macros
     - +0.161 ns
     - 192
     - 2
     - ram_ref0 A_DOUT[1] to its read register, data 6.780 ns after A_CLK, two sg13g2_inv_8
   * - Reads of the 256-word macros
     - +0.924 ns
     - 192
     - 1
     - ram_tap1 A_DOUT[8] to a_rdata
   * - Logic into the macros' input registers
     - +1.921 ns
     - 86
     - 16
     - reg_file win_sel to ram_tap1's write data register
   * - Macro input pins
     - +5.186 ns
     - \-
     - 0
     - wrapper register to the pin
   * - eq_lms
     - +0.211 ns
     - 799
     - 38
     - update_pipe to a lane's real_high, slew up to 0.585 ns
   * - bm_unit
     - +0.239 ns
     - 263
     - 33
     - inside the rotation of one matched filter
   * - derotator
     - +0.259 ns
     - 191
     - 36
     - eq_lms y_valid to part_low
   * - remod
     - +0.281 ns
     - 208
     - 36
     - step to part_high
   * - acs_array
     - +0.491 ns
     - 293
     - 34
     - bm_unit quadrant to winner_high
   * - Tap read register into a lane
     - +0.295 ns
     - \-
     - 33
     - ram_tap1 a_rdata[5] to a lane's imag_low
   * - Ports
     - +0.997 ns
     - 14
     - 1
     - bit_data[1] against bit_clk at 30.768 ns

The other units have 1 ns or more: out_stage +1.016 ns, carrier_loop
+1.157 ns, reg_file +1.342 ns, traceback +1.436 ns. bit_lock has
+1.133 ns and bit_valid +1.247 ns, and the sample port +7.183 ns. The
worst hold slack on a macro read path is +1.728 ns, and on a macro input
+0.127 ns.

Causes and the fixes for the closure
------------------------------------

No fix is needed to reach zero at global route, but the margin is thin,
and sign-off's extraction can move the worst path either way. The closure
will make these changes, each behind a per-grade setting whose default
leaves the 115 MHz grade as it is. None adds a pipeline stage, so the slot
chart at one to three lanes, the adaptation loop (8 symbol periods) and the
latency register's value stay as they are.

* Reads of the 512-word macros. The macro gives its data 6.780 ns after
  its clock with the 5% derate, and its clock arrives 0.110 ns after the
  read register's (1.488 against 1.378 ns). The read register sits behind
  two repeaters that the repair added. Fix: place each read register at
  its macro's pin edge by constraint, and clock the four 512-word macros
  about 0.2 ns earlier from their own leaf buffer. That gains about 0.3 ns
  on the reads. It costs the read paths about 0.2 ns of their +1.728 ns
  hold, the macro inputs about 0.2 ns of their +5.186 ns setup, and one
  buffer a macro.
* Logic by unit (eq_lms, bm_unit, derotator, remod, acs_array). These are
  the multiply-accumulate stages of one slot cycle, 33 to 38 cells deep.
  The slack is set by weak cells on loaded nets, not by the depth. In the
  derotator path a sg13g2_a21oi_1 drives 40 fF at 0.54 ns slew from the
  y_valid select, and in eq_lms the slew reaches 0.585 ns. The flow
  repairs setup only down to zero. Fix: a setup margin of 0.2 ns in the
  grade's repair, which sizes these drivers up. If that is not enough, the
  y_valid select register is duplicated for each operand of the
  derotator's multiplier, in the same cycle. Cost: a few hundred resized
  cells and a few flops, no hold or latency.
* The tap read register into the lane. ram_tap1's a_rdata[5], a
  sg13g2_sdfrbpq_1 at the north strip, drives 151 fF towards the lanes at
  0.953 ns slew, which costs 1.006 ns. Fix: the same repair margin, which
  sizes the register up or buffers its net. A second register beside the
  lanes would add a cycle to the equalizer output, which the three-lane
  chart cannot take, so it is not used.
* Logic into macro inputs and the 256-word reads have more than 0.9 ns and
  need nothing.
* Ports. The bit port keeps +0.997 ns against bit_clk at 30.768 ns, with
  14 ns of output delay into 10 pF. Nothing is needed.
* Hold is met at the fast corner with +0.127 ns after the stage's repair.

Beyond the study
----------------

The layout passed the route stage's gate of -0.1 ns, so we let
``make gds GRADE=130`` finish it, with no change, and ran sign-off's timing
checks on the routed layout: ``signoff run signoff/sirsalis_130.toml
--only slack,clocks,electrical`` (same commit)::

   PASS  electrical   28 of 28 items passed, 248 s
   PASS  slack        60 of 60 items passed, 248 s
   PASS  clocks       27 of 27 items passed, 369 s
   figures: period_ns=7.692 setup_slack_ns=0.049069 hold_slack_ns=0.13521

Sign-off's worst setup path is the derotator path named above
(y_valid to part_low[2][23], +0.049 ns), and its bit port has +1.091 ns.
The router left no violation, and the project's layout checks read 52.3%
utilization, 1.67% spares and 5.47% decap. Sign-off's size check
(``--only size``) passed on the grade's synthesis with 66,113 cells, against
the bar of 93,000. The lock-polarity ECO stage
(``make eco eco-gds GRADE=130``, commit 449a177) also ran on this routed
database unchanged: it wired the spare inverter of group 105, 11.3 um from
the lock register, and bit_lock kept +0.881 ns against bit_clk at the slow
corner in the flow's own timing. Its GDS equals the grade's GDS on all 21
layers through Contact (``make eco-xor GRADE=130``). This is not a sign-off of the
grade: its bench, DRC, LVS, power, IR drop and the rest were not run on
this layout.
