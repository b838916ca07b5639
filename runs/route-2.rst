Rows over the whole core, ports on Metal5 and a routed hold ECO
===============================================================

The layout of route-1 failed three things that sign-off measures on the
layout itself, so the floorplan and the end of the flow changed before the
first whole sign-off run. This run is ``make gds`` from a clean clone of
commit 4771bc2, with eight threads.

Causes and fixes:

* Utilization read 61.3% in sign-off, against 52%. Sign-off takes the core
  from the rows, and the rows stopped at the two macro strips, while the
  macros still counted. The same cells over the core box were 50.4%. One
  more gap's width at the east end of the strips now keeps rows beside the
  last macros, so the rows span the core. The growth from the scan netlist
  to the routed cells was also measured at 1.12 instead of the 1.18 that the
  floorplan assumed.
* The routing check counted the 44 signal ports on the bond pads' TopMetal2
  against the top layer of Metal5. The ports are now drawn on the same
  pads' Metal5 plate.
* Hold at the fast corner fell from +0.150 ns on the global routes to
  +0.065 ns once routed and extracted, and sign-off had read 45 ps less than
  the flow before. A stage after detailed routing now pads hold again on
  the routed parasitics, to 0.1 ns, and routes only the touched nets.

=====================  ==============================  ==============================
Figure                 route-1 (ea95604)               route-2 (4771bc2)
=====================  ==============================  ==============================
Core                   2,937.6 x 1,447.7 um            2,987.5 x 1,372.1 um
Die                    3,778 x 2,288 um                3,828 x 2,213 um
Utilization (sign-off) 61.3%                           52.1%
Setup, slow, routed    +0.863 ns                       +0.822 ns
Hold, fast, routed     +0.056 ns                       +0.065 ns, +0.140 ns after the ECO
Hold buffers           \-                              2,237 after the tree, 178 in routing, 251 in the ECO
Router violations      0                               0
=====================  ==============================  ==============================

From the hold ECO's log::

   routed           func_fast   setup    2.827 ns tns     0.000 ns  hold    0.065 ns tns     0.000 ns
   [INFO RSZ-0032] Inserted 251 hold buffers.
   hold ECO         func_fast   setup    2.765 ns tns     0.000 ns  hold    0.140 ns tns     0.000 ns

The project's layout checks on this layout read utilization 52.1%, spares
1.67% of standard-cell area with the farthest cell 159 um from a group, and
decap 5.48%.
