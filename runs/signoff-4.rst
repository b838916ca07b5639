Both grades laid out again for PHASE and the sample port, and signed off
========================================================================

Commit a55206f mends two faults of the released RTL, restores two of the
project's own checks, and lays out and signs off both grades and their
lock-polarity ECOs once with every change. Release 1.2 (commit 1943859)
had none of them.

The RTL changes
---------------

Two faults of the released RTL were mended at their cause, in one layout
of both grades.

* PHASE (index_phase_q and sample_phase_q in ``sequencer``) sat on the
  datapath reset, so CTRL.dp_reset cleared it and lost a write made while
  the bit was set. Both bits are now on the core reset. The pair alignment
  needed a change with them, because drop_pending is cleared by the
  datapath reset: a run now starts in the first running cycle after a
  stop or a datapath reset, and owes a dropped pair when sample_phase is
  set, whether CTRL.run was 0 or 1 during the reset.
* ``smp_capture`` registered each pair once more at the edge that
  captures Q, and ``smp_fifo`` wrote it at the rising edge after that. The
  last pair before smp_clk stopped therefore waited for the clock to
  start again, with its stamp and the release of its byte late by the
  whole stop. The FIFO word and write pointer now take the pair at the
  edge that captures Q. The capture offset ahead of the stamp falls from
  about one sample clock period and two to three core cycles to the
  synchronizer's two to three core cycles.

The bench gained a test for each, and each fails on the released RTL
(commit d5d5575) and passes on the mended one (9996a89), at 8.695 ns:

==========================================  ====================================================  ===========
Bench run and section                       Released RTL                                          Mended RTL
==========================================  ====================================================  ===========
resets, datapath reset with PHASE 0x0001    register 0x03 after a datapath reset is 0x0, not 0x1  pass
overflow, smp_clk stopped after a pair      SYMBOLS with smp_clk stopped high is 0x35, not 0x36   pass
slow_bursty, smp_clk stopped between        latency spreads over 53.64 core cycles                spread 1
bursts, high and low in turn
==========================================  ====================================================  ===========

A sequencer with the phase bits on the core reset but without the run
start term fails the new section of ``resets`` ("SYMBOLS from 20 pairs
with sample_phase set, run 0 during the reset is 0xa, expected 0x9"), so
the section checks the alignment as well as the register. Every bench run
then passed at 8.695 ns and 7.692 ns. The workload's latency figure fell
from 64.26 to 64.14 symbol periods at 8.695 ns (64.13 at 7.692 ns), as
the capture offset predicts, and the bench measured the offset beyond
LATENCY as 2.3 to 3.3 core cycles at 8.695 ns and 2.0 to 3.0 at 7.692 ns
(latency 22,279.16 to 22,287.85 ns at LATENCY 2,560). slow_bursty with
its clock stops reads 65.52 and 65.69 symbol periods, with a spread of
1 core cycle.

``make lanes`` passed all 25 runs at 8.695 ns and at 7.692 ns. The run
lanes-3-acquire_odd-26 now raises bit_lock after 4,086 whole symbols at
8.695 ns, the stated time, where it took 4,087 before, so it failed
``make lanes`` as a listed run that passes, and its row was removed
from signoff/pending. The workload's latency figures are 64.11, 64.14
and 64.18 at one, two and three lanes at 8.695 ns, and 64.10, 64.13 and
64.16 at 7.692 ns, each with a spread of 1 core cycle.

The checks
----------

* The listed lane run now passes only when its first failure is the
  acquisition-time check at no more whole symbols than its row's figure,
  and a second run at that count (+acquisition_symbols) passes the rest
  (tests/lanes/lanes.mk, commit d8554b5). Before the row was removed, at
  8.695 ns: the run passed with "listed miss at 8.695 ns, 4087 symbols
  against 4087" and "the rest of the run passes at
  +acquisition_symbols=4087"; one expected symbol of acquire_odd changed
  (line 2,501 of its symbols.hex, 2 to 3) failed it with "the first
  failure is not the acquisition time listed"; the row's figure lowered
  to 4,085.65 failed it with "bit_lock after 4087 symbols, above the
  4086"; one expected symbol after the lock changed (acquire_worst, line
  4,401) failed the second run with "byte 1100 is 0xfa, transmitted
  0xfb"; and a row for lanes-3-regs, which passes, failed that run. The
  scratch changes were undone after each run.
