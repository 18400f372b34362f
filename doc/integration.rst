Hutchel-RTR integration notes
=============================

Hutchel-RTR is the tile's five-port mesh router, a hard block in ASAP7. It
takes ``core_clk`` at 800 MHz and ``axi_clk`` at 400 MHz, connects to the four
neighbouring routers and to the tile's local port, and carries the memory
block's 512-bit weight bus from its west edge to its east edge in exactly two
cycles. These notes give what the tile needs to place, connect, clock and feed
it. Port meanings, registers and the cycle-by-cycle behaviour are in the
Hutchel-RTR interface document, and every pin with its layer and centre is in
the Hutchel-RTR pin order, which ``make pin-order`` writes from the top's final
DEF and ``make check-pin-order`` holds to it.

Every figure below names the run that gave it. The runs are listed in the run
table (Runs):

======  ===========  ==================================================
run     level        what these notes take from it
======  ===========  ==================================================
t36     top          final layout and DEF, flat timing of both levels,
                     clock trees, scan shift, spares, hand-off views
t36s    top          whole sign-off of t36's layout (clocks, power, drop,
                     slack)
p32     partition    final layout under t36 (built again for p33s with
                     the same figures), spares, hand-off views
p33s    partition    whole sign-off of p32 with the top's feed
e3      both         trial of the metal-only ECO stage on p32 and t35
======  ===========  ==================================================

