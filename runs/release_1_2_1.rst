Release 1.2.1: rerouted nets and the shift SDC
==============================================

Release 1.2.1 keeps release 1.2's function, its patch in ``eco/``, the
partition and the ECO's start, the top of release 1.1. It changes two things: the ECO stage, whose
rerouted nets now stay within the goal made before the first ECO run, and the
plain SDC of ``shift`` in the hand-off, which OpenSTA now times on the same
endpoints as the router. ``rtl/`` and ``tb/`` stay locked.

Rerouted nets in release 1.2
----------------------------

Sign-off counted 473 nets rerouted in e1s against the goal of 200: 77 new
nets, 45 start nets whose connections changed and 351 start nets with the
same connections and other wires. We compared e1s's DEF and routing guides
with the start's (1.1's top) by net, with ``flow/scripts/eco_reroutes.py``
and ``flow/scripts/net_guides.tcl``, on the e1s database kept from the build
of commit 38ad6df. Every one of the 351 changed its metal, not only the way
the DEF writes it. A net's cause is the first of the four below that its
removed wire shows.

======================  =====  ==============================  ============  ==============
cause                   nets   lowest changed layer            median wire   farthest from
                               (M1 via / M2 / M3 / M4 and up)  removed (um)  a new cell (um)
======================  =====  ==============================  ============  ==============
guide changed           0      \-                              \-            \-
over a new cell         90     21 / 69 / 0 / 0                 7.05          0
beside a new wire       227    73 / 75 / 30 / 49               4.87          13.6
further                 34     3 / 14 / 6 / 11                 3.41          9.6
======================  =====  ==============================  ============  ==============

* No start net's guide changed. The incremental global route reported an
  overflow of 88 for the 122 touched nets and rerouted round it
  (``GRT-0752``), but the guides that it stored differ from the start's for
  the 122 touched nets alone.
* Over a new cell: the start's M2 wire or a via on M1 or M2 crosses the sites
  of a new cell, where the new cell's pins need their access. The stage had
  packed the 77 cells within 9.5 um of the block's centre, on filler sites.
* Beside a new wire: a removed piece lies within 0.1 um of a new wire on the
  same layer. The detailed route began with 897 violations (269 shorts on
  M2), and the router cleared them in two passes by moving neighbours.
* Further: moved to make room for a moved neighbour, within 9.6 um of a new
  cell.

The start's routing in the 12 um window is dense on the horizontal layers:

=====  ============  ============  =====
layer  12 um window  24 um window  spine
=====  ============  ============  =====
M2     30%           34%           18%
M3     40%           43%           36%
M4     75%           73%           44%
M5     44%           42%           53%
M6     70%           69%           51%
M7     26%           32%           45%
=====  ============  ============  =====

Wire length over the tracks of each layer, from the start's DEF. Of the 117 um
of filler sites in the 12 um window, 3.1 um lie under no start wire or via on
M1 and M2, so every new cell there sat under some start wire. Within 24 um the
figure is 5.1 um of 504 um.

.. image:: ../doc/images/hutchel_rtr_eco_reroutes_1_2.png
   :width: 600
   :alt: The wire that changed round the configuration block in release 1.2, new wire in yellow, start wire taken off in red and put on in blue

