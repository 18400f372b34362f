Hutchel-RTR release notes
=========================

Since release 2.2
-----------------

Not released. The AXI slave's reset is mended, and the top is laid out again
with it (t36) on release 2.2's floorplan, pins, pin order, budgets, spare plan
and partition, so the next release takes t36's base layers rather than a
metal-only ECO on 2.2's. Signed off as p33s and t36s (run record "AXI reset:
one sampler in the slave"). A clean checkout of c59c9ba rebuilt the same DEFs
and passed ``make signoff SIGNOFF_FLAGS=--release`` (r10).

* The AXI synchronizer's output gates only the five ready and valid outputs.
  One flop of the engine samples it and holds off every capture, request to
  the core and response until the engine's own reset has acted, so a reset
  pulse that holds no ``axi_clk`` edge lets no transfer in and shows no old
  response, and a fall close to an edge cannot take part of a transfer
  (specification and interface, section Resets).
* A transaction whose handshakes completed before the fall is still passed
  to the core and performed, with no response.
* The top-level bench is the reference copy with the pulse that holds no
  clock edge in run ``test=axi_reset``, and ``make axi-reset-edge`` tests the
  slave alone with the reset falling just before and just after a capture
  edge.
* The partition is unchanged. At the top, sign-off gives +44.2 ps of setup
  and +8.7 ps of hold (+48.8 and +6.0 in 2.2), flat timing +25.2 and +9.0 ps,
  loop skew 16.0 ps, 4,070.8 um2 of cells and 173.4 mW. The block's
  ``core_clk`` insertion is 304.2 ps at the slow corner (323.6 ps in 2.2).

Release 2.2
-----------

Release 2.2 keeps spare cells in the base layers of both levels, so that a
functional fix found after the masks are made can be made in the metal layers
alone, and adds the scripted metal-only ECO stage that uses them. It has the
function, outlines, partition placements, pins, pin order, budgets, loop
split, modes, constraints and margins of release 2.1, and is a new build of
both levels. The next release will be a metal-only ECO on 2.2's base layers.

