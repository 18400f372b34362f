Partition sign-off
==================

Run p7 was the first whole ``signoff run signoff/rtr_port.toml --record`` of
the reshaped partition, on the layout of run p6 and the RTL and bench of commit
bca6091. It ended in SIGNOFF PASS. The check lines of its report:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 18 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  lvs          7 of 7 items passed, 117 s
   PASS  routing      6 of 6 items passed, 269 s
   PASS  parasitics   3 of 3 items passed, 598 s
   PASS  electrical   13 of 13 items passed, 598 s
   PASS  slack        36 of 36 items passed, 598 s
   PASS  corners      11 of 11 items passed, 598 s
   PASS  crossings    3 of 3 items passed, 625 s
   PASS  power        3 of 3 items passed, 667 s
   PASS  rtl          7 of 7 items passed, 684 s
   PASS  bench        14 of 14 items passed, 744 s
   PASS  macros       7 of 7 items passed, 746 s
   PASS  coverage     3 of 3 items passed, 866 s
   PASS  exceptions   3 of 3 items passed, 1123 s
   PASS  clocks       10 of 10 items passed, 1123 s
   PASS  constrained  19 of 19 items passed, 1123 s
   PASS  ir           2 of 2 items passed, 1125 s
   PASS  sdc          20 of 20 items passed, 1128 s
   PASS  gatesim      22 of 22 items passed, 1256 s
   PASS  drc          3 of 3 items passed, 1300 s
   PASS  mutants      2 of 2 items passed, 1362 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rtr_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its main figures, also in ``runs/signoff.csv``: setup +20.5 ps and hold
+2.6 ps (worst over SS, TT and FF in both modes), power 74.2 mW with 67.7 mW of
it the twelve macros at the estimated 1.2 mW each, static drop 0.903% fed over
the partition's M6 pins, 12,603 cells at synthesis and 16,551 placed, core
5,828 um2. Timing through the macros rests on their typical-only view and is
an estimate.

What this run does not cover: the drop with the top's real feed, flat timing
with the top, and the partition in its four placements at the top, which the
top's own sign-off and ``make flat-timing`` judge.