The picture (``flow/scripts/eco_reroute_picture.py`` on e1s's DEF, x 112 to
148 um and y 98 um to the die's north edge, in the spine) shows the new cells in green, the new wire in
yellow, and the metal that the router took off (red) and put on (blue) the
351 start nets. The changes sit on the packed block and spread over the
crowded rows south of it.

A trial of the stage with e1s's placement and every other start net held
stopped in the detailed route (``DRT-0073``): seven pins of six new cells had
no access point under the held wires. That trial set the order of the fixes:
the placement must leave each new pin its access before the start's wires can
be held.

Attempt 2: free sites and held wires (e2)
-----------------------------------------

The second attempt changes the stage's placement and its route, in one run
(commit be30b8d):

* The fillers of a 24 um window round the block give way (1,309 of them). Each
  new cell takes the free sites that cost least, where the cost is its
  distance in um from the pins it connects to plus 5 um for each start net
  whose wire or via on M1 or M2 crosses those sites and that no earlier new
  cell has freed. The cells are placed one at a time, the one with most
  placed neighbours first, on legal sites of their rows outside fences and
  blockages. Every start cell stays locked, so E3 holds.
* The 75 start nets that cross a new cell are left free to move. Every other
  signal and clock net with wires (32,880) is made special for the detailed
  route, so that the router neither moves nor reroutes it, and is made
  regular again afterwards.

The stage took 27 s on eight threads (65 s in e1s), the GDS merge 29 s, and
the route left 0 violations. The new cells lie up to 20.9 um from the block's
centre.

=================================  ==============  ==============
figure                             e1s (1.2)       e2 (1.2.1)
=================================  ==============  ==============
nets rerouted (goal at most 200)   473             176
  new                              77              77
  connections changed              45              45
  start nets moved                 351             54
cells added, removed, moved        77, 0, 0        77, 0, 0
fillers removed                    353 in 12 um    1,309 in 24 um
start nets free to move            all             75
new cells from the block's centre  up to 9.5 um    up to 20.9 um
=================================  ==============  ==============

The 54 moved start nets are all among the 75 free ones (41 over a new cell, 11
beside a new wire, 2 further). No clock net moved, where e1s moved five. ``signoff
run signoff/hutchel_rtr_eco.toml --only frozen,goals`` on e2 (its own
``--out``) gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 108 s
           note: clock_tree: frozen.except allows 19 changes
   goals: cells_added 77 (at most 80), cells_removed 0 (at most 0),
          cells_moved 0 (at most 0), nets_rerouted 176 (at most 200)

The four other goals of that run (throughput, head latency, die area and
aspect ratio) had no figure, since ``--only`` left their checks out, so the
run ended SIGNOFF FAIL on them. The whole run below measures them.

.. image:: ../doc/images/hutchel_rtr_eco_reroutes.png
   :width: 600
   :alt: The wire that changed round the configuration block in release 1.2.1

In e2 the free start nets move over longer stretches than e1s's neighbours
did (median 11.7 um of wire removed), since the router takes each of them
round the held wires, but there are 54 of them. The goal was met, so the third
attempt was not run.

Sign-off of e2 (e2s)
~~~~~~~~~~~~~~~~~~~~

``make signoff-run-hutchel_rtr_eco SIGNOFF_FLAGS=--record`` on seven threads
took 33 minutes, with the same checks as e1s, and wrote the figures to
``runs/signoff.csv``. The pending row is removed.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv, rtl, slack (42 of 42), electrical (13 of 13), drc, lvs, ir, power, mutants, levels
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS hutchel_rtr-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

==============================  ==============  ==============
figure                          e1s             e2s
==============================  ==============  ==============
setup, slow corner, func        +54.141 ps      +53.433 ps
setup, typical, func            +281.999 ps     +283.590 ps
setup, fast corner, func        +339.265 ps     +340.760 ps
setup, slow corner, shift       +1,245.913 ps   +1,245.900 ps
hold, fast corner               +10.101 ps      +10.102 ps
hold, typical                   +17.261 ps      +17.261 ps
hold, slow corner               +26.508 ps      +29.223 ps
clock slew, worst               37.7 ps         40.8 ps
power on the workload           306.998 mW      307.005 mW
static drop                     1.905%          1.905%
wire                            403,063 um      402,984 um
timed endpoints                 27,168          27,168
==============================  ==============  ==============

The worst setup path is the same as in e1s
(``u_local.u_translate.below_q[27]`` to ``u_local.u_credit_return.owed[3]``),
0.7 ps slower. In the stage's own timing the new cells' paths keep at least
13.6 ps (14.8 ps in e1s), at the fast corner's hold of
``u_config.event_clear_q[0]``. The worst clock slew is now at a new flop's
clock pin (``u_config.event_q[1]``, 40.8 ps against the limit of 60 ps), since
the spread flops lengthen the ungated leaves that they join.

The project's scripts on e2 and p13, in the work tree of be30b8d: ``make
flat-timing`` passed (setup +37.1 ps, hold +8.9 ps, as on e1s), both
scan-shift checks passed (the chain that took the new flops holds 231), and
``make check-pin-order``, ``make eco-xcheck``, ``make eco-bench`` and ``make
targets`` passed. The loop registers' skew is 21.0 ps (20.2 ps on e1s)
against 30 ps, between ``u_port_west`` and ``u_crossbar.select_q[4]``.

The shift SDC in OpenSTA
------------------------

In r4, OpenSTA timed 1,526 fewer endpoints of the partition in ``shift`` than
the router, and 3,195 of the top, and read up to 192 ps more hold slack. We
traced each endpoint that one reader alone timed, with small sessions of both
readers on the delivered files.

=================================================  =========  =====
endpoints timed in the router alone, ``shift``      rtr_port  top
=================================================  =========  =====
D pins of registers behind clock gates              704       1,440
SI pins of registers behind clock gates             704       1,440
SI pins of ungated registers after a gated one      62        131
``scan_out`` driven by a gated register             1         8
copies' ``cfg_*`` pins, from gated ``u_config``     \-        128
full adders' ``CON``, which drives no net           55        48
all                                                 1,526     3,195
=================================================  =========  =====

Every register behind a gate is in the list. In ``shift`` the constraints hold
``test_mode`` at 1, and so every clock gate's ``SE`` pin (64 gates in the
partition, 130 at the top). The ASAP7 gate has an unconditional ``CLK`` to
``GCLK`` arc, which carries both edges, and two conditional arcs, which carry
the falling edge alone. While a condition holds, OpenSTA turns the
unconditional arc off, so no rising edge leaves the gate. The router keeps it.
Across all arcs this was the only difference between the readers: OpenSTA
disabled 64 arcs more in the partition, all of them ``CLK`` to ``GCLK``. The
192 ps came from the same cause. The router's worst hold path to
``u_logic.u_translate.below_q[57]`` starts at a gated register (65.4 ps), and
OpenSTA, which cannot launch from it, reported another (227.0 ps). The clock
definitions, ``scan_en`` at 1, the constants through the gates and the
partition's Liberty at the top were read alike.