These notes describe the layout t36, the top laid out again with the mended
AXI slave on release 2.2's floorplan, pins and partition. It is signed off as
t36s, and the partition as p33s (run record "AXI reset: one sampler in the
slave"). The views come from ``make handoff`` on that layout. Release 2.2
itself (t35 and its release run r9) is described in the release notes and in
the run record "Release 2.2: spare cells for metal-only ECOs".

Every level keeps at least 10 ps of setup slack in every mode and corner, read
by sign-off and by the router from the constraints and from the delivered SDC
(see Boundary timing), so a tile that times our views reads no negative slack
inside them. The ports and the registers are those of release 2.0 and 1.2, and
so is the behaviour cycle for cycle except after an AXI reset (see Resets).
``LINK_EVENT`` is at ``0x014`` (interface document, section Registers), and
each VC buffer clocks its three register files through a read gate and a
write gate, 40 gates in the block (specification, section Register-file clock
gating).

The outlines, the pins and the pin order are those of release 1.2.1. The
hand-off's pins rule holds both abstracts to 1.2.1's pins and outlines, and
``make check-pin-order`` holds t36's DEF to the pin order, so every pin, layer,
outline and grid figure below, read from t23 of release 2.0, holds for t36 and
1.2.1 too.

The outline of t36 is 253.26 x 124.2 um. It holds the four copies of the
partition, 90.612 x 59.94 um each, two on either side of a 63.396 um spine,
with a 4.32 um channel between the two copies of a side and a 3.24 um strip of
port buffers between each copy and the west or east edge.

Pins
----

The Hutchel-RTR pin order lists every pin edge by edge, each edge read
clockwise (the north edge from its north-west corner, the east edge from its
north-east corner, the south edge from its south-east corner and the west edge
from its south-west corner). Its section Edges gives these counts, and t23's
DEF has the same:

=====  ===========  ==========================  ===============================
edge   signal pins  layers                      supply pins
=====  ===========  ==========================  ===============================
north  224          131 on M5, 93 on M7         144 on M7 and 1 on M8
east   1,092        853 on M4, 239 on M6        none
south  290          170 on M5, 120 on M7        136 on M7
west   1,092        853 on M4, 239 on M6        none
=====  ===========  ==========================  ===============================

The 70 M9 straps (35 VDD, 35 VSS) cross the outline from the south edge to the
north edge and are pins too. The supply pins on the edges are described under
Power.

The west and east edge pins lie straight across the 3.24 um strips from the
partition pins that they serve, on the same layers. Each ``rx`` group and
each half of the bus runs in index order from mid-height outward, and each
``tx`` group in the reverse order (see the specification, section Link bit
order). In each link the ``rx`` group is nearer mid-height than the ``tx``
group. The link groups keep that order pin for pin in t23, but where the M4
and M6 slots meet inside the bus a few bus pins change places (``wbus_in[6]``
sits between ``wbus_in[1]`` and ``wbus_in[2]``), so the tile's pin script must
read the order from the table and not from the rule.

===========  ==================================================================
edge         groups in the table's order (t23)
===========  ==================================================================
north        from x 95.05 um: ``scan_in``, ``scan_en``, ``test_mode``, the
             AXI4-Lite write-address, write-data and read-address channels
             with ``bready`` and ``rready``, ``core_clk``, ``axi_clk``,
             ``core_rst_n``, ``axi_rst_n``, the write-response and read-data
             channels, ``scan_out``, to x 157.84 um
east         ``east_tx_*``, ``east_rx_*``, ``wbus_out[255:0]``, the
             mid-height band of 16.4 um without pins, ``wbus_out[511:256]``,
             ``south_rx_*``, ``south_tx_*``
south        from x 157.84 um: the local port's outputs, then its inputs
             (``local_tx_credit`` and ``local_rx_*``), to x 95.05 um
west         ``west_tx_*``, ``west_rx_*``, ``wbus_in[511:256]``, the
             mid-height band, ``wbus_in[255:0]``, ``north_rx_*``,
             ``north_tx_*``
===========  ==================================================================

Signal pins are 0.084 um deep on M4 and M5 and 0.070 um on M6 and M7, at the
outline. The tile's wires meet them from outside on the same layer.

Clocks
------

``core_clk`` is 1.25 ns. ``axi_clk`` is ``core_clk`` divided by two in the
tile's clock unit, with its rising edges on every other ``core_clk`` rising
edge. Either phase of the division works. Both pins are on the north edge near
its middle, ``core_clk`` on M5 at x 130.668 um and ``axi_clk`` on M7 at
x 130.960 um (t23).

Our constraints declare ``axi_clk`` as generated from ``core_clk`` with no
offset, and time the paths between the two as synchronous. Any offset at our
pins counts against the 40 ps setup and 10 ps hold uncertainty of those paths,
so we ask for the rising edges to arrive within 10 ps of each other. A larger
offset must be given to us as a clock latency, so that the crossing paths can
be timed with it.

Inside the block each clock has its own tree:

* ``core_clk`` runs from its pin down the spine's centre line to the spine's
  sinks and to one clock pin on the inner edge of each copy. Each copy has its
  own tree behind that pin, 172.9 ps at the slow corner (p33s).
* ``axi_clk`` feeds only the AXI engine at the spine's north end. Clock
  buffers at its root bring its mean arrival near that of ``core_clk``,
  because the tree builder balances each clock alone. In t36s it arrives
  9.7 ps before ``core_clk`` at the slow corner and 9.8 ps before it at the
  fast corner.

=============================  ========  ========  ========  =====
figure                         slow      typical   fast      run
=============================  ========  ========  ========  =====
``core_clk``, mean arrival     304.2 ps  224.0 ps  179.1 ps  t36s
at the registers
``axi_clk``, mean arrival      294.5 ps  215.8 ps  169.4 ps  t36s
clock skew                     22.0 ps                       t36s
skew at port registers,        10.8 ps                       t36s
worst of every corner
clock slew                               33.9 ps             t36s
copies' registers against the  -1.1 to             +13.4 to  t36
spine's mean                   +3.9 ps             +18.3 ps
=============================  ========  ========  ========  =====

To the tile the block is one sink of each clock, with an insertion delay of
about 304 ps (``core_clk``) and 294 ps (``axi_clk``) at the slow corner. Every
port budget below counts from the mean arrival at our registers, so the tile's
own registers on our ports must be balanced to our clock pin plus that
latency. Neighbouring routers have the same latency and must be balanced to
each other at their pins. Skew left over counts against the 40 ps setup and
10 ps hold uncertainty that our constraints take on every path.

In shift mode both clocks come from the tester at 10 ns with their rising
edges aligned, and ``axi_clk`` is then declared as ``core_clk`` undivided.

Resets
------

* ``core_rst_n`` and ``axi_rst_n`` are active low and can be asserted at any
  time, without a clock, for at least the synchronizer flops' minimum pulse
  width. Each is synchronized inside the block, so they need no ordering and
  either can be applied alone.
* Both pins are on the north edge beside the clocks (M5, x 131.436 and
  131.628 um in t23). The wire from each pin to its synchronizer's clear is
  bounded to 1,250 ps, and its removal is not checked, since the synchronizer
  resolves a release at any time.
* Both resets must be asserted while the clocks start. After
  ``core_rst_n`` rises, edge 6 is the first normal update. The receivers keep
  their credit wires at 0 for eight cycles and then return 32 credits per VC
  at three per cycle, which takes 43 cycles.
* A core reset drops every packet inside the router and clears the
  configuration. The neighbours see the link-reset code and recover (below).
  Software must write ``COORD``, ``ROUTE`` and the repair tables again, and
  until then every head for another tile is discarded.
* An AXI transaction that meets a core reset ends with SLVERR. An AXI reset
  alone abandons the transaction in flight without a response and leaves
  traffic and configuration as they are. A transaction whose handshakes all
  completed before the fall is still performed, with no response, and nothing
  is accepted until the slave is out of reset.
* The weight bus is not reset and keeps its two-cycle timing through both
  resets.
* In shift mode the tester holds both resets high.

The cycle-by-cycle view is in the Hutchel-RTR interface document, section
Resets.

Boundary timing
---------------

Each port has the time below outside our pins, counted from the mean clock
arrival at our registers. The minimum input and output delay is 0 on every
port. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives
5 fF, so the tile must place its first or last buffer within that load of each
pin.

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 18 18

   * - interface
     - ports
     - clock
     - func
     - shift
   * - mesh links
     - ``north_*``, ``east_*``, ``south_*``, ``west_*``
     - core_clk
     - 680 ps
     - 5,000 ps
   * - local port
     - ``local_*``
     - core_clk
     - 500 ps
     - 5,000 ps
   * - weight bus
     - ``wbus_in``, ``wbus_out``
     - core_clk
     - 560 ps
     - 5,000 ps
   * - AXI4-Lite
     - ``s_axi_*``
     - axi_clk
     - 1,250 ps
     - 5,000 ps
   * - scan, chains 0 to 54
     - ``scan_in[54:0]``, ``scan_out[54:0]``
     - core_clk
     - 625 ps
     - 5,000 ps
   * - scan, chain 55
     - ``scan_in[55]``, ``scan_out[55]``
     - axi_clk
     - 1,250 ps
     - 5,000 ps
   * - test controls
     - ``scan_en``, ``test_mode``
     - core_clk
     - 625 ps, held at 0
     - 5,000 ps, held at 1
   * - resets
     - ``core_rst_n``, ``axi_rst_n``
     - none
     - 1,250 ps to the synchronizers
     - 1,250 ps to the synchronizers

Sign-off of t36's layout meets every budget in both modes (t36s). In ``func``
setup is +44.2 ps at the slow corner and hold +8.7 ps at the fast corner. In
``shift`` the worst setup is +1,241.4 ps and hold +8.7 ps. The router reads
the block at +25.2 ps of setup and +9.0 ps of hold from our constraints and
from the delivered SDC, and the partition at +25.6 and +4.3 ps (``make
handoff`` on t36 and p32). Flat timing of t36 with the partition of p32 holds
every partition pin to its budget as well, with setup +25.2 ps at the slow
corner and hold +9.0 ps at the fast one.

A path from one router to the next has 1,250 - 40 = 1,210 ps. Each router
keeps 1,210 - 680 = 530 ps inside for its half, so the tile's wire between the
link pins of two routers has 150 ps at the slow corner, repeaters included.
The local port leaves the tile's local units 500 ps. The weight bus leaves the
memory block 560 ps before ``wbus_in``, and the reader of ``wbus_out`` 560 ps
after it.

Neighbouring routers
--------------------

The four neighbours are further copies of this block. We take the tiles to be
stepped without mirroring, so that every router stands in the same
orientation. The north and south links are on the west and east edges
(see the specification, section Floorplan), so each link joins an edge of ours
to the opposite edge of its neighbour:

===========  ===============================  ==================================  =================================
our link     our pins (t23)                   the neighbour's pins (t23)          route
===========  ===============================  ==================================  =================================
north        west edge, y 89.29 to 124.04     ``south_*`` of the tile above, on   out of our west edge, north into
                                              its east edge, y 0.16 to 34.91      the next tile and one router
                                                                                  width (253.3 um) east
east         east edge, y 89.29 to 124.04     ``west_*`` of the tile to the       across the gap between the tiles
                                              east, on its west edge, y 0.16 to   and 89.1 um down
                                              34.91
south        east edge, y 0.16 to 34.91       ``north_*`` of the tile below       as north, turned round
west         west edge, y 0.16 to 34.91       ``east_*`` of the tile to the west  as east, turned round
===========  ===============================  ==================================  =================================

The pin order's section Link bit order compares each bundle with its partner.
Read counter-clockwise round our outline, our pins must meet their partners
in the reverse of the partners' counter-clockwise order round the neighbour
for the routes not to cross, whatever path the bundle takes. The partition's
transmit pins run in the reverse bit order of its receive pins (the
specification, section Link bit order), so with both routers in the same
orientation every bundle arrives in order:

==================================  =====  ====================  =================
bundle                              pins   crossing pairs (t23)  if the neighbour
                                                                 is mirrored
==================================  =====  ====================  =================
``north_tx_*`` to ``south_rx_*``    145    0                     10,440
``east_tx_*`` to ``west_rx_*``      145    0                     10,440
``south_tx_*`` to ``north_rx_*``    145    0                     10,440
``west_tx_*`` to ``east_rx_*``      145    0                     10,440
==================================  =====  ====================  =================

The two directions of a link do not cross each other either, so each link
runs as two flat bundles of 145 wires from our edge to the neighbour's, and
the tiles are stepped without mirroring. A mirrored neighbour would reverse
every bundle and cross the two bundles of each link as wholes.

The link partners keep these rules, and the tile's local injection and
ejection units, which connect to the ``local_`` port, must keep them too:

* Every flit carries the SEC-DED code over data, head and ``vc``, and an idle
  cycle carries ``valid`` 0, ``vc`` 0 and check ``9'h003`` with data and head
  0.
* A sender holds one credit per free buffer entry, 32 per VC when the receiver
  is empty, and output credit counts start at 0 after its own reset. It sends
  on a VC only with a credit.
* A receiver returns each freed entry as a one-cycle pulse on the VC's credit
  wire, and never raises all four wires together except as the link-reset
  code.
* A receiver that wants a resync drives the code (all four credit wires
  high) for one cycle, keeps its credit wires at 0 for the next eight cycles
  and then returns one credit per free entry.
* A sender that sees the code starting in cycle *c* sets its credit counts to
  0 and puts no flit on that link after cycle *c* + 5 until new credits
  arrive.
* If the code lasts two cycles or more, the sender also frees its output VCs
  on the link, drops the rest of any packet it was sending there, returns no
  credits on the reverse direction after cycle *c* + 6, and ignores every flit
  that arrives on that link from cycle *c* + 2 until its recount. When the
  code ends, it closes any packet cut on its input from that link with
  poisoned filler flits, keeps its credit wires at 0 for eight cycles and then
  returns one credit per free entry.
* While in reset, a unit drives the code on every credit output, for at least
  two cycles. With *r* the last cycle of its code, it keeps its credit wires
  at 0 from *r* + 1 to *r* + 8 and returns credits from *r* + 9 at the
  earliest. It ignores every flit that arrives up to cycle *r* + 5 and every
  credit pulse up to cycle *r* + 6, but acts on the code from cycle *r*. The
  router sends its last flit and credit three cycles after the code starts,
  so a unit that took inputs from cycle *r* on would see them after a code
  shorter than five cycles.

The local ejection unit receives every flit as it arrived, check bits
included, so it must decode each flit itself. Uncorrectable flits, fillers
among them, are delivered inside their packets.

Weight bus
----------

``wbus_out`` in cycle *t* + 2 equals ``wbus_in`` in cycle *t*, in every
cycle. The bus has no valid, no handshake and no reset, and ``wbus_out`` is
unknown for the first two cycles after the clock starts. The bench checks the
two cycles on every cycle of every run, across a core reset too.

Each half crosses the block in its own band, one above and one below the
mid-height band:

=====================  ================  ==================================  ================
bits                   in, west edge     through                             out, east edge
=====================  ================  ==================================  ================
``[255:0]``            y 70.28 to 88.72  ``u_port_north``, stage 1 at the    y 70.29 to 88.76
                                         spine's west side, stage 2 at its
                                         east side, ``u_port_east``
``[511:256]``          y 35.48 to 53.92  ``u_port_west``, stages 1 and 2,    y 35.44 to 53.91
                                         ``u_port_south``
=====================  ================  ==================================  ================

The heights are those of t30 of release 2.1, and the pins are unchanged.
Bit 0 and bit 256 are nearest mid-height on both edges, and every bit leaves within 0.5 um of the height at which it
enters (0.47 um at most, bits 83 and 231), so a bus that runs on eastward
keeps its order. The copies carry the bus as unregistered, buffered
feedthroughs, and the stages are the only registers on it. Each ``wbus_in``
pin drives a ``BUFx4_ASAP7_75t_R`` port buffer beside it. Each side has
560 ps outside our pins. Inside, flat timing of t36 with p32 reads 633.1 ps
before the west copies' ``ft_outer_in`` pins and 620.1 ps after the east
copies' ``ft_outer_out`` pins, against the 640 ps of the partition budgets,
so both strips keep within their 80 ps.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, each a pin with several
shapes (t23):

=====  =====================================================  =============================
layer  shapes                                                 use
=====  =====================================================  =============================
M9     35 VDD and 35 VSS straps, 1.6 um wide, every 7.2 um    the feed, from the south edge
       a net, centres from x 2.08 to 250.08 um, over the      to the north edge
       whole height
M7     68 VDD and 70 VSS shapes on the north edge and 68 of   ends of the M7 straps over the
       each on the south edge, 0.544 um wide, every 2.7 um a  copies, 0.032 um deep
       net over the copies
M7     6 VSS shapes on the north edge over the spine, every   ends of the spine's M7 straps,
       10.8 um from x 100.28 to 154.28 um, and none on the    0.032 um deep
       south edge
M8     one VSS shape along the north edge, x 1.08 to          edge of the M8 strap that runs
       252.18 um, 0.04 um deep                                along it
=====  =====================================================  =============================

Only the M9 straps are supply pins in the abstract (see the Hutchel-RTR
hand-off views, section Abstract of the top). Sign-off takes each supply as
ideal on every one of its 35 M9 pin shapes, and on nothing else, so the drop
figures assume that the tile holds every M9 strap at the rail along its whole
length (t36s). The partition's drop assumes the feed that the top gives it, at
363 points a rail where the top's M7 straps reach its M6 straps (p33s).

==========================  ===============  ===============  =====
figure                      value            limit            run
==========================  ===============  ===============  =====
power on the workload,      173.4 mW         232 mW           t36s
typical corner
of which each copy          33.6 mW          44.4 mW          p33s
static drop, top            1.06% (7.43 mV)  2%               t36s
static drop, partition      0.505%           1%               p33s
                            (3.54 mV)
==========================  ===============  ===============  =====

With its clocks gated, a register file draws about 1.03 to 1.05 mW of
Liberty power on the workload. Sign-off adds the specification's estimate of
1.2 mW to each of the 60 register files, for the power and the drop alike (see
the specification, section IR drop), so the drop is judged at about 2.25 mW a
macro. The power figures above hold these additions, 72 mW at the top and
14.4 mW in each copy. Without them the block draws 101.4 mW and each copy
19.2 mW (t36s, p33s). The macro's timing and power views are typical only, so
the power and the drop are estimates. The top's worst point is on ``VSS`` in
``u_port_west`` (x 49.6, y 28.6 um), and ``VDD`` reads 1.04% (7.26 mV) at a
cell of the spine (x 109.35, y 13.23 um). With the partition's own drop
(0.487% on ``VSS`` and 0.505% on ``VDD`` in p33s) the block keeps each rail
within the specification's 3%, at most 1.55% on ``VSS`` and 1.54% on
``VDD``. The tile's own drop up to our M9 straps comes on top. Both t36s and
p33s end in SIGNOFF PASS.

Layers and keep-outs
--------------------

Signals route on M1 to M7 and the grid uses M8 and M9. ``make targets``
finds signal wire up to M7 and supply up to M9 in t36's DEF, and sign-off
found no net above M7, no supply above M9 and signal wire on M2 to M7 only
(t36s).

* The whole outline (0, 0 to 253.26, 124.2 um in t23) is a keep-out for the
  tile's cells and wires on M1 to M9. No tile wire can cross the block, so
  the links, the bus and the local port reach it only at its edges.
* The M9 straps reach 0.009 um beyond the north and south edges (y -0.009 to
  124.209 um in t23). The tile must leave that free or join it to its own
  straps of the same net.
* On the north and south edges only the spine's width carries signal pins
  (x 95.05 to 157.84 um in t23). The rest of those edges holds the M7 supply
  pins, and on the north edge six VSS shapes on M7 stand among the signal
  pins and the M8 strap's edge runs along the whole edge. The tile's signal
  wires must keep clear of all of them.
* The mid-height band on the west and east edges has no pins (y 53.92 to
  70.28 um on the west edge and 53.91 to 70.29 um on the east edge in t23).

Scan and test
-------------

Every functional flop but the two synchronizer flops of each reset is in a
chain, and so is every spare flop, on a chain of its own clock. The chains are
stitched by the layout flow and shift through the routed netlist of t36
(``make scan-shift-hutchel_rtr``, SCAN SHIFT PASS):

==========  =================================  =========  ============  =========
chains      registers                          clock      flops each    ports
==========  =================================  =========  ============  =========
0 to 31     eight in each copy, partition      core_clk   377 or 378    bits 0-31
            *p* on bits 8\ *p* to 8\ *p* + 7
32 to 54    the top's core registers           core_clk   215 or 216    bits 32-54
55          the AXI engine                     axi_clk    104           bit 55
==========  =================================  =========  ============  =========

The chains hold 17,143 flops, 201 of them spares, at most 378 in one chain
against the specification's limit of 400. ``scan_in[55:0]`` sit at the west end of the
north edge's signal pins and ``scan_out[55:0]`` at its east end, with
``scan_en`` and ``test_mode`` beside ``scan_in``. In ``func`` both test
controls must be held at 0. In ``shift`` both are 1, ``test_mode`` opens every
clock gate, both clocks run at 10 ns with their rising edges aligned, and both
resets are held high. Only these two modes are constrained.

Spare cells and metal-only ECOs
-------------------------------

From release 2.2 both levels hold spare clusters in their base layers: 31 in
each copy of the partition (372 cells, 46.6 um2 in p32) and 74 in the top's
own area (849 cells, 105.5 um2 in t36), every standard cell within 12 um of a
cluster with the functions it may need (specification, section Spare cells).
Their names are ``spare_rRRR_cCCCC_FUNCTION_N``, and the hand-off's spare list
gives each one's cell, function and place. Spare flops sit on the scan chains
of their own clock, so they shift with the rest.

A fix after the base layers are made is a metal-only ECO on the released
routed database, written as a patch of one edit a line:

==========================================  ==================================
edit                                        meaning
==========================================  ==================================
``net NAME``                                a new net
``gate LABEL FUNCTION PIN=NET ...``         the nearest free spare of
                                            FUNCTION, its pins on these nets
``insert NEW_NET FUNCTION NET``             the nearest free one-input spare,
                                            driven by NET, takes NET's loads
                                            onto NEW_NET
``connect INST PIN NET``                    a pin moved to a net (INST may be
                                            a gate's label)
``cut INST PIN``                            a pin taken off its net
==========================================  ==================================

A spare is free while every data input is still on its cluster's tie net, and
the nearest is counted from the mean place of the pins it joins. ``make
eco-rtr_port ECO_VARIANT=NAME ECO_PATCH_rtr_port=PATCH`` applies the patch in
three sessions of the router: the edit, a route of only the changed nets in a
scratch design where every other net is held as special wiring, and the splice
of their wiring into the released database with a design-rule check, a
comparison of every held net with the release and extraction. No clock net
moves. The variant's database, DEF, netlist, parasitics, GDS and (for the
partition) timing views and abstract stand in ``build/LEVEL/results/NAME``.
``make eco-hutchel_rtr`` then carries a partition ECO to the top, whose own
layout stays as released and whose GDS takes the partition's of the variant,
and ``make eco-flat-timing`` times the pair.

Sign-off of a variant reads ``signoff/rtr_port_eco.toml`` and
``signoff/hutchel_rtr_eco.toml`` with ``-D variant=NAME``. Their ``[frozen]``
starts from the released DEF: the partition keeps ``base_layers``, ``pins``,
``pin_order`` and ``outline``, and the top ``netlist``, ``placement``,
``base_layers`` and ``clock_tree``. For a functional change the resynthesized
netlist becomes ``files.synth``. The sign-off command refuses a start that
equals the final layout, which a partition's ECO leaves at the top, so ``make
eco-top-unchanged`` compares the top's DEF with the released one in its place
(signoff/pending). The trial e3 and its bad patches are in the run record
"Release 2.2: spare cells for metal-only ECOs".

What the tile provides
----------------------

* ``core_clk`` and ``axi_clk`` at our north-edge pins, aligned within 10 ps,
  with its own registers on our ports balanced to our insertion delay (about
  304 ps for ``core_clk`` at the slow corner, t36s).
* ``core_rst_n`` and ``axi_rst_n``, asserted while the clocks start.
* Both supplies on every M9 strap, over its whole length.
* A channel beside the west and east edges for the link and bus wires, with
  the tiles stepped without mirroring (see Neighbouring routers). The wire
  between two routers' link pins must fit in 150 ps.
* A buffer next to every pin, within 5 fF of our outputs and as strong as a
  ``BUFx2_ASAP7_75t_R`` on our inputs.
* Local units that keep the link protocol and decode every flit, a memory block
  that drives ``wbus_in`` within 560 ps, and an AXI4-Lite master on
  ``axi_clk`` (the slave has no ``AWPROT`` or ``ARPROT``).
* ``scan_en`` and ``test_mode`` at 0 in functional mode, and the tester's
  connection to the 56 chains.

Hand-off views
--------------

``make handoff`` builds the views below into the build area from the routed
databases of both levels and checks them. The Hutchel-RTR hand-off views
document gives each file, where it comes from and what was checked on it. The
views of t36 and p32 pass all three checks (LIBERTY CHECK PASS, HANDOFF FILES
PASS, SDC CHECK PASS).

===================  ==========================================================
view                 content
===================  ==========================================================
GDS                  assembled block, the four partitions merged in
LEF                  abstract of ``hutchel_rtr`` with its signal pins, VDD and
                     VSS on the M9 straps, and blockages
Liberty              timing model of the block in ``func`` at the slow, fast
                     and typical corners
netlist              gate-level Verilog of the top and the partition
SPEF                 extracted parasitics of both levels, one file for every
                     corner
SDC                  plain constraints for each mode and corner (``func`` and
                     ``shift`` at slow, fast and typical), with the reference
                     register of every port delay as a pin. The tile reads the
                     file of its scene alone.
partition views      GDS, abstract, Liberty, netlist, parasitics and budgets
                     of ``rtr_port``
pin order            the pin order table, generated from the top's final
                     DEF and held to it at sign-off
spare lists          each level's spare cells (instance, cell, function,
                     place), checked against its netlist
===================  ==========================================================

In the ``shift`` files, ``test_mode``'s constant sits on its loads other than
the clock gates' ``SE`` pins, whose checks are off, because OpenSTA passes no
rising edge through an ASAP7 clock gate held open there. A timer that reads
``-reference_pin`` as OpenSTA 3.1.0 does finds more slack at the ports whose
delay is referred to a register's clock pin than our router does, up to 42 ps
in the views of t30 and p29 of release 2.1 (hand-off notes, section Checks).
On the views of t36 and p32 the hand-off's SDC check reads OpenSTA up to
34.2 ps above the router at one port of the top (``scan_out[24]``) and
31.0 ps above it in the partition (``ft_outer_out[110]``).

Timing through the register-file macros rests on a typical-only model, so
every view's figures through them are estimates until a full set of corners is
available for the macro.
