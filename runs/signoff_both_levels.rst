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

Partition, run p10 (commit 58054c1)
-----------------------------------

The partition's drop is now judged with its grid fed at the 420 points of each
supply where the top's M7 straps, every 2.7 um, reach its M6 straps over the
south-west copy (``signoff/rtr_port_feed.toml``). Fed where straps every
10.8 um reached it, the same layout had dropped 1.66%, and 1.07% with straps
every 5.4 um (runs with ``--only ir`` on p9's layout).

.. code-block:: text

   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 420 points of power.sources; VSS at the 420 points of power.sources
   SIGNOFF PASS rtr_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every other figure is that of p9: the layout did not change. The drop is
0.883% (6.18 mV).

Top, run t7 (commit 58054c1)
----------------------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  levels       1 of 1 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.1481 % (at most 2), 22 mV at u_local.g_vc[2].u_vc.u_buffer.g_macro[1].u_sram.u_macro (137.014, 29.376)
         fail drop/VSS: 3.1499 % (at most 2), 22 mV at u_local.g_vc[2].u_vc.u_buffer.g_macro[1].u_sram.u_macro (137.014, 28.608)
   SIGNOFF FAIL hutchel_rtr (not signed off): 28 passed; failed: ir

=========================  ==============================
figure                     t7
=========================  ==============================
setup, slow corner         +28.4 ps
hold, fast corner          +10.5 ps
clock skew, port skew      18.0 ps, 10.3 ps
insertion delay, slew      304 ps, 27.8 ps
power                      378 mW (365 mW in macros and copies)
drop                       3.15%
coverage, lines, branches  96.4%, 96.1%
mutants                    28 of 30, 18 of 20
cells placed               27,213 (95,349 over all levels)
DRC, LVS, routing          clean
=========================  ==============================

The slew miss is gone, and the drop at the copies fell from 9.7% to under the
local port's. The worst drop now sits at the local port's register files in
the spine. Sign-off takes each macro at its Liberty power on the workload
(4.4 mW) with the 1.2 mW of the locked ``macro_mw`` added, 5.6 mW a macro,
where the specification takes 1.2 mW. The twelve local macros draw 67 mW
within about 60 x 50 um of the spine.

A trial on t7's scripts (e1, not adopted) added M7 straps every 2.7 um over
the local port's macros, joined to M6 and M8. Its ``--only power,ir`` run read
1.63% (VDD) and 1.87% (VSS) at the spine's cells and macros, but 2.33% and
2.97% at the copies. The report draws each copy's whole current (106 mA) at
one node beside its centre, from where it leaves through the two nearest M6
pin shapes, while inside the copy the same current is spread over 420 feed
points a rail. A second trial that added two more sets of M8 and M9 straps
changed nothing: the grid still had 24 and 25 pin shapes on M9. Neither trial
had a whole run, so t7 stands.
