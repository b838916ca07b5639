First clock tree and routing
============================

The chip from commit ea95604 went through the clock tree, decap, global
and detailed routing, filler cells and the GDS merge with seal ring and
metal fill (``make gds``). The stages ran with six threads.

=====================  ==============================================
Stage                  Result
=====================  ==============================================
Clock tree             core_clk 9,820 sinks, 1,973 buffers, 13 levels,
                       latency 1.60 to 1.69 ns, skew 90 ps, slew 86 ps
After the tree         setup +0.797 ns (func, bist), +1.926 ns (scan)
                       at slow; hold +0.100 ns at fast in every mode
Global route           overflow on 1 gcell edge; after repair setup
                       +0.923 ns, hold +0.100 ns
Detailed route         0 router violations, 0 antenna violations
                       (2 to 4 diodes)
Extracted timing       setup +0.863 ns (func, bist), +2.259 ns (scan)
                       at slow; hold +0.056 ns at fast; TNS 0
Decap                  5.5% of cell area
=====================  ==============================================

Sign-off's slack, clocks and electrical checks, run on this layout with a
scratch copy of the configuration that added the I/O library and bond pad
views (now in signoff/sirsalis.toml)::

   slack       pass, 63 of 63; setup +0.711 ns, hold +0.009 ns
   clocks      pass, 27 of 27; latency 1.61 ns, skew 0.70 ns, port skew 0.68 ns, slew 52 ps
   electrical  fail, 10 of 28; the 18 output pads' outside pins at the 10 pF load
               (slew up to 3.83 ns against 1.2, capacitance up to 10,250 fF against 2,215)

The electrical failures are the board load, which the pads' tables cover
but their Liberty limits do not. The output pads are now listed under
``[[timing.macro_pin]]``. The worst hold path, 9 ps, runs into the delay-line
SRAM's data input at the fast corner, so the hold margin needs to grow.

The kit's DRC deck, main rules only, run on the GDS outside sign-off in 55
minutes, found 19,080 markers:

* 13,004 TopVia2 markers (TV2.a, TV2.b) where the power grid's via arrays
  sit over the supply and bond pads' own vias at another offset;
* density below the limits for Activ and GatPoly (29.1% against 35%, 10.1%
  against 15%), since the kit's fill script ran without its Activ step,
  and for Metal1 to Metal5 in 52 windows over the logic band;
* 5,120 metal1_pin_Offgrid markers of zero length, cause not found yet;
* 898 Pad.fR markers between the kit's bond pad and I/O cell, which
  sign-off notes and does not count.

A run of sign-off's routing check found the 44 port nets on TopMetal2, at
the bond pads, against the top routing layer of Metal5.

Not run: LVS, the extra DRC rules, sign-off's drc and lvs, power and IR.
