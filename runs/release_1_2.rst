Release 1.2: link-event register as an ECO
==========================================

Release 1.2 adds the register ``LINK_EVENT`` (interface document, section
Registers) as a functional ECO on the routed top of release 1.1. The partition
``rtr_port``, its RTL, layout and views are those of 1.1, and ``rtl/`` and
``tb/`` keep 1.1's content. This record gives the patch, the ECO stage and its
figures, the sign-off runs of the ECO'd top, the three items taken over from
the review of release 1.1, and what was not checked.

The patch
---------

The patches in ``eco/`` are applied by make to a copy of the sources, models
and benches in ``build/eco/src`` (Makefile, section Release 1.2 sources):

=============================  ==================================================
patch                          change
=============================  ==================================================
``rtr_config.patch``           word 5 decoded and mapped; registers
                               ``down_before_q[4:0]`` (the flags of the cycle
                               before), ``settle_q[3:0]`` (filled with ones after
                               reset, recording from cycle 9),
                               ``event_clear_q[4:0]`` (the write-1 mask) and
                               ``event_q[4:0]``; the read term of word 5
``rtr_model_pkg.patch``        the reference model's flag-rise rule and
                               ``LINK_EVENT``
``hutchel_rtr_tb.patch``       run ``test=link_event``; the AXI run reads word 5
                               as mapped
``reset_x_tb.patch``           the four-state check also reads ``LINK_EVENT``
                               after both resets
``run.patch``                  the new run in the bench script, and the bad
                               inputs of the four-state check
``design.patch``               the new run in the design description
=============================  ==================================================

The ECO stage
-------------

``make eco-hutchel_rtr`` runs ``flow/scripts/eco_link_event.tcl`` in the router
on ``build/hutchel_rtr/results/base/6_final.odb`` (the top of 1.1, rebuilt by
make from the committed files) and writes ``build/hutchel_rtr/results/eco``.
Every object is found by name in the database. The stage:

* patches the D pins of ``u_config.rdata_q[4:0]`` with an AO21 each and of
  ``u_config.error_q`` with an AND2 and a NAND2, so that the logic of 1.1 stays
  and the new term is gated in (design review, E2);
* builds the new registers' cones: the decode of word 5 from both address
  registers' QN, selected by the transfer's direction, the read and write
  enables, the settle chain, and per port the flag of the cycle before, the
  clear mask and the event bit;
* takes the spine's reset through a buffer and an inverter of its own, the
  local port's flag from the nearest true-level copy of
  ``u_local.u_output.down`` (90 um from the block), and the mesh ports' flags
  from the copies' ``sa_out_down`` pins;
* removes the fillers in a 12 um window round the block, locks every start
  cell, places the new cells from the centroid of the read-data and error
  registers (all within 9.5 um of it) and restores the start cells' status;
* connects each new register to the clock leaf of the nearest ungated register
  of the block and to the block's scan enable, and inserts the 19 new
  registers in the chain ahead of ``u_config.error_q``;
* routes incrementally, with the start's nets routed first, then places fillers,
  connects supplies, and writes the database, DEF, netlist, SPEF and GDS.

The stage takes about 65 s on eight threads and the GDS merge 30 s, and the
stage's log ends with ``ECO: done``, which make checks.

.. image:: ../doc/images/hutchel_rtr_eco_area.png
   :width: 500
   :alt: The spine near the configuration block, with the ECO's 77 new cells highlighted

Changes from the start
----------------------

========================  ==========  ========================================
figure                    estimate    ECO (e1s)
========================  ==========  ========================================
cells added               about 64    77: 19 flops and 58 gates (goal at most
                          (14 flops,  80)
                          50 gates)
cells removed             0           0
cells moved               0           0
nets rerouted             200         473: 77 new, 45 whose connections
                                      changed, 351 neighbours rerouted by the
                                      router (pending row)
