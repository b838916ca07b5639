Design review
=============

The plan was reviewed against the requirements before design work. Each
finding below comes with a failing case, and the plan was changed for each.
A second round of cases came later and is listed after the first. The
last column names the test or run that covers the finding, and says so
where it is not covered yet.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At 5.75 MS/s pairs arrive 36.8 or 41.4 core cycles apart against a
       40-cycle slot, so they wait 0 to 4 cycles in the FIFO, or about 31
       after a burst. A fixed release count after the FIFO, or a free-running
       bit_clk, moves the latency at the pins by several cycles.
     - Serious
     - Each pair is stamped with the core cycle at which its write pointer is
       seen in the core domain. A byte is released at the stamp of its last
       symbol plus the LATENCY register, and bit_clk aligns its phase per byte
       by stretching one low phase by 0 to 3 cycles.
     - Bench runs ``workload`` and ``slow_bursty``
       (``FIGURE latency_spread_cycles``).
   * - 2
     - 72/2 + 4 = 40 cycles is exactly the rated rate. A sample clock 100 ppm
       fast overflows the 16-entry FIFO in about 14 ms.
     - Serious
     - Fill and drain of successive symbols overlap, so a slot is
       72/MAC_LANES + 2 cycles (38 with two lanes). An overflow drops whole
       pairs and sets a sticky status bit.
     - Bench runs ``workload`` (sample clock 0.1% fast) and ``overflow``.
   * - 3
     - Counting the 4T principal pulse and the hand-overs of derotator,
       tentative decisions and back-rotation, the adaptation loop took 11 to
       12 symbol periods against a bound of 10.
     - Serious
     - Three slots (E, B, R), a 2T matched filter with its loss measured in
       the model, and a slot chart in the plan.
     - Slot chart in the plan; simulation assertion on the loop delay in
       ``remod``.
   * - 4
     - After a datapath reset mid-stream, or a slip, the first pair is taken
       as an even symbol with a one-in-two chance of being wrong, and a
       one-sample slip moves the main tap by T/2. Nothing recovers.
     - Serious
     - Index-phase and sample-phase bits in the sequencer, readable and
       settable over SPI and flipped by the lock detector after a set number
       of unlocked windows.
     - Bench runs ``acquire_even`` and ``acquire_odd``.
   * - 5
     - A reset synchronizer on spi_sclk swallows the first bits of the first
       transfer after power-up, because that clock runs only inside
       transfers.
     - Serious
     - The SPI shifter is reset asynchronously while rst_n is low or spi_cs_n
       is high, and released by spi_cs_n falling. Registers live on core_clk
       behind a handshake.
     - Bench run ``resets`` (an SPI access in the first frame after each
       reset).
   * - 6
     - A 1.70 mm die leaves 1.06 mm for 1.28 mm of west pads, because the
       140 um between the die edge and the I/O row was not counted.
     - Serious
     - Die about 1.96 x 3.78 mm, derived from the pad ring in the plan.
     - Floorplan check script (pad sides, ring) and the placement stage.
   * - 7
     - The latency budget left out the equalizer's and derotator's slots, the
       matched filter's span and the traceback run.
     - Minor
     - Full budget in the plan. Traceback takes one step a cycle, since its
       read addresses are symbol numbers.
     - ``FIGURE latency_symbols`` against 80.
   * - 8
     - A traceback from a fixed state follows the wrong parity set in about
       half of all acquisitions.
     - Minor
     - Traceback always starts from the best state.
     - Bench runs ``acquire_even`` and ``acquire_odd``.
   * - 9
     - With 16-bit taps, a step of 2^-10, abs(x) = 0.5 and abs(e) = 0.02 the
       update is a third of an LSB and rounds to zero.
     - Minor
     - Eight extra fraction bits per tap component in flops beside the lanes
       (24-bit tap precision), set by the model.
     - Model convergence at the smallest step; bench tap read-back in ``regs``.
   * - 10
     - The two-port tap macros have no collision handling, and their model is
       ideal, so a same-word read and write would pass in simulation.
     - Minor
     - The ports never address one word in the same cycle. The tap wrappers
       assert it, and the interface document states which tap value a
       filter read sees.
     - Wrapper assertion in every bench run.
   * - 11
     - The datapath reset bit and spi_cs_n would clear logic during scan
       shift, and a floating scan_en would put a working chip into shift.
     - Minor
     - Both resets are gated by test_mode. The internal scan enable is
       scan_en AND test_mode.
     - Scan shift simulation (not built yet: scan is inserted in the layout
       flow).
   * - 12
     - The kit has no falling-edge flop. Capture flops on an inverted
       smp_clk behind the scan mux would shift on the wrong edge.
     - Minor
     - smp_clk is inverted ahead of the clock mux.
     - Scan shift simulation (not built yet).
   * - 13
     - A shared SPI bus would see two drivers on MISO.
     - Minor
     - spi_miso uses sg13g2_IOPadTriOut16mA, enabled only while spi_cs_n is
       low.
     - Bench run ``regs`` (MISO is high impedance while spi_cs_n is high).
   * - 14
     - 30 mA pads are no faster at 10 pF than 16 mA pads and put about 270 mA
       of edge current into the east side's one I/O supply pair.
     - Minor
     - sg13g2_IOPadOut16mA on every output.
     - Sign-off timing of the bit port (not run yet).
   * - 15
     - Decap cells are CORE SPACER, so counting them made 52% read as about
       50.7%.
     - Minor
     - Utilization is measured as sign-off does: standard cells without
       filler and decap, and macros, over the core.
     - Floorplan check script.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The two parity sets of phase states never exchange paths, and with
       the carrier locked to one set the other loses 1.9% of a branch metric
       a symbol. Modulo path metrics compared across the sets wrap after
       about 420 symbols and the best-state search picks the wrong set.
     - Serious
     - The best-state search and every metric comparison stay within the
       tracked parity set, which toggles after each 5/16 symbol.
     - Unit test ``acs_parity`` (``make unit``): 20,000 symbols with the
       untracked set ahead; it fails with 10,179 misses when the best-state
       search ignores parity. Bench runs ``workload`` and ``acquire_*``.
   * - 17
     - rst_n released during an SPI frame lets the shifter start in the middle
       of a data byte and decode the rest as a command.
     - Serious
     - After rst_n the shifter stays in reset until spi_cs_n has been seen
       high, so only a new frame is decoded.
     - Bench run ``resets`` (rst_n pulse inside a burst).
   * - 18
     - The datapath reset bit cleared the bit_clk divider and pin registers,
       giving an 8.7 ns bit_clk high phase or pins that change 8.7 ns before
       a rising edge.
     - Serious
     - The divider and pin registers are on the core reset only. A datapath
       reset clears bit_valid, bit_data and bit_lock at the next bit_clk
       falling edge.
     - Bench bit-port monitor in every run; run ``resets``.
   * - 19
     - An ordinary source launches I(n) with valid on the rising edge and
       Q(n) on the falling edge. Capturing I on the rising edge pairs Q(n-1)
       with I(n).
     - Serious
     - The launch edges are specified. I(n) and valid are captured on the
       falling edge and Q(n) on the following rising edge.
     - Every bench run with samples.
   * - 20
     - A byte that is ready after its release time has no defined outcome.
       An equality test stops the output until the counter wraps.
     - Minor
     - A wrap-safe late test. A late byte is dropped, STATUS.late_byte is
       set, and the next byte that can meet its time goes on.
     - Bench run ``late``.

