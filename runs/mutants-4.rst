Mutants after the BIST signatures
=================================

The self-test section of the interface specification now gives the
signatures fully: the march elements and their address order, the data
backgrounds, which reads are compacted, the fold to 16 bits, the polynomial,
the seed and the timing of bist_done and bist_fail. ``model/bist.py`` runs
the march on ideal memories and writes the ten values to
``tests/cases/bist/signatures.hex`` (``make cases``). The ``bist`` run reads
BIST_SIG0 to BIST_SIG9 over SPI after each of its three tests and compares
every value with the model's. It also reads back four words of every memory
after the test, which must hold the striped background's data 0 (0xAAAA in
each chunk).

The new check was seen to fail. With one value of the file changed, and
with the file removed, the run stops::

   BENCH FAIL: bist: BIST_SIG4 of the first test is 0xade2, expected 0xade3 at 313376.4 ns
   BENCH FAIL: bist: cannot read tests/cases/bist/signatures.hex at 195366.2 ns

Bench and mutants ran on a clean export of commit 1ad12db with only these
changes, the mutants with two jobs::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 53 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

================  ==========  ==========
Figure            mutants-3   mutants-4
================  ==========  ==========
all modules       28 of 30    28 of 30
control logic     16 of 20    16 of 20
bench runs, s     18.9        20.4
================  ==========  ==========

The bench keeps its eleven runs. The two survivors over all modules are the
same as in mutants-3, and the reasons follow.

Fail clear of a checker
-----------------------

``mbist_check.sv:56``, the start-of-test clear of ram_tap0's fail flag, stuck
at 0. The flag is then cleared only by rst_n, so after one failing test every
later test reports bist_fail. Only a read that differs from its expected word
can set the flag, and no input at the pins can make one on the RTL:

* while a test runs, every macro takes its BIST port alone and ignores the
  functional port, which is the only way the window or the datapath reach it
* the request, read data and expected-data pipelines all come from the same
  state register, so a read is always checked against its own operation,
  also when bist_en falls or rst_n arrives in the middle of a test
* the memory models in the bench are ideal.

We tried a fault injected in the bench. A small module bound to the macro
type RM_IHPSG13_2P_256x32_c2_bm_bist held bit 21 of ram_tap0's read port at
1 during one test, and the model gave that test's BIST_SIG0 (0x7207). On a
copy of the RTL without the fail clear the run stopped at the next test::

   BENCH FAIL: bist: bist_fail is 1 as bist_done rises at 733104.2 ns

Sign-off's design check, however, rejects a bench that reaches inside the
design, and a bind does so::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/sirsalis_tb.sv:1515 bind RM_IHPSG13_2P_256x32_c2_bm_bist

So the fault run is not in the bench, and the mutant stays a survivor. No
test of the project covers the fail clear at present. A unit test of
``mbist`` would reach it without touching the chip bench, because its read
data are module inputs there: one test with a stuck read bit must raise
bist_fail, and the next with good data must not.

Test enable of a clock gate
---------------------------

``clock_gate.sv:9``, the SCE pin of ``u_out_stage.g_entry[0].u_stamp_gate``
stuck at 0. SCE is scan_en AND test_mode, so the mutant differs from the
RTL only while both are high. Then the gate passes every clock in the RTL
and stamp entry 0 loads its input in every cycle, and with the mutant it
loads only when enabled.

No test at the pins that passes on both the RTL and the final netlist can
see this. With scan_en and test_mode high, every scan flop of the netlist
shifts along its chain, while the RTL, which has no chains, loads its
functional inputs. The chain order is set by the stitch after placement, so
the state of stamp entry 0 after such cycles differs between the two, and a
check that separates the mutant from the RTL depends on exactly that state.
For this reason the bench holds scan_en low in scan mode. Sign-off sets such
a mutant aside when scan_en is held at 0, but its analysis does not finish
on this design, so the mutant remains a survivor.

The scan shift simulation (``make scan-shift``) covers it on the final
netlist. On a copy with that gate's SCE tied low, the simulation fails on
the chain that passes through stamp entry 0, while the intact netlist
passes::

   scan_shift: chain 2, 2449 flops, 7603 bits checked, 7603 missed, pattern delay not found, 0 outside test mode
   scan_shift: 3 chains passed, 1 failed

Control logic
-------------

remod.sv:140, derotator.sv:205, traceback.sv:80 and out_stage.sv:169 still
survive, as in mutants-3. They were not worked on here.