================  ==========================================================
item              value
================  ==========================================================
release commit    7325deb (design, constraints and flow; later commits
                  change documents and the pending list's figures)
release run       r9, ``make signoff SIGNOFF_FLAGS=--release`` and ``make
                  handoff`` from a clean checkout beside the reference lock
                  (runs/release_2_2.rst): SIGNOFF PASS for ``rtr_port`` and
                  ``hutchel_rtr``, every script and the hand-off pass
deciding runs     p32s (partition) and t35s (top), on the layouts p32 and t35
RTL               release 2.1's, unchanged
spare cells       31 clusters in each partition (372 cells, 46.6 um2), 74 at
                  the top (849 cells, 105.5 um2)
outline           unchanged: 253.26 x 124.2 um
================  ==========================================================

What changed from 2.1
~~~~~~~~~~~~~~~~~~~~~

* After the taps, the floorplan step lays clusters of spare gates and scan
  flops on a staggered lattice and wherever a row is still out of 12 um,
  FIXED, the combinational ones ``dont_touch``. At the top they stand inside
  the allocator band, the crossbar fences and the strips as members, the AXI
  slave and the configuration's read-data registers get boxes of their own
  under the AXI pins, and AXI-clock spare flops stand only in the AXI box
  (specification, section Spare cells).
* Every layout stage from the taps on compares its spare list with the taps
  stage's and fails on a difference. Spare flops are sinks of their clock and
  sit on the chains of their domain.
* ``make spare-report-LEVEL`` measures the spares, the stage table has a row
  for them, and the hand-off delivers each level's spare list.
* The metal-only ECO stage applies a patch on a released routed level, routes
  only the changed nets with every other net held, and writes a variant with
  its views, GDS and sign-off files. A partition's ECO is carried to the top
  (integration notes, section Spare cells and metal-only ECOs). It was tried
  through both levels (e3) and is not released.
* The top's clock balance gives a copy that is more than 5 ps early a buffer
  even if that leaves it up to 15 ps late, since its inputs pay for what it
  is early.
* The limits raise the cell-area goals by the spare area, to 2,487 um2 in the
  partition and 4,134 um2 at the top.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ====================  ====================
item                                2.1 (p29s, t30s)      2.2 (p32s, t35s)
==================================  ====================  ====================
partition setup, hold (sign-off)    +25.8 ps, +4.1 ps     +31.5 ps, +3.8 ps
partition setup, hold (router)      +21.8 ps, +3.6 ps     +25.6 ps, +4.3 ps
top setup, hold (sign-off)          +54.1 ps, +5.2 ps     +48.8 ps, +6.0 ps
top setup, hold (router)            +35.8 ps, +5.7 ps     +29.9 ps, +6.7 ps
top setup (``shift``)               +1,245.6 ps           +1,229.5 ps
flat timing setup, hold             +35.8 ps, +5.7 ps     +29.9 ps, +6.7 ps
loop requests, grants (140, 295)    107.7 ps, 248.1 ps    109.7 ps, 235.8 ps
loop registers' skew (30 ps)        24.6 ps               24.3 ps
cell area, partition and top        2,397.3, 3,996.0 um2  2,465.0, 4,083.6 um2
spare area, partition and top       none                  46.6, 105.5 um2
power, partition and top            33.5, 173.0 mW        33.6, 173.5 mW
drop, partition and top             0.526%, 1.06%         0.505%, 1.06%
cells, partition and top            16,495 and 28,339     17,168 and 29,154
SLVT over all levels                12.5%                 11.9%
==================================  ====================  ====================

Not changed, and what to know
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Ports, registers and their behaviour cycle for cycle, the interface
  document, the budgets and port delays, the power grid and the constraints.
* Sign-off's ``frozen`` cannot judge the top of a partition's ECO, whose DEF
  stays the released one; ``make eco-top-unchanged`` compares the DEFs
  instead (pending list, ``tool:``).
* The top's repair after global route added 442 buffers in t35, and its
  endpoint slacks over the loop read 15.3 ps low in the global route's
  estimate; both stand in the pending list.

Release 2.1
-----------

Release 2.1 keeps at least 10 ps of setup slack at both levels, in sign-off and
in the router, from the constraints and from every delivered SDC, and the flow
estimates wires with values fitted to this design's extraction. It has the
function of release 2.0 and is a new build of both levels on the outlines,
partition placements, pins and pin order of release 2.0.

================  ==========================================================
item              value
================  ==========================================================
release commit    bde6ae3 (design, constraints and flow; later commits
                  change documents, the floorplan check's scan tracing and
                  add the port logic's proof against 2.0's RTL, which CI
                  runs)
release run       r7, ``make signoff SIGNOFF_FLAGS=--release`` and ``make
                  handoff`` from a clean checkout beside the reference lock
                  (runs/release_2_1.rst): SIGNOFF PASS for ``rtr_port`` and
                  ``hutchel_rtr``, every script and the hand-off pass
deciding runs     p29s (partition) and t30s (top), on the layouts p29 and t30
RTL               release 2.0's function, with the allocator's request fields,
                  the route queue's front ports and the output port's
                  ``out_free``, ``out_credit`` and ``down`` held inverted in
                  their registers
outline           unchanged: 253.26 x 124.2 um
================  ==========================================================

What changed from 2.0
~~~~~~~~~~~~~~~~~~~~~

* The registers that drive the allocator's pins hold their values inverted,
  so the scan flop's inverted output drives the pin's buffer with no inverter
  on the way. Ports and registers behave as in 2.0 cycle for cycle. The
  partition's netlist is proved equal to 2.0's RTL, and so is the port logic
  alone, which holds every change and serves the top's local port too (run
  u1). The top's netlist as a whole is not proved against 2.0's RTL in one
  check (runs/release_2_1.rst, section "After the release").
