Sign-off's extra DRC rules, tried again
=======================================

Sign-off's run of the kit's extra rules on the GDS that ships stands in
signoff/pending as a fault of the tool (runs/extra-drc-3.rst), so we tried
it again with sign-off 1.6d: ``signoff run signoff/sirsalis_eco_drc.toml
--only drc`` on the ECO GDS of a clean clone of commit 1068ee9, whose
every layer equals release 1.1's (runs/grades-1.rst). It started at 22:21.

It ran as before. The main, density, front, wells and four of the extra
sets ended within an hour with no marker in our own layout, and the back
end gave the 898 Pad.fR markers of the kit's bond pad against its I/O cell
(522 on Metal2, 68 each on Metal3 to TopMetal1, 104 on TopMetal2), which
sign-off notes and does not count. The set of general rules (extra0) and
the set of LU.c and LU.c1 (extra4) again ran flat, one thread each, at
4.5 and 2.9 GB.

At 00:28, after 2 hours, the kernel's memory limit stopped the run, with
extra0 and extra4 still without a result. Two whole sign-off runs, CI and
two XOR runs were sharing the machine then, and we had given this run's
processes the highest OOM score, so that it would be stopped first. It
gave no verdict, so the check stays open in signoff/pending as before,
and ``make extra-drc-tiles`` still stands in for it.

================  ============  =============  ==============================
Set               extra-drc-3   extra-drc-4    Markers (both runs)
================  ============  =============  ==============================
main and density  ended         ended          0, and 898 Pad.fR (noted)
extra1 to 3, 5    ended         ended          0
extra0            5 h 10 min,   2 h, stopped   no result
                  no result     by memory
extra4            5 h 10 min,   2 h, stopped   no result
                  no result     by memory
================  ============  =============  ==============================
