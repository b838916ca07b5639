First mutants run
=================

``signoff run signoff/sirsalis.toml --only mutants`` at commit 7bc8386 took
9.5 minutes and failed both bars::

   fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent, 4 set aside)
   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The survivors show what the bench does not look at. Several sit in the BIST
path (a stuck clear of a checker, memory enables stuck at 1), whose
signatures the bench only compared between two runs. Others change
arithmetic by one LSB (saturation constants of the tap update and the
derotator) or a control bit whose effect is short (the remodulator's queue
count, the traceback's flip bookkeeping), which a run that checks only the
decided bits after lock can miss. The bench gets tests for these, and the
check stays listed in ``signoff/pending`` until it passes.