After the first full pass
-------------------------

These cases were found by reading the first whole sign-off run, its records
and the listed weaknesses. The fixes came after RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The model acquires only while the direct ray lies between about 0.3
       symbol early and 0.15 symbol late, and a flip of the lock detector
       keeps the taps adapted at the wrong phase. A receiver that starts at
       an arbitrary phase fails on more than half of its starts.
     - Serious
     - Each flip restarts the taps from a stated pattern and holds
       adaptation for 8 slots. A search counter alternates a centre spike
       and a quarter-symbol interpolator, so eight flips cover every
       quarter-symbol start at both index parities.
     - Model sweep over one symbol in sixteenths (runs/acquisition-sweep.rst).
       Bench runs ``acquire_even`` (-1/4 symbol) and ``acquire_odd``
       (-7/16), which fail without the restart. The stated acquisition time
       comes from a sweep of 768 starts (runs/acquisition-sweep-2.rst), and
       ``acquire_odd`` also runs its slowest start against it.
   * - 22
     - At three MAC lanes the equalizer output reaches the derotator in cycle
       13 of a 26-cycle slot, after the branch metrics need it.
     - Serious
     - At three lanes the branch-metric unit takes its products in another
       order and needs the sample from cycle 17. Two lanes are unchanged.
     - ``make lanes``: the chip bench at one and three lanes.
   * - 23
     - The SDC left spi_cs_n to the MISO pad enable out of every bound, so
       the time for which MISO still drives after spi_cs_n rises was not
       timed.
     - Minor
     - A 5 ns bound to the pad's enable pin, and 10 ns at the pin each way
       in the interface specification.
     - Sign-off timing (sdc, slack).
   * - 24
     - spi_miso was given the 10 pF of the bit outputs, beyond the tables of
       every tri-state pad of the kit.
     - Minor
     - 5 pF, one host input and its trace, in every mode.
     - Sign-off's electrical check.
   * - 25
     - The core height followed the synthesized area, so a few more cells
       grew the die beyond the outline of RTL freeze.
     - Minor
     - The core is fixed at 363 rows, and the die area is a goal of the
       limits.
     - Sign-off's goals.