* The waiver of the SPI reset crossing now names the shifter, the link
  registers and the arming flops, with the reason that each has its reset
  value on its D input whenever rst_n can rise. Sign-off's crossings check
  passed on every level with it (15 of 15 items).

Layout
------

Both grades were built from synthesis to GDS at commit e681913 (the RTL,
bench and waiver of a55206f; the commits after it change only documents
and signoff/pending), with ``make gds`` and ``make gds GRADE=130`` side by
side on 8 threads each, in about 20 minutes. Neither flow setting nor
script changed. The flow's own timing after the routed hold repair, and
the router's result:

==============================  ===============  ===============
Routed, flow's extraction       115 MHz          130 MHz
==============================  ===============  ===============
Setup, func, slow               +0.881 ns        +0.303 ns
Hold, func, fast                +0.141 ns        +0.144 ns
Global route overflow           7 gcell edges    1 gcell edge
Router violations, antennas     0, 0             0, 0
==============================  ===============  ===============

``make eco eco-gds`` then patched a copy of the sources with
eco/bit_lock.patch, which applied unchanged with offsets only, and wired
the lock-polarity ECO on each grade's new routed database. The spare
inverter of group 105 stands 15.8 um from the lock register at 115 MHz
and 13.3 um at 130 MHz. The ECO stage read bit_lock's output setup slack
at the slow corner as +2.759 ns and +1.271 ns.

Sign-off
--------

``make grade-signoff SIGNOFF_FLAGS="--record -j 7"`` ran for the 115 MHz
grade in the working checkout of a55206f and for the 130 MHz grade
(``GRADE=130``) in a clone of the same commit sharing its build folder,
side by side, from 17:29 to 20:36. Beside them ran sign-off's extra-rule
run described below and, for about half an hour, the hand-off views
(``make views``). Each target ran the chip's sign-off and the project's
own checks, then the ECO's sign-off, XOR, layout and gate-level checks,
and both exited 0::

   SIGNOFF PASS sirsalis: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sirsalis_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sirsalis_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sirsalis_130_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record check does not apply in a run that records, and the figures