* The flow places those registers beside their pins before global placement,
  builds the partition's clock tree of SLVT buffers, repairs every stage to 12
  ps of setup, the routed hold repair included, and gives back a port buffer
  that setup repair took out. Synthesis and layout leave out the full adder
  FAx1, whose sum is timed from its own carry output, an arc that the timing
  views drop.
* The wire values of both estimates are fitted to release 2.0's extraction
  and committed with their generator (``make wire-fit-LEVEL``), and the flow
  compares estimates and endpoint slacks with the routed wire (``make
  wire-correlation-LEVEL``, ``make endpoint-slacks-LEVEL``).
* The top's budget view credits the top's setup margin at the copies' pins,
  the copies' clock pins are balanced with the nearest of three buffers, the
  clock tree has no double-spacing rule, and the repair after global route
  mends only hold misses beyond 20 ps.
* The limits add goals on setup slack (at least 10 ps) and cell area (2,439
  and 4,034 um2). The hand-off's SDC check holds the router to +10 ps of
  setup and 0 ps of hold.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ====================  ====================
item                                2.0 (p21s, t23s)      2.1 (p29s, t30s)
==================================  ====================  ====================
partition setup, hold (sign-off)    +2.3 ps, +8.8 ps      +25.8 ps, +4.1 ps
partition setup, hold (router)      -3.4 ps, +9.5 ps      +21.8 ps, +3.6 ps
top setup, hold (sign-off)          +54.6 ps, +9.3 ps     +54.1 ps, +5.2 ps
top setup, hold (router)            +30.8 ps, +10.0 ps    +35.8 ps, +5.7 ps
top setup (``shift``)               +1,244.7 ps           +1,245.6 ps
flat timing setup, hold             +30.8 ps, +10.0 ps    +35.8 ps, +5.7 ps
loop requests, grants (140, 295)    136.9 ps, 277.2 ps    107.7 ps, 248.1 ps
loop registers' skew (30 ps)        13.7 ps               24.6 ps
cell area, partition and top        2,414.8, 3,994.1 um2  2,397.3, 3,996.0 um2
power, partition and top            33.5, 173.0 mW        33.5, 173.0 mW
drop, partition and top             0.453%, 1.06%         0.526%, 1.06%
cells, partition and top            16,710 and 27,715     16,495 and 28,339
SLVT over all levels                10.8%                 12.5%
==================================  ====================  ====================

The router's figures are the hand-off's reading from the constraints and from
the delivered SDC, the worst over every mode and corner.

Not changed, and what to know
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Ports, registers and their behaviour cycle for cycle, the interface
  document, the budgets and port delays (with -30 ps on the partition's link
  inputs), the floorplan, the power grid, the scan architecture and the
  constraints.