The writing session now moves ``test_mode``'s constant from the port to its
loads other than the gates' ``SE`` pins (the four copies' ``test_mode`` at the
top, none in the partition) and turns off each gate's check from ``CLK`` to
``SE``, as the constant did (``flow/scripts/handoff_sdc.tcl``). The router
times each new file exactly as its constraints, and the ``func`` files are
unchanged. On 1.2.1's top the slow corner's reference register is itself
behind a gate, so that with the writer of 1.2 OpenSTA also left every port
delay referred to it untimed in ``shift`` (5,582 endpoints untimed).

The SDC check now fails on an endpoint that one reader times alone, unless
its class is listed in ``flow/checks/handoff.toml`` with its cause. One class
is listed, the full adders' ``CON``: the router lists an output pin that
drives no net as an endpoint with the slack of the paths through it, while
OpenSTA times those paths at their endpoints. The new bad input
``handoff.endpoints.test_mode_held_at_gates.rtr_port_shift_slow.sdc.sed``
puts the port's constant back and is caught in OpenSTA (1,471 endpoints timed
in the router alone in no listed class). On the tables that 1.2's writer gave,
the new check fails with 1,471 such endpoints in the partition and 3,147 at the
top.

Two faults of OpenSTA are shown on a few ASAP7 cells in
``tests/cases/opensta`` and run by ``make check-opensta-cases``, which fails
once a fault no longer shows:

* ``tool:`` a clock gate held open by ``SE`` passes no rising edge
  (``clock_gate_held``). The register behind it is untimed with the pin held,
  and has +934.87 ps of setup with it free, as in the router either way. The
  plain SDC works round it.
* ``tool:`` at an output whose delay is referred to a register's clock pin,
  OpenSTA takes that pin's clock late for setup and early for hold
  (``reference_pin_output``): required times 534.559 and 22.397 ps against
  522.397 and 34.559 ps with the capturing side's early and late arrival, as
  the router takes them. OpenSTA's slack at such ports is therefore higher by
  the pin's early to late spread less the router's reconvergence credit. This
  stays: written as plain numbers, the delays would lose the router's credit
  path by path, and the router would no longer time the file as its
  constraints.

After the fix (``make handoff`` on e2 and p13):

==============  =====  ======  ======  ==============  ==============  ==============  ==============
level           mode   corner  timed   setup, router   setup, OpenSTA  hold, router    hold, OpenSTA
==============  =====  ======  ======  ==============  ==============  ==============  ==============
``rtr_port``    shift  slow    7,632   +1,273.384      +1,295.977      +24.396         +24.416
``rtr_port``    shift  fast    7,632   +1,323.133      +1,335.137      +1.830          +1.812
``rtr_port``    shift  typ     7,632   +1,306.023      +1,321.419      +15.745         +15.740
``hutchel``     shift  slow    13,584  +1,246.391      +1,246.354      +29.950         +29.945
``hutchel``     shift  fast    13,584  +1,246.538      +1,246.529      +10.373         +10.358
``hutchel``     shift  typ     13,584  +1,245.672      +1,245.669      +17.465         +17.470
==============  =====  ======  ======  ==============  ==============  ==============  ==============