went into runs/signoff.csv (commit 7516271), the 130 MHz grade's rows
from the clone. These runs applied the ordinary bars, not the release
bars. The project's own checks passed on all four builds::

   trace: 4 chains, 9800 flops, 0 problems                        (each grade)
   scan_shift: 4 chains passed, 0 failed                          (all four netlists)
   reset_x: 10 control outputs passed, 0 failed                   (all four netlists, RTL and patched RTL)
   utilization 52.1% / 52.5%, spares 1.67% / 1.65%, decap 5.47% / 5.45%: PASS   (115 / 130, both builds)
   xor: 21 layers through Contact identical in 95 s / 103 s: PASS              (each grade's ECO)
   xor: 4 of 21 layers through Contact differ: FAIL               (one inverter moved, must fail; each grade)

The chains hold 9,800 flops, 24 fewer than before: the pair register of
``smp_capture`` (25 flops) went, and the sequencer gained run_q.

======================  ==============  ==============  ==============  ==============
Figure                  sirsalis        release 1.2     sirsalis_130    release 1.2
======================  ==============  ==============  ==============  ==============
Setup, slow             +0.807 ns       +0.743 ns       +0.393 ns       +0.300 ns
Hold, fast              +0.128 ns       +0.136 ns       +0.114 ns       +0.096 ns
Bit port, output setup  +2.615 ns       +2.745 ns       +1.518 ns       +1.216 ns
Bit port in the ECO     +2.615 ns       +2.745 ns       +1.401 ns       +1.031 ns
Power at the workload   57.73 mW        57.58 mW        65.11 mW        65.19 mW
Static drop VDD, VSS    1.15%, 0.44%    1.16%, 0.43%    1.28%, 0.51%    1.29%, 0.49%
Synthesized cells       65,160          65,306          66,132          66,113
Cells without buffers   61,392          61,538          62,577          \-
Utilization             52.1%           52.2%           52.5%           52.5%
Latency figure          64.14           64.26           64.13           64.26
Bench, one after other  37.65 s         31.32 s         34.42 s         30.18 s
Lines, branches         98.9%, 97.3%    98.9%, 97.3%    98.9%, 97.3%    98.9%, 97.3%
Mutants                 28/30, 18/20    28/30, 18/20    28/30, 18/20    28/30, 18/20
======================  ==============  ==============  ==============  ==============

The ECOs read the same timing, power and drop as their chips, and each
changed no cell and rerouted 3 nets; the frozen check found no change of
ports, placement, base layers, clock tree, pins, pin order, outline or
top metals. The worst setup path of the 115 MHz grade is now bm_unit's
rotated value (g_rotate[3].value_im[2]) to winner_high[1] of ACS unit 2;
that of the 130 MHz grade is still the read of ram_surv1, A_DOUT[63] to
its register at the pin. Hold is worst on memory inputs at the fast
corner (ram_cos A_REN, ram_sin A_DIN[11]). The bench's runs took 37.65 s
and 34.42 s one after another on the chips and 26.38 s and 35.46 s on
the ECOs, within sign-off's 40 s on a loaded machine. The four surviving
mutants are those of release 1.2 (the BIST fail clear, the clock gates'
test enable, derotator.sv:205 and traceback.sv:80).

Sign-off's check of the RTL against the netlist passed with a note on
every level: "not a full proof: 565 of 31559 compare points rest on
20000 random cycles" (570 at 130 MHz), all of them bits of bm_unit's
rotated values. Its equivalence check proved the placed and routed
netlists against the synthesized ones.

The project's own equivalence job proved the 130 MHz grade's placed
netlist equal to its RTL after the runs (``make equiv GRADE=130``, 21:22
to 21:51): the synthesized netlist against the RTL only in the attempt
with the full budget, after 1,722 of its 1,800 s, while seven short
attempts ended inconclusive on 5,596 compare points of bm_unit, and the
placed netlist against the synthesized one in 1 s. CI proved the 115 MHz
grade's in 17 s.

The kit's extra rules
---------------------

Sign-off's own run of the kit's extra rules (signoff/sirsalis_eco_drc.toml,
``--only drc``) was tried again on the 115 MHz grade's new ECO GDS from
17:29, at the lowest priority and with the highest OOM score beside the
sign-off runs. As on release 1.2's GDS, every set that ended was clean
but for the 898 noted Pad.fR markers (the density, front, back and wells
runs and four of the six extra sets). The set of 181 general rules was
killed by the kernel's memory limit at about 20:04, 2.5 hours in, while
the ECO sign-offs and the views ran (the kernel log names klayout with
oom_score_adj 1000). The set of LU.c and LU.c1 had no result after
3.7 hours, when we stopped it at 21:22 to land the work. The
'tool:' rows of signoff/pending stay.

Not run
-------

* No run at the release bars: the four levels passed at the ordinary
  bars with ``--record``.
* ``make extra-drc-tiles``, which stands in for the two flat sets, was
  not run on the new GDS of either grade. Its last results
  (runs/extra-drc-3.rst, runs/grade-130-signoff.rst) are of release
  1.2's layouts, whose pad ring, where every marker lay, is unchanged.
* ``make same-gds`` has no reference for the new layouts. It compared
  the 115 MHz grade with release 1.1 up to commit 1943859.

