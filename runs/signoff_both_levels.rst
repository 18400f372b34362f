Whole sign-off of both levels
=============================

Each level had a whole ``signoff run`` with ``--record``, the partition first,
since the top's ``levels`` check reads the partition's report.

Partition, run p9 (commit 60e5839)
----------------------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rtr_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ==============================
figure                     p9
=========================  ==============================
setup, slow corner         +13.2 ps
hold, fast corner          +5.8 ps
clock skew, port skew      14.6 ps, 7.4 ps
insertion delay, slew      192 ps, 33.8 ps
power                      74.4 mW (67.7 mW in macros)
drop, fed over its pins    0.877%
coverage, lines, branches  95.6%, 96.0%
mutants                    29 of 30, 17 of 20
cells placed               17,034
=========================  ==============================

The first whole run of these constraints gave SIGNOFF FAIL on its record
alone: the command writes a level's row of ``runs/signoff.csv`` only when
asked with ``--record``, so the run was made again with it.

Top, run t6 (commit 695a3fe)
----------------------------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst _23606_/C 0.3384 ns (at most 0.32), _23605_/Y 0.3337 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 9.2434 % (at most 2), 64.7 mV at u_port_east (215.622, 101.163)
         fail drop/VSS: 9.684 % (at most 2), 67.8 mV at u_port_north (52.326, 101.547)
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL hutchel_rtr (not signed off): 27 passed; failed: ir, electrical

Every other check passed: setup +54.1 ps and hold +9.8 ps, clock skew
17.8 ps and port skew 10.2 ps, DRC and LVS clean, coverage 96.4% and 96.1%,
mutants 28 of 30 and 18 of 20. Power is 378 mW, 365 mW of it in the macros
and the copies.

* Slew. An AO32x1 in the spine drives 40 um of wire to one load. The flow's
  estimate had it under the 320 ps limit, sign-off's extraction read 334 ps.
  Every repair of the top now keeps 15% of the slew limit in hand
  (``SLEW_MARGIN``).
* Drop. The report gives one node for each copy, beside its centre, on which
  the copy's whole current (106 mA) is drawn. From there the current leaves
  through the two nearest M6 pin shapes of the copy, and the largest
  currents run in short M8 segments (15 mA) between the M9 straps and the M7
  straps above the copy. Inside the partition the same current is spread over
  its whole grid. The top's M7 straps over each copy now stand every 2.7 um,
  joined to M8, and M8 and M9 run every 10.8 um instead of 21.6.