After release 1.0
-----------------

These cases were found by reading release 1.0: its run records, the
README's open items and weaknesses, the ECO patch and the slow-corner setup
report of the release run. None of them changed the RTL or the layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - The GDS that ships, the lock-polarity ECO's, was not checked against
       the kit's whole deck: the set of general extra rules was stopped by
       the memory limit while other runs shared the machine, and LU.c gave
       no result in four hours on one core.
     - Serious
     - The extra rules run alone on the ECO's GDS through a sign-off
       configuration of their own (signoff/sirsalis_eco_drc.toml), and a
       set that cannot finish is run by the kit's deck with its own means
       for large layouts.
     - runs/extra-drc-2.rst, every set with its time, memory and markers.
   * - 27
     - In carrier_beyond the RTL ended with NCO_FREQ 16,822 and the model
       with 20,783, for no known reason.
     - Serious
     - The bench ran the case from the taps that carrier_edge had adapted,
       since a datapath reset keeps the memories, while the model starts
       from the start taps. The bench now loads the start taps first. RTL
       and model were both right.
     - Bench run ``carrier`` compares NCO_FREQ and the 24 taps with the
       model (runs/carrier-range.rst).
   * - 28
     - The stated acquisition time of one search pass, 4,080 symbols, was
       missed by 2 of 64 model starts.
     - Serious
     - The time is stated as the design gives it over 768 starts: 4,086
       symbol periods to the rise of bit_lock, with 1 of 832 starts over
       both sweeps needing a second pass.
     - runs/acquisition-sweep-2.rst; bench run ``acquire_odd`` runs the
       slowest start (``acquire_worst``) against the stated time.
   * - 29
     - Clean CI took 32 and 33 minutes against 20, and the equivalence proof
       once ran out of its 1,800 s budget under load.
     - Minor
     - The placed netlist is proved in two jobs through the synthesized
       one, a job races an attempt at its full budget against short
       attempts, the CI steps run side by side with their times, and the
       function checks have eight jobs.
     - A clean CI run of commit c992f5a, 6 minutes. A slow equivalence
       search still costs about 1,700 s (README, weaknesses).
   * - 30
     - The ECO patch carried the diff tool's "Only in" line for a backup
       file, and applied with fuzz.
     - Minor
     - The patch holds the change alone and applies without fuzz into a
       copy, which replaces the sources only if every hunk applies.
     - ``make eco`` from a clean checkout; the patch failed as it must on a
       changed base.
   * - 31
     - The worst setup path (the remodulator's step to part_high, +0.743 ns
       at the slow corner, 41 cells between the flip-flops) passes a
       sg13g2_buf_1 that drives 64 fF at 0.41 ns slew.
     - Note
     - None at 115 MHz, where the path meets timing. It is the first path
       to rework for a faster grade, with the tap RAM read into the
       equalizer lane next.
     - Sign-off's slack check and setup report (release-2); listed in the
       README's weaknesses.

The 130 MHz grade
-----------------