fillers removed           \-          353, filled again
routing violations        0           0
========================  ==========  ========================================

The estimate left out the neighbours' wires that the router moves to make
room for the new ones near the configuration block. Trials of the stage
before the start's nets were routed first rerouted about 611 nets. A sign-off
trial with them routed first and 75 cells counted 462 (75 new, 45 changed,
342 neighbours), and the reset buffer and inverter (see below) took it to
473. The goal stands at the estimate, and the miss is listed in
``signoff/pending``.

The ECO adds 11.8 um2 of cell area to the top's own (4,011.5 to 4,023.2 um2).

Slack before and after
----------------------

The router times the start and the result in the stage with the partition's
budget view: setup at the slow corner 5.0 ps before and 4.8 ps after, hold at
the fast corner 10.4 ps before and after (``core_clk``); ``axi_clk`` 192.4 to
192.1 ps and 11.3 to 11.2 ps.

The sign-off figures (t14s for 1.1, e1s for the ECO) are listed in the section
Sign-off runs.

A first ECO run tapped the spine's reset straight from the start's tree: the
true level at ``_11942_`` (driven by an INVx1) took 13 loads more and the
last register of the reset pipe three. In the router's own timing of the
hand-off session (slow corner, ``func``), the paths through the reset tree lost
up to 147.5 ps, ``u_switch_alloc.g_output[1].u_arbiter.priority_q[4]`` fell
from 169.4 ps to 23.4 ps, and 1,129 endpoints lost more than 5 ps, although
sign-off's worst slack moved by 0.03 ps and its timing and electrical checks
passed. With the buffer and
inverter of its own the same paths lose up to 38.4 ps (the first new
register's scan input on the pipe's last register, 15 ps, and the buffer's pin
and wire on ``_11942_``, 17 ps) and keep at least 131 ps; 1,108 endpoints lose
more than 5 ps and the worst setup slack stays at 39.2 ps
(``u_local.u_credit_return.owed[3]``). Hold loses up to 10.9 ps at
``local_tx_flit`` outputs, which keep 180 ps or more.

Sign-off runs
-------------