Timed is OpenSTA's count, which the router's equals but for the 55 and 48
listed ``CON`` pins. At the top both readers' worst slacks in ``shift`` agree
within 0.04 ps. In the partition hold agrees within 0.02 ps and setup does
not: OpenSTA reads 12.0 to 22.6 ps more, at the weight-bus feedthrough
outputs, whose delays are referred to a register's clock pin (the second
fault above). That difference is the same in ``func`` and stays listed.

At single endpoints OpenSTA still differs from the router by up to 36.2 ps in
the partition and 38.4 ps at the top at such ports, and by up to 24.6 ps of
setup and 22.7 ps of hold at registers and the copies' pins. The router
corrects a cell's delay when several of its inputs switch together, which
OpenSTA does not. These differences are listed as DIFFERS and do not fail the
check.

The partition's three ``shift`` files change with this, so the files check
compares its other ten files with release 1.1's digests and requires the
three to differ, by an entry with its reason in ``flow/checks/handoff.toml``.
On bad settings it failed three ways: an entry for every SDC of the partition
(the ``func`` files keep their digests), an entry without a reason, and no
entry (3 of 13 files differ).

Release run r5
--------------

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran in a
fresh clone of the release commit 8e19866 with an empty build folder, placed
beside the reference lock so that the lock check compared it in the same run.
Both levels of 1.1 were rebuilt from the RTL and the ECO stage ran on the
rebuilt top. The final DEF and netlist of the partition, of 1.1's top and of
the ECO'd top, and the patched synthesis, are byte for byte those of the work
tree that gave p13s, t14s and e2s. The sign-off took 63 minutes and the
hand-off 10.

.. code-block:: text

   SIGNOFF PASS rtr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hutchel_rtr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 227 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hutchel_rtr-eco: 31 passed; not applicable: antenna, rebuilt, faults

   signoff-layout-rtr_port      pass
   signoff-layout-hutchel_rtr   pass
   signoff-run-rtr_port         pass
   signoff-run-hutchel_rtr      pass
   signoff-run-hutchel_rtr_eco  pass
   flat-timing                  pass
   scan-shift-rtr_port          pass
   scan-shift-hutchel_rtr       pass
   bench                        pass
   eco-bench                    pass
   targets                      pass
   check-pin-order              pass
   xcheck                       pass
   eco-xcheck                   pass

All three reports carry the release flag, and the lock check passed for each
configuration. The record check held every level's figures within 2% of
``runs/signoff.csv``: setup +6.8, +54.1 and +53.4 ps, hold +0.5, +10.1 and
+10.1 ps, and 176 nets rerouted. The scripts gave e2s's figures again: flat
timing setup +37.1 ps and hold +8.9 ps, loop skew 21.0 ps, SLVT 12.1% of
95,592 cells, every chain shifts (231 flops on the chain that took the new
ones), both benches and both four-state checks pass.

``make handoff`` then passed:

.. code-block:: text

   LIBERTY CHECK PASS
   rtr_port     10 files as in handoff_rtr_port_1_1.sha256
   rtr_port     3 files written anew (rtr_port_shift_*.sdc): since release 1.2.1 ...
   rtr_port     GDS defines each of its 222 cells once
   hutchel_rtr  GDS defines each of its 288 cells once
   HANDOFF FILES PASS
   SDC CHECK PASS

Its SDC table is that of the work tree above, row for row. In the same clone
``make check-opensta-cases`` showed both faults, and ``make eco-reroutes``
gave the sort of e2 again (176 nets, 54 start nets moved). ``make
check-handoff-cases`` ran on the work tree's hand-off of e2, whose files r5
gave again with the same digests (GDS dates left out): 15 bad inputs, none
missed.

CI
~~

``.ci/run`` on a clean clone of 8e19866 with an empty ``HOME`` ran ``make ci``:
12 passed, 0 failed, in 1,077 s (the ECO configuration's step 84 s).

What was not checked
--------------------

* The third attempt at the rerouted nets was not made, since the second met
  the goal.
* The sort of rerouted nets compares DEF pieces and guides, not the router's
  own record of why it moved a net. A net counts under the first cause that
  its removed wire shows.
* No other timer than the router and OpenSTA read the new ``shift`` files.
* The endpoint differences of OpenSTA at registers were traced to the delay
  calculation at one endpoint (``stat_uncorrectable[5]`` of the partition),
  not at every endpoint.