These cases were found by running the released bench at the 130 MHz
grade's clock and by reading the grade's plan against the requirements,
the released design and the macros' timing views.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - 32
     - With +period_ns=7.692 on every run and the RTL unchanged, 8 bench runs
       failed: STATUS.late_byte in workload, slow_bursty, acquire_even,
       acquire_odd, limits and carrier, 3 of 16 bytes matched in ``late``,
       and ``resets`` stopped the simulator on a missed time slot. The
       source ran at fixed fractions of a 25 MHz smp_clk, while LATENCY and
       the symbol period are in core cycles.
     - Serious
     - The source is paced from core_clk: each case keeps its rate against
       core_clk/40, with smp_clk at 25 MHz or below, and every watchdog,
       time-out and offset scale of the bench and the model follows the
       core period. No check was dropped or made conditional on the period.
     - Every bench run passes at 7.692 ns on the unchanged RTL and gives
       release 1.1's figures at 8.695 ns, the function checks pass at both,
       and a run at 7.692 ns with the source at the 115 MHz pace fails
       (runs/bench-3.rst). CI runs the 130 MHz grade's bench. Every lane
       run passes at both periods (runs/signoff-4.rst).
   * - 33
     - A timing change in the shared RTL would give the 115 MHz build a new
       netlist and layout under the same name, so make would no longer
       rebuild the database on which the lock-polarity ECO was signed off.
     - Serious
     - The RTL is shared by both grades. What the 130 MHz grade changes sits
       in per-grade files whose default is the 115 MHz grade: its core
       period (constraints/grade_130.sdc), its design file, its sign-off
       configurations and its build tree (build/grade_130). The ECO patch
       applies to both grades.
     - The 115 MHz build from a clean checkout had the GDS of release 1.1
       on all 58 layers, and its ECO's GDS too (``make same-gds``,
       runs/grades-1.rst). Sign-off gave SIGNOFF PASS on both configurations
       of the 115 MHz grade, with every recorded figure again. The RTL
       changes of cases 41 and 42 then gave both grades a new layout on
       purpose, and each ECO was wired again on its grade's new database
       (runs/signoff-4.rst).
   * - 34
     - Both grades' configurations would read mode SDC files that create
       core_clk at 8.695 ns and hold seven bounds at 8.695 ns, and included
       files cannot override each other, so the grade's SDC check would fail
       in every mode. Both grades would also share one build tree.
     - Serious
     - The core period is set once a grade (constraints/grade_115.sdc,
       grade_130.sdc) and read first in every mode. The bit_clk period, the
       crossing, rst_n and spi_cs_n bounds and the test ports' half-period
       budget are derived from it. Each grade's configurations include
       their own modes, and each grade builds in its own tree.
     - Sign-off's sdc, constrained and exceptions checks on each grade's
       placed design (``make early``, ``make early GRADE=130``), all
       passed, with the 115 MHz grade's exception figures as recorded.
   * - 35
     - A register after the tap memory's read delays the equalizer output
       by a cycle at every lane count. At three lanes it would arrive in
       cycle 11 of 26, inside the remodulator's use of the previous output,
       which its assertion forbids.
     - Serious
     - Every stage added for the grade is fitted to the three-lane chart
       first. The grade's study needs none: the tap read into the lanes
       has +0.295 ns at global route, and its fix is to size up the read
       register, not to add one (runs/grade-130-study.rst).
     - The study; ``make lanes`` at both periods after every timing
       change.
   * - 36
     - The draft limits of the grade set cells to 130,000, which moves the
       size check's bar from 93,000 to 195,000 synthesized cells.
     - Minor
     - Cells stays 62,000 in the grade's limits, so the bar stays 93,000.
     - Sign-off's size check on the grade's synthesis: 66,113 cells,
       passed (runs/grade-130-study.rst).

After the grade's first layout
------------------------------