* Hold is thinner than in 2.0 (+4.1 ps in the partition's sign-off), with the
  partition's hold margin at 8 ps so that the read enables keep their setup.
* The top's endpoint slacks from the global route's estimate stay outside 3 ps
  at the copies' pins and over the loop, and its repair after global route
  added 469 buffers in t30; both stand in the pending list.

Release 2.0
-----------

Release 2.0 stops the register files' clocks in the cycles in which they
neither read nor write. It has the function of release 1.2 and is a new build
of both levels from the RTL on the outlines, partition placements, pins and
pin order of release 1.2.1.

================  ==========================================================
item              value
================  ==========================================================
release commit    6da480f (design, constraints and flow; later commits
                  change documents only)
release run       r6, ``make signoff SIGNOFF_FLAGS=--release`` and ``make
                  handoff`` from a clean checkout beside the reference lock
                  (runs/release_2_0.rst): SIGNOFF PASS for ``rtr_port`` and
                  ``hutchel_rtr``, every script and the hand-off pass
deciding runs     p21s (partition) and t23s (top), on the layouts p21 and t23
RTL               release 1.2's function with ``LINK_EVENT`` in
                  ``rtl/rtr_config.sv``, and 40 register-file clock gates
outline           unchanged: 253.26 x 124.2 um
================  ==========================================================

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

* ``LINK_EVENT`` is in the RTL, the reference model and the bench, as the
  ECO's patches had it. The bench is release 1.2's, with its twelve runs. The
  ECO stage and its sign-off configuration are gone from the build, and
  release 1.2 builds from its release commit (README, section Running).
* Each VC buffer clocks its three register files through a read gate, enabled
  by a copy of the VC's request register, and a write gate, enabled by the
  VC's ``arrive``. The macros' enables, ports and registers are those of 1.2
  cycle for cycle (specification, section Register-file clock gating). A
  gate check binds a checker into every input VC and holds each gated clock
  to the rules over the bench's runs (``make gate-check``).
* The clock-tree step places each gate at its macros' clock pins with its
  enable register beside it, and reports each gate's pins against the
  registers that write and read its macros.
* The top keeps the spine of RTL freeze rather than working it out from the
  netlist, and its repair holds the local port's loop paths to the loop's
  split.
* The limits add 1.2 mW to each register file for the drop and set power
  goals (top at most 232 mW, partition at most 44.4 mW).
* The hand-off lists every view as written anew and holds both abstracts'
  pins and outlines to release 1.2.1's.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ====================  ====================
item                                1.2.1 (p13s, e2s)     2.0 (p21s, t23s)
==================================  ====================  ====================
top power on the workload (232)     307.0 mW              173.0 mW, of which
                                                          72 mW added
partition power (44.4)              60.2 mW               33.5 mW, of which
                                                          14.4 mW added
register file, Liberty power        about 4.4 mW          1.03 to 1.05 mW
partition setup, hold               +6.8 ps, +0.5 ps      +2.3 ps, +8.8 ps
top setup, hold (``func``)          +53.4 ps, +10.1 ps    +54.6 ps, +9.3 ps
top setup (``shift``)               +1,245.9 ps           +1,244.7 ps
flat timing setup, hold             +37.1 ps, +8.9 ps     +30.8 ps, +10.0 ps
loop requests, grants (140, 295)    117.4 ps, 263.3 ps    136.9 ps, 277.2 ps
loop registers' skew (30 ps)        21.0 ps               13.7 ps
drop, partition and top             0.858%, 1.905%        0.453%, 1.06%
cells, partition and top            16,776 and 28,488     16,710 and 27,715
hold buffers at the top             1,746 (t14)           1,438
SLVT over all levels                12.1%                 10.8%
==================================  ====================  ====================

The partition of 1.2.1 is that of 1.1 (p13s), and its drop of 1.2.1 is judged
at the Liberty power with nothing added. The power figures of 2.0 hold the
1.2 mW that the limits add to each register file, so the design's own power
is 19.1 mW in a partition and 101.0 mW at the top.

Not changed, and what to know
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Ports, registers and their behaviour cycle for cycle, the interface
  document, the budgets, the floorplan, the power grid, the scan architecture
  (the macros are not on chains) and the constraints.
* The read gate opens on requests, so under contention a waiting VC clocks
  its register files without reading them.
* The top's repair after global route still adds about a thousand buffers
  against the estimate, which run x1 traced to the estimate's wire
  capacitance.

Release 1.2.1
-------------

Release 1.2.1 brings the ECO of release 1.2 within its goal on rerouted nets,
so that the ECO'd top is signed off under the release bars, and makes the
plain SDC of ``shift`` read alike in the router and in OpenSTA. The function,
the patch in ``eco/``, the partition's layout and the top of 1.1 are those of
1.2.

================  ==========================================================
item              value
================  ==========================================================
release commit    8e19866 (design, constraints and flow; later commits
                  change documents only)
release run       r5, ``make signoff SIGNOFF_FLAGS=--release`` and ``make
                  handoff`` from a clean checkout beside the reference lock
                  (runs/release_1_2_1.rst): SIGNOFF PASS for ``rtr_port``,
                  1.1's top and the ECO'd top, every script and the hand-off
                  pass
deciding runs     p13s (partition), t14s (top of 1.1, the ECO's start) and
                  e2s (the ECO'd top)
RTL               1.1's, frozen at 58054c1, with the patches in ``eco/``
outline           unchanged: 253.26 x 124.2 um, 52.0% over all levels
================  ==========================================================

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

* The ECO stage places each new cell on the free sites of a 24 um window
  round the configuration block that the fewest start nets cross on M1 and
  M2, weighed against its distance from its pins, and holds every other start
  net while it routes. It reroutes 176 nets (77 new, 45 with changed
  connections, 54 start nets moved) where 1.2 rerouted 473, against the goal
  of 200. The new cells, registers and connections are those of 1.2.
* In the plain SDC of ``shift``, ``test_mode`` is held at its loads other than
  the clock gates' ``SE`` pins, whose checks are turned off, so that OpenSTA
  times the registers behind the gates. The partition's three ``shift`` files
  change with this. Its other ten files keep release 1.1's digests.
* The hand-off's SDC check fails on an endpoint that one reader times alone,
  unless its class is listed with its cause. Two faults of OpenSTA are shown
  on a few cells in ``tests/cases/opensta``.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ====================  ====================
item                                1.2 (e1s, r4)         1.2.1 (e2s, r5)
==================================  ====================  ====================
nets rerouted by the ECO (200)      473                   176
cells added, removed, moved         77, 0, 0              77, 0, 0
top setup, slow corner (``func``)   +54.1 ps              +53.4 ps
top setup, typical, fast corner     +282.0 ps, +339.3 ps  +283.6 ps, +340.8 ps
top hold, fast corner               +10.1 ps              +10.1 ps
flat timing setup, hold             +37.1 ps, +8.9 ps     +37.1 ps, +8.9 ps
loop registers' skew (30 ps)        20.2 ps               21.0 ps
top power on the workload           307.0 mW              307.0 mW
top drop                            1.90%                 1.90%
top wire                            403,063 um            402,984 um
ECO'd top under the release bars    SIGNOFF FAIL (goal)   SIGNOFF PASS (r5)
shift, OpenSTA's endpoints apart    1,526 and 3,195       55 and 48 (listed)
shift, OpenSTA's worst hold apart   up to 3.1 ps          up to 0.02 ps
==================================  ====================  ====================

Open items of 1.2.1
~~~~~~~~~~~~~~~~~~~

* ``tool:`` OpenSTA reads an output delay referred to a register's clock pin
  with that pin's late arrival for setup and early arrival for hold. Its
  slacks at such ports are up to 36.2 ps (partition) and 38.4 ps (top) above
  the router's, and the partition's worst setup slack 12.0 to 22.6 ps above
  (hand-off notes, section Checks).
* For the next release of the base: a minimum input delay for ``local_*``,
  ``scan_in`` and ``s_axi_*`` agreed with the tile's integration (run record
  "Release 1.2: link-event register as an ECO").
* Six mutants survive, as in 1.2. None is proved equivalent.
* One RC set serves every corner, so each level has one SPEF.

Release 1.2
-----------

Release 1.2 adds the register ``LINK_EVENT``, which keeps a record of every
link reset that firmware may miss between two polls of ``LINK``. It is made
as an ECO on the routed top of release 1.1: the partition ``rtr_port``, its
RTL, layout and views are unchanged, and make still rebuilds 1.1's databases
from the committed files.

================  ==========================================================
item              value
================  ==========================================================
release commit    6b4cda0 (design, constraints and flow; later commits change
                  documents only)
release run       r4, ``make signoff SIGNOFF_FLAGS=--release`` and ``make
                  handoff`` from a clean checkout (runs/release_1_2.rst):
                  SIGNOFF PASS for ``rtr_port`` and 1.1's top, SIGNOFF FAIL
                  for the ECO'd top on one open goal, every script and the
                  hand-off pass
deciding runs     p13s (partition, unchanged), t14s (top of 1.1, the ECO's
                  start) and e1s (the ECO'd top)
RTL               1.1's, frozen at 58054c1, with the patches in ``eco/``
outline           unchanged: 253.26 x 124.2 um, 52.0% over all levels
================  ==========================================================

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

* ``LINK_EVENT`` at ``0x014``, RW1C, bits ``[4:0]``: bit *p* is set when
  output port *p*'s down flag rises, and cleared by a write of 1. A rise in
  the cycle of the clear wins. Rises are recorded from cycle 9 after a core
  reset, so that neighbours released with the router set no bit. An AXI reset
  keeps the bits, a core reset clears them (interface document, sections
  Registers and Resets; specification, section Resets). In 1.1 the address was
  unmapped and gave SLVERR; it now gives OKAY.
* The ECO on the routed top adds 77 cells (19 flops, 58 gates), removes and
  moves none, and leaves every start cell in place. The new flops join the
  top's chain ahead of ``u_config.error_q`` (run record "Release 1.2:
  link-event register as an ECO").
* Bench: run ``test=link_event`` and the four-state check of ``LINK_EVENT``,
  on a patched copy of the sources; 20 bad inputs of the new checks are
  caught.
* Hand-off: every delivered SDC is read a second time in OpenSTA, whose worst
  slacks must be met and within 0.5 ps of the router's; the files check finds
  a cell defined twice anywhere in a delivered GDS, and compares the
  partition's thirteen files with release 1.1's digests.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ====================  ====================
item                                1.1 (t14s, r3)        1.2 (e1s, r4)
==================================  ====================  ====================
top setup, slow corner (``func``)   +54.1 ps              +54.1 ps
top setup, typical, fast corner     +283.2 ps, +340.5 ps  +282.0 ps, +339.3 ps
top hold, fast corner               +10.1 ps              +10.1 ps
flat timing setup, hold             +33.2 ps, +8.9 ps     +37.1 ps, +8.9 ps
loop registers' skew (30 ps)        20.2 ps               20.2 ps
top power on the workload           307.0 mW              307.0 mW
top drop                            1.90%                 1.90%
cells at the top, placed            28,411                28,488 (77 added, 0
                                                          removed, 0 moved)
registers at the top                4,974                 4,993
top wire                            401,476 um            403,063 um
nets rerouted by the ECO            \-                    473 (estimate 200)
SLVT share, all levels              12.1%                 12.1%
coverage, top, lines and branches   96.4%, 96.1%          96.4%, 96.2%
mutants, top                        28 of 30, 18 of 20    28 of 30, 18 of 20
partition                           p13s: +6.8 ps,        unchanged: the same
                                    +0.5 ps, 60.2 mW      thirteen files
==================================  ====================  ====================

Every figure through the register files rests on their typical-only timing
view, and power and drop take them at their Liberty power, so those figures
are estimates, as in 1.1.

Open items of 1.2
~~~~~~~~~~~~~~~~~

* ``signoff/pending`` holds one row: the ECO rerouted 473 nets (77 new, 45
  with changed connections, 351 neighbours moved by the router) against the
  estimate of 200 made before its first run, which left out the neighbours.
  The ECO'd top therefore passes every check of its sign-off but this goal,
  and is not signed off under the release bars.
* OpenSTA's reading of the delivered SDC meets the router's worst slacks
  within 0.04 ps below and 23.1 ps above, but single endpoints differ by up
  to 36.2 ps in ``func`` and 192.4 ps in ``shift``; the ``shift`` differences
  were not traced (hand-off notes, section SDC check).
* For the next release of the base: a minimum input delay for ``local_*``,
  ``scan_in`` and ``s_axi_*`` agreed with the tile's integration, which would
  remove most of the top's hold buffers on those inputs (run record
  "Release 1.2: link-event register as an ECO", section Buffers of the top in
  release 1.1).
* Six mutants survive, as in 1.1 (the ECO'd top draws the same four at the
  top). None is proved equivalent.
* One RC set serves every corner, so each level has one SPEF.

Release 1.1
-----------

Release 1.1 changes the link pins so that the tiles can be stepped without
mirroring, and corrects the hand-off. The RTL is unchanged from release 1.0.
Both levels were routed again and signed off, and the release run repeated
the sign-off under the release bars from a clean checkout.

================  ==========================================================
item              value
================  ==========================================================
release commit    1e1eb6d (design, constraints and flow; later commits change
                  documents only)
release run       r3, ``make signoff SIGNOFF_FLAGS=--release`` and ``make
                  handoff`` from a clean checkout (runs/release_1_1.rst)
deciding runs     p13s and t14s at eac8f22, the same layouts and figures
RTL               frozen at 58054c1, last changed at 9c79130
outline           unchanged: 253.26 x 124.2 um, 52.0% over all levels
================  ==========================================================

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

* Link pin order. The partition's transmit pins run in the reverse bit order
  of its receive pins, and the top's link ports follow the partition's pins in
  order. Every bundle now meets an identical neighbour with no crossing pair,
  so the tile needs neither mirrored tiles nor a reversal in its channel
  (specification, section Link bit order; run record "Link bit order for
  identical tiles").
* Plain SDC. The hand-off holds SDC for each level, mode and corner, written by
  the router from the constraints on the routed database, with every clock,
  reference pin and delay as a number. The hand-off check times each file alone
  and holds every endpoint within 0.5 ps of the level's own constraints.
* GDS. The top's GDS defines each cell once. Release 1.0's merge held the
  shapes of 222 cells twice. The hand-off files check now fails on a repeated
  shape.
* Bench. Run ``test=errors`` ends with a stream of single-bit errors that
  takes every link's corrected counter past 16,384, which catches the
  partition's mutant of bit 14. Six surviving mutants are listed, with why no
  test reaches them, in the specification's section Verification.
* ``make signoff`` passes ``SIGNOFF_FLAGS`` to the sign-off command, such as
  ``--release``.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ====================  ====================
item                                1.0 (p12, t13s, r2)   1.1 (p13s, t14s, r3)
==================================  ====================  ====================
crossing pairs a link, identical    10,411 to 10,420 of   0
neighbour                           10,440
partition setup, hold               +14.2 ps, +3.9 ps     +6.8 ps, +0.5 ps
top setup, hold (``func``)          +56.0 ps, +8.2 ps     +54.1 ps, +10.1 ps
flat timing setup, hold             +41.1 ps, +8.6 ps     +33.2 ps, +8.9 ps
loop registers' skew (30 ps)        9.7 ps                20.2 ps
drop, partition and top             0.899%, 1.90%         0.858%, 1.90%
power, copy and top                 60.2 mW, 306.2 mW     60.2 mW, 307.0 mW
cells routed, all levels            93,513                95,515
SLVT share                          11.6%                 12.1%
wire, partition and top             166,413 um, 390,980   164,196 um, 401,476
                                    um                    um
mutants, partition                  30 of 30, 17 of 20    30 of 30, 18 of 20
mutants, top                        28 of 30, 18 of 20    28 of 30, 18 of 20
cells repeated in the top's GDS     222                   0
==================================  ====================  ====================

Every figure through the register files rests on their typical-only timing
view, and power and drop take them at their Liberty power, so those figures
are estimates. The partition's hold slack of +0.5 ps is on a grant to a
register file's read enable, timed against the budget's earliest grant. Flat
timing, with the top's real grant delays, finds no hold path under +8.9 ps.

Open items of 1.1
~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. These are open outside the sign-off:

* Six mutants survive (``rtr_port`` 95 and 101, ``hutchel_rtr`` 1, 3, 94 and
  109). None is proved equivalent, so they stay counted as misses.
* One RC set serves every corner, so each level has one SPEF.

Release 1.0
-----------

Release 1.0 is the first hand-off of Hutchel-RTR to chip integration: both
levels at full size on the outline of RTL freeze, routed to GDS, with their
views for the tile. It is built by ``make signoff`` and ``make handoff`` from
a clean checkout of the release commit.

================  ==========================================================
item              value
================  ==========================================================
release commit    49ea90d (design, constraints and flow; later commits change
                  documents only)
release run       r2, ``make signoff`` and ``make handoff`` from a clean
                  checkout (runs/release_1_0.rst)
RTL               frozen at 58054c1, last changed at 9c79130
outline           253.26 x 124.2 um (2.04:1, 31,455 um2), 52.0% over all
                  levels; partition 90.612 x 59.94 um, four copies
================  ==========================================================

Sign-off
~~~~~~~~

Both levels pass the sign-off command, and the project's own scripts pass.

==========================  ==============================================
item                        result (r2)
==========================  ==============================================
``rtr_port``                SIGNOFF PASS, 28 checks; setup +14.2 ps, hold
                            +3.9 ps, drop 0.899% at the top's feed points
``hutchel_rtr``             SIGNOFF PASS, 30 checks; setup +56.0 ps, hold
                            +8.2 ps, drop 1.90%, die 31,455 um2 at 2.04:1
flat timing                 every path met (setup +41.1 ps, hold +8.6 ps),
                            every partition pin class within its budget,
                            all 30 loop pairs within 140/700/295 ps
targets                     52.0% over all levels, SLVT 11.6%, channel
                            4.32 um, head latency 5 cycles, throughput
                            100%, loop skew 9.7 ps against 30 ps
scan shift                  8 chains in the partition and 56 at the top
pin order, four-state       pass
hand-off                    LIBERTY CHECK PASS, HANDOFF FILES PASS
==========================  ==============================================

Every figure through the register files rests on their typical-only timing
view, and power and drop take them at their Liberty power, so those figures
are estimates. A first run (r1) of the commit before found the same figures
but failed ``make targets``, which had no bench logs in a clean checkout;
``make signoff`` now runs the bench first.

Views
~~~~~

``make handoff`` writes these into ``build/handoff`` from the routed
databases of the release run. The Hutchel-RTR hand-off views document lists
each file, its source, corner and mode, and what was checked on it.

===============  =====================================================
level            views
===============  =====================================================
``hutchel_rtr``  assembled GDS with the four copies merged in, LEF
                 abstract with signal pins and M9 supply pins, Liberty
                 at the slow, fast and typical corners, hierarchical
                 netlist with the partition's, SPEF, SDC for ``func``
                 and ``shift``
``rtr_port``     GDS, LEF, Liberty at each corner, netlist, SPEF, and
                 the budget SDC of both modes
pin order        the top's pins by edge and the links' bit order
                 against a neighbouring tile, generated from the final
                 DEF and held to it by ``make check-pin-order``
===============  =====================================================

Open items
~~~~~~~~~~

``signoff/pending`` is empty. These are open outside the sign-off:

* The links' bit order runs from mid-height outward on both edges, so a
  neighbouring tile of the same orientation meets each link bundle nearly
  reversed (10,411 to 10,420 of 10,440 pairs of routes cross). A mirrored
  neighbour meets it in order but for 20 to 29 pairs at the groups' ends. The
  tile must mirror alternate tiles or reverse the bundles (Hutchel-RTR pin
  order).
* The top's GDS holds the shapes of 222 library cells twice, once from each
  level's GDS. The layout is unchanged, and DRC and LVS pass.
* One RC set serves every corner, so each level has one SPEF.