Deciding run e1s (commit 38ad6df)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hutchel_rtr_eco.toml --record`` on seven threads, on the
ECO'd top built by make from 1.1's top, after the partition's whole run
(which gave p13s's figures again) and beside the whole run of 1.1's top
(which gave t14s's figures again, SIGNOFF PASS). It wrote the ECO'd top's
figures to ``runs/signoff.csv`` and took 38 minutes.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 19 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        9 of 10 items passed
           fail nets_rerouted: 473 (at most 200)
   SIGNOFF OPEN hutchel_rtr-eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

===========================  ==================  ==================
figure                       1.1 top (t14s)      ECO'd top (e1s)
===========================  ==================  ==================
setup, slow corner, func     +54.147 ps          +54.141 ps
setup, typical, func         +283.203 ps         +281.999 ps
setup, fast corner, func     +340.492 ps         +339.265 ps
setup, slow corner, shift    +1,245.892 ps       +1,245.913 ps
hold, fast corner            +10.101 ps          +10.101 ps
hold, typical                +17.261 ps          +17.261 ps
hold, slow corner            +24.765 ps          +26.508 ps
power on the workload        306.971 mW          306.998 mW
static drop                  1.905% (13.3 mV)    1.905% (13.3 mV)
cell area (top's own)        4,011.5 um2         4,023.2 um2
cells placed                 28,411              28,488
registers                    4,974               4,993
wire                         401,476 um          403,063 um
timed endpoints              27,092              27,168
coverage, lines, branches    96.4%, 96.1%        96.4%, 96.2%
mutants, all and control     28 of 30, 18 of 20  28 of 30, 18 of 20
===========================  ==================  ==================

The equivalence check proves the ECO'd netlist against the patched RTL's
synthesis, and ``rtl`` the synthesis against the patched RTL (997 of 21,037
compare points rest on random cycles, as in 1.1's top). The bench and the
netlist simulations ran ``test=link_event``. The project's scripts on the
ECO'd top and p13: ``make flat-timing`` passed with setup +37.1 ps and hold
+8.9 ps (t14 and p13: +33.2 and +8.9 ps), loop skew 20.2 ps; ``make
scan-shift-hutchel_rtr`` passed, with the chain that took the new flops at
231 flops; ``make targets`` and ``make check-pin-order`` passed.

Release run r4 (commit 6b4cda0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran in a
fresh clone with an empty build folder. Both levels of 1.1 were rebuilt from
the RTL, and the ECO stage ran on the rebuilt top. The final DEF and netlist of
the partition, of 1.1's top and of the ECO'd top are byte for byte those of the
work tree that gave p13s, t14s and e1s, and every sign-off figure is theirs; the
record check held them within 2% of ``runs/signoff.csv``, and the three
reports carry the release flag. The sign-off took 64 minutes.

.. code-block:: text

   SIGNOFF PASS rtr_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hutchel_rtr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL  goals        9 of 10 items passed
           fail nets_rerouted: 473 (at most 200) [open: ...]
   SIGNOFF FAIL hutchel_rtr-eco (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, rebuilt, faults

   signoff-layout-rtr_port      pass
   signoff-layout-hutchel_rtr   pass
   signoff-run-rtr_port         pass
   signoff-run-hutchel_rtr      pass
   signoff-run-hutchel_rtr_eco  FAIL
   flat-timing                  pass
   scan-shift-rtr_port          pass
   scan-shift-hutchel_rtr       pass
   bench                        pass
   eco-bench                    pass
   targets                      pass
   check-pin-order              pass
   xcheck                       pass
   eco-xcheck                   pass

Under the release bars nothing may stand open, so the ECO'd top's one open
goal fails it, and ``make signoff`` ended with a failure for that step alone.
The clone stood in a folder with no reference lock beside it, so the lock
check had nothing to compare in r4 (N/A). The lock was compared at the same
commit from a clone beside it: PASS for ``rtr_port``, ``hutchel_rtr`` and
``hutchel_rtr-eco``. The scripts gave e1s's figures again: flat timing setup
+37.1 ps and hold +8.9 ps, loop skew 20.2 ps, SLVT 12.1% of 95,592 cells,
every chain shifts (231 flops on the chain that took the new ones), both
benches and both four-state checks pass.

``make handoff`` then passed in 11 minutes (75 minutes for the whole run):
the Liberty check, the files check (the partition's thirteen files as in
release 1.1's digests, each GDS defining each of its cells once: 222 in the
partition's, 288 in the top's) and the SDC check in the router and in OpenSTA.

.. code-block:: text

   rtr_port     13 files as in handoff_rtr_port_1_1.sha256
   rtr_port     GDS defines each of its 222 cells once
   hutchel_rtr  GDS defines each of its 288 cells once
   HANDOFF FILES PASS
   LIBERTY CHECK PASS
   hutchel_rtr  func   slow   router    13632    1045    39.201    39.201    27.683    27.683   +0.000  agree
   hutchel_rtr  func   slow   OpenSTA   13584      12    39.201    41.041    27.683    27.705  +33.626  differs
   SDC CHECK PASS

CI
~~

``.ci/run`` on a clean clone of 6b4cda0 with an empty ``HOME`` ran ``make
ci`` with the ECO configuration's lock, design and bench beside the two
levels' steps: 12 passed, 0 failed, in 1,124 s (the ECO's step 87 s).

Buffers of the top in release 1.1
---------------------------------

The review of release 1.1 asked where the 532 hold buffers and 412 repair buffers that the top
gained from 1.0 to 1.1 stand and why. This section answers it; a cause in the base design is
listed for the next release of the base and not changed in this ECO.

Hold and repair buffers added between t13 and t14
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top of release 1.1 (t14) holds 906 cells more than that of release 1.0
(t13), although only pins moved between them. The partition's transmit pins
were reversed and the top's link ports placed again in order (run record "Link
bit order for identical tiles"). The two routed netlists were compared by the
kind that each buffer's instance name carries, each buffer was placed by its
DEF location, and both routed databases were timed in the router on four
threads, with
the top's functional constraints, the test controls left free as the flow's
repair leaves them, at the fast corner (FF with the partition's fast view) and
the slow corner (SS with the partition's budget view). Each buffer was
assigned the worst path through it, a hold buffer the shortest path at the
fast corner and a repair buffer the longest path at the slow corner.

=========================================  ======  ======  ======
instances (name)                           t13     t14     change
=========================================  ======  ======  ======
hold buffers (``hold*``)                   1,301   1,746   +445
repair buffers (``rebuffer*``)             2,806   3,216   +410
slew buffers (``load_slew*``)              98      113     +15
capacitance buffers (``max_cap*``)         2       2       0
clock tree buffers (``clkbuf*``)           305     349     +44
clock balance buffers                      15      9       -6
port buffers                               2,661   2,661   0
other cells, copies and register files     20,333  20,331  -2
all                                        27,521  28,427  +906
=========================================  ======  ======  ======

The run record of the link bit order split the growth into 532 hold buffers
and 412 repair buffers. By instance name it is 445 hold buffers, 425 repair
and slew buffers and 38 clock buffers. No ``split*`` or ``wire*`` buffer is
in either netlist.

Every hold buffer of both releases stands in the spine, 902 of t14's in its
south third (675 in t13), 372 in the middle (239) and 472 in the north third
(387). None is on a path of the mesh links, and none on a partition pin
other than ``sa_req``, ``sa_out_down`` and the scan pins (3, 0 and 0 in t14,
5, 1 and 2 in t13). At the fast corner every path through a hold buffer has less hold slack than
at the slow corner, in both releases, so the fast corner sets all of them. The
repair buffers grew by 386 in the spine's north third, on the crossbar's wires
to the partitions' ``xb_dst_*`` pins.

.. list-table::
   :header-rows: 1

   * - buffers, path class (worst path through the buffer)
     - corner and check
     - t13
     - t14
     - change
   * - hold, scan shift into ``SI`` (flops of ``u_local``, ``u_config``,
       ``u_wbus_pipe``, and ``scan_in``)
     - fast, hold
     - 462
     - 663
     - +201
   * - hold, ``u_local.u_link_rx.flit`` to the local register files'
       ``wdata``, ``waddr``, ``raddr``, ``wen``
     - fast, hold
     - 321
     - 479
     - +158
   * - hold, ``local_rx_*`` and ``local_tx_credit`` to ``u_local``
     - fast, hold
     - 317
     - 423
     - +106
   * - hold, ``s_axi_*`` to ``u_axi_slave``
     - fast, hold
     - 81
     - 51
     - -30
   * - hold, other register to register and partition paths
     - fast, hold
     - 120
     - 130
     - +10
   * - repair, crossbar from ``xb_src_*`` to ``xb_dst_*`` of the copies
     - slow, setup
     - 1,320
     - 1,651
     - +331
   * - repair, local register files' read data to ``xb_dst_*``
     - slow, setup
     - 89
     - 194
     - +105
   * - repair, configuration to the copies' ``cfg_*``
     - slow, setup
     - 120
     - 150
     - +30
   * - repair, allocation loop (``sa_*``)
     - slow, setup
     - 142
     - 147
     - +5
   * - repair, other spine registers to ``xb_dst_*``
     - slow, setup
     - 143
     - 115
     - -28
   * - repair, ``scan_en`` and ``test_mode`` trees
     - slow, setup
     - 300
     - 259
     - -41
   * - repair, other paths
     - slow, setup
     - 792
     - 815
     - +23

Cause of the hold buffers
^^^^^^^^^^^^^^^^^^^^^^^^^

The growth is in the local port and comes from the top's clock tree, not from
the pins. The local port's receive register ``u_local.u_link_rx.flit`` writes
all twelve register files through wires with no logic, so each of these paths
needs hold delay as soon as the register files' write clock comes more than a
few ps after the register's. At the fast corner the write clock reaches the
register files 19.1 to 26.0 ps (22.1 ps on average) after the mean clock of
the 144 flit registers in t13, late against early arrival, and 22.3 to 30.6 ps
(25.5 ps) after it in t14. The largest moves are at ``g_vc[2]``'s third
register file (19.5 to 30.6 ps) and at the first register file of ``g_vc[0]``
and ``g_vc[1]`` (21.2 to 28.3 ps, 20.1 to 28.0 ps). The scan shift paths,
which the repair times with the test controls free, grew with the spread of
the local port's register clocks (13.0 ps in t13, 17.2 ps in t14, fast).

The tree changed because the top was placed and built again from its pin
placement. It has 341 buffers and nine levels against 297 and eight, and the
tree builder reports a latency of 112.2 to 307.4 ps against 136.1 to
347.4 ps.
The copies' clock pins now take no balance buffer, and their registers sit 11
to 15 ps before the top's mean at the slow corner, where one buffer each held
them within 3.3 ps in t13. The hold repair after the tree found 889 endpoints
short of the 10 ps margin in t14 against 531 and inserted 1,041 buffers
against 868, and the repair after global route 209 against 134 with 667
buffers against 397.

With the hold buffers taken out of both routed databases and every net
estimated from the placement, the fast corner shows where the need grew. The
local port's inputs need as much in both releases, since their budget is the
same, and t14 spends 106 more buffers on them because its repair took BUFx2
and BUFx4 where t13's took HB2xp67 (102 of the 306 on ``local_rx_flit`` in
t13, one of 410 in t14).

Cause of the repair buffers
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The setup repair after global route began at -38.4 ps in t14 (at
``u_local.g_vc[0].u_vc.state[2]``) against -9.3 ps in t13 (at
``u_port_west/xb_dst_flit[86]``), and inserted 747 buffers and removed 332,
where t13's inserted 191 and removed 47. The slew repair at the same point
added 29 buffers against 22. As built, every path through a repair buffer of
t14 meets setup at the slow corner by 25.0 ps or more (median 141.9 ps, and
43.6 and 160.3 ps in t13), so the buffers answer the global route's estimate,
not the routed wires. Why the spine's north third came out slower at global route was not
traced.

Report lines
^^^^^^^^^^^^

Endpoints short of the repair's 10 ps hold margin at the fast corner, with the
hold buffers taken out and every net estimated from the placement (t13, then
t14; worst slack and the sum of the shortfalls in ps):

.. code-block:: text

   AXI inputs to u_axi_slave                    51   51   worst   -8.7   -5.3   short    770    606
   local port inputs to u_local                143  141   worst  -22.4  -20.9   short   3642   3045
   local receive register to register files    233  495   worst   -6.7  -14.3   short    975   4766
   other register to register and partition      1    2   worst    9.7    8.5   short      0      2
   scan shift into SI                          208  270   worst  -36.7  -35.2   short   1315   1793

The copies' clock balance at the slow corner, from the clock tree stage's log
(t13, then t14):

.. code-block:: text

   Block u_port_east: 1 buffers at its clock pin; registers at 332.3 ps against the top's 333.1 ps (slow)
   Block u_port_west: 1 buffers at its clock pin; registers at 330.9 ps against the top's 333.1 ps (slow)
   Block u_port_east: 0 buffers at its clock pin; registers at 282.3 ps against the top's 293.5 ps (slow)
   Block u_port_west: 0 buffers at its clock pin; registers at 278.4 ps against the top's 293.5 ps (slow)

Port budgets and the base design
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every input and output of the top has a minimum delay of 0 ps against the
mean clock arrival (``constraints/hutchel_rtr/func.sdc``, section Port
budgets, and the top's limits). The copies' link inputs have -30 ps and their
other pins 0 ps (the partition's budgets), and the partition meets them inside
its own layout, so no hold buffer of the top serves a link. The largest fixed
cost lies in the base design and is the same in both releases. The local
port's 141 inputs need 3.0 to 3.6 ns of hold delay in all (worst -20.9 ps),
because ``local_*`` may change at the mean clock arrival, so a port buffer and
its wire must cover the 10 ps hold uncertainty, the registers' hold time and
the gap between their late clock arrival and the mean's early one on their
own. The tile drives these ports
from registers, so a minimum input delay of about 30 ps for ``local_*``,
agreed with the tile's integration, would remove nearly all of the 423
buffers. The
same holds, with fewer buffers, for ``scan_in`` and ``s_axi_*``. This is a
change for the next release of the base. The growth itself is not in the base.
The direct write from the flit register to the register files is sensitive to
a few ps of tree skew, and a later release could clock the register files and
that register from one branch of the tree, which is a layout setting.

What was not checked
^^^^^^^^^^^^^^^^^^^^

* The databases before repair are not kept (the clock tree and global route
  results already hold the repairs), so the slack before repair is that of
  the final databases with the hold buffers taken out. The sizing of later
  repairs stays in, and the nets are estimated from the placement, not
  extracted.
* A buffer on several paths is counted once, under the worst path through it.
* No tree was built again to confirm the cause, and no layout setting was
  tried.
* The cause of the slower global route estimate in the spine's north third,
  and the 2.7% of wire that the top gained, were not broken down.
* The partition's own buffers were not compared.
* The sessions that sorted and timed the buffers were run by hand on the
  routed databases of t13 and t14 and are not committed, so make does not
  rebuild these figures.

Second reading of the hand-off SDC
----------------------------------

Every delivered SDC of 1.2 is read a second time in OpenSTA 3.1.0 with the
level's netlist, SPEF and Liberty, by ``make handoff`` (hand-off notes,
section SDC check). In r4 every file reads without a warning. OpenSTA's worst
setup and hold slack lies within 0.037 ps below and 23.1 ps above the
router's at every level, mode and corner, and is met. Endpoint by endpoint the
two differ: up to 36.2 ps at the partition's outputs and 33.6 ps at the top's
in ``func``,
always with more slack in OpenSTA, since OpenSTA takes a reference register's
clock at the same arrival on both sides of the path; 55 and 48 endpoints are
timed in one reader alone; in ``shift`` 1,526 and 3,195 endpoints are, and
hold differs by up to 192 ps. These differences are listed as ``DIFFERS`` and
do not fail the check; the shift mode's were not traced.

Cells defined twice in the merged GDS
-------------------------------------

The hand-off files check now takes a digest of every cell of each delivered
GDS, its shapes by layer and the cells it places, and fails when two cells of
different names hold the same content. Library cells that share some shapes
stay apart. On the hand-off of 1.2 (r4) the partition's GDS defines each of its
222 cells once and the top's each of its 288 cells once. The bad input
``handoff.gds.top_library_cell_twice.hutchel_rtr.gds.py`` copies the top's
``TIELOx1_ASAP7_75t_L`` under another name and moves every placement of it to
the copy, and the check fails on it.

What was not checked
--------------------

* The ECO's effect on the router's own timing was compared on one session,
  the slow corner in ``func``; the fast corner and ``shift`` were compared
  only through sign-off.
* The neighbours that the router rerouted were not examined one by one, and
  no placement or routing setting was tried to bring them under the estimate
  in this release.
* The partition's views were compared with those of 1.1 by the hand-off, and
  the base databases were rebuilt by make; their DEFs were not compared byte
  for byte with the files of t14 and p13, which are not kept.