These cases were found in the 130 MHz grade's first routed layout, built
with no change (runs/grade-130-study.rst), and by reading that result
against the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - 37
     - Sign-off read +0.049 ns of setup on the grade's first routed layout,
       on the derotator path from eq_lms y_valid, where global route had
       read +0.259 ns; at 115 MHz the two readings differ by 7 ps. A small
       change of wire, such as the ECO's reroute, could take the grade
       negative.
     - Serious
     - At the causes, in the grade's own flow settings
       (flow/grade_130.tcl): the four 512-word memories' read registers
       placed at their pin edge and those memories clocked 0.15 to 0.19 ns
       earlier from their own leaf buffer, a setup margin of 0.3 ns in the
       repairs at placement, clock tree and global route, the kit's LEF
       via resistance in estimates and extraction, slews held to 40% of
       the limit, and a repair on the routed wires at the slow corner's
       capacitance. The first attempt without the last two failed at
       sign-off on a weak gate driving a long net (-0.165 ns). Sizing was
       enough, so the y_valid register was not duplicated.
     - Sign-off's slack check on both levels of the grade: setup +0.300 ns
       and hold +0.096 ns on sirsalis_130 and sirsalis_130_eco (runs/grade-130-signoff.rst, and
       again at the release bars in runs/release-3.rst), the worst path of
       each class before and after in runs/grade-130-closure-1.rst and
       runs/grade-130-closure-2.rst.
   * - 38
     - A grade's RTL difference set by a parameter would not reach the
       grade's bench, synthesis or gate simulation, since the fixed bench
       instantiates the chip with no parameter and sign-off reads the files
       that the design file lists.
     - Serious
     - The closure is physical only: both grades' design files list the
       same RTL files, and every fix is a flow setting of the 130 MHz
       grade, whose defaults leave the 115 MHz grade as it is.
     - The 115 MHz build equals release 1.1 on all 58 layers of its GDS
       and ECO GDS after each closure change (``make same-gds``), and
       sign-off's equivalence and RTL checks prove the grade's netlist
       against the common RTL (runs/grade-130-signoff.rst, runs/release-3.rst).
   * - 39
     - The grade's power, static IR drop and the kit's extra DRC rules
       had not been run; power grows with the clock, and the drop with it.
     - Serious
     - Sign-off's power and IR checks on both of the grade's levels, the
       tiled run of the kit's extra rules on the grade's shipped GDS, and
       sign-off's own extra-rule run on it tried once
       (signoff/sirsalis_130_eco_drc.toml).
     - Sign-off's power and IR checks passed on both levels: 65.19 mW at
       the workload, a drop of 1.29% on VDD and 0.49% on VSS, against
       57.58 mW, 1.16% and 0.43% at 115 MHz (runs/grade-130-signoff.rst).
       Sign-off's extra-rule run ended as on the 115 MHz GDS: every set
       clean but the noted Pad.fR markers, and the two flat sets without a
       result when stopped; it stands in signoff/pending as a fault of the
       tool.
       The tiled run on the grade's ECO GDS found the same 9,906 markers
       of two recommended pad rules as on the 115 MHz grade's, all in the
       kit's cells.
   * - 40
     - The bench's runs take 36 to 39 s together at 7.692 ns against
       sign-off's 40 s, and more under load, and gate simulation and
       mutants repeat them, so a loaded release run could fail on a
       time-out.
     - Minor
     - The grade's sign-off runs beside at most one other sign-off run
       (``make signoff`` runs a grade's two levels one after the other),
       and a time-out is recorded as a miss with its run. The bench was
       not edited.
     - The bench's runs took 39.68 s in the grade's first whole sign-off,
       beside the extra-rule run, and 28.19 to 31.32 s in the four runs of
       release 1.2, two side by side; bench, gate simulation and mutants
       passed in every run with no time-out (runs/grade-130-signoff.rst,
       runs/release-3.rst).

After release 1.2
-----------------

These cases were found by working cases of the interface through the
released RTL and by reading the project's own checks and waivers against
what they claim.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 41
     - With CTRL.run at 0, PHASE written 0x0003 reads 0x0000 after a
       datapath reset, and a PHASE write made during the reset is lost,
       although registers keep running. A host that sets the index and
       sample phase of a stream and then resets the datapath demodulates
       at the wrong index parity.
     - Serious
     - The two PHASE bits are on the core reset. A run starts in the first
       running cycle after a stop or a datapath reset, and then owes a
       dropped pair when sample_phase is set, whether CTRL.run was 0 or 1
       during the reset.
     - Bench run ``resets``: PHASE nonzero across the datapath reset in
       mid-traffic, and a section that writes PHASE during the reset and
       checks the first pair of symbol 0 with CTRL.run at 0 and at 1. It
       fails on the released RTL and on a sequencer without the run start
       (runs/signoff-4.rst).
   * - 42
     - The last pair of a burst entered the FIFO only at the rising edge
       after the one that captured its Q. With smp_clk stopped after that
       edge, SYMBOLS stays 0 where 1 is due, and the stamp and release of
       the pair's byte move by the whole stop (a spread of 53.64 core
       cycles in slow_bursty with stops).
     - Serious
     - The FIFO word and write pointer take the pair at the edge that
       captures Q. The capture offset falls to the synchronizer's 2 to 3
       core cycles.
     - Bench run ``overflow`` stops smp_clk high and low after a pair and
       reads SYMBOLS, and ``slow_bursty`` stops it between bursts with a
       latency spread of 1 core cycle. Both fail on the released RTL
       (runs/signoff-4.rst).
   * - 43
     - A lane-count run listed in signoff/pending passed on any bench
       failure, and the bench stops at its first failure, so a decoding,
       tap or NCO fault at three lanes and 26 cycles a symbol went unseen.
     - Serious
     - A listed run passes only when its first failure is the
       acquisition-time check at no more whole symbols than its row's
       figure, and a second run at that count passes the rest.
     - A changed expected symbol, a lower figure in the row and a wrong
       byte after the lock each fail ``make lanes-3-acquire_odd-26``
       (runs/signoff-4.rst). With the FIFO change the run passes at the
       stated time, and its row was removed.
   * - 44
     - The waiver of the SPI reset crossing gave a false reason (spi_sclk
       runs only inside frames) and covered every register of the SPI
       slave.
     - Minor
     - The waiver gives the true reason, reset values on the D inputs
       whenever rst_n can rise, and names the shifter, the link
       registers and the arming flops alone.
     - Sign-off's crossings check on all four levels (runs/signoff-4.rst).
   * - 45
     - At the reset LATENCY of 2,900 cycles the bits of a byte's first
       symbol left 80.06 symbol periods after that symbol's first pair at
       the rated rate. The budget behind the reset value was counted from
       the stamp pair and left out the start taps' four symbols and the
       three symbols of a byte ahead of its last.
     - Serious
     - LATENCY resets to 2,880 cycles, 72 symbol periods at the rated
       rate. The plan's budget runs to the first pair of a byte's first
       symbol (79.6) and keeps 7.0 symbol periods of margin.
     - The workload run leaves LATENCY at its reset value and fails above
       80 symbol periods from a byte's first pair. It fails on the
       released RTL with 80.25 and passes with 79.75 (runs/signoff-5.rst).
   * - 46
     - ``FIGURE latency_symbols`` was taken from the stamp pair, 7.5 symbol
       periods after the first pair of a byte's first symbol, so the goal
       of at most 80 passed bits that left up to 87.5 symbol periods after
       their samples.
     - Serious
     - The figure is taken from the first pair of a byte's first symbol.
       The spread stays counted from the stamp pair.
     - Sign-off's bench goal on all four levels (runs/signoff-5.rst).
   * - 47
     - A Metal2 fill piece of the 115 MHz grade's GDS had a neck of
       0.99985 um between two inner corners, under the 1 um of M2Fil.a1.
       The fill script's width check marked it, but a marker between two
       corners has no area and selected no piece.
     - Serious
     - Each marker of the fill's width and space checks is grown by one
       database unit before it selects the pieces to drop.
     - ``make fill-drc`` runs the kit's extra deck on the whole fill of
       each GDS. It fails on the GDS of 18d68e3 and on a small layout
       with that piece, and passes on both grades and their ECOs
       (runs/signoff-6.rst).
   * - 48
     - The core ring's two nets, each 10 um wide on TopMetal2, ran 4 um
       apart along the whole ring, under the 5 um of TM2.bR. Sign-off's
       run of the kit's deck did not report it.
     - Serious
     - The ring's nets stand 5 um apart.
     - ``make wide-space`` on each GDS. It fails on the GDS of 18d68e3
       and on the small layout with two such lines, and passes on both
       grades and their ECOs (runs/signoff-6.rst).
