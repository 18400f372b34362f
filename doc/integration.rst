Hutchel-RTR integration notes
=============================

Hutchel-RTR is the tile's five-port mesh router, a hard block in ASAP7, about
267.95 x 132.84 um, fixed at RTL freeze (see the specification, section Floorplan). It takes ``core_clk`` at 800 MHz and
``axi_clk`` at 400 MHz, connects to the four neighbouring routers and to the
tile's local port, and carries the memory block's 512-bit weight bus from its
west edge to its east edge in exactly two cycles. These notes give what the
tile needs to place and connect it. Port meanings, registers and the
cycle-by-cycle behaviour are in the Hutchel-RTR interface document.

Pins
----

Pins are placed as below. The west and east edge pins lie straight across
from the partition pins they serve, on M4 and M6, and each group runs in index
order from mid-height outward, so the upper and lower groups of an edge mirror
each other. Exact heights follow from the partition pins and are fixed with the outline
at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - groups, from the north corner to the south corner
   * - west
     - ``north_rx_*`` and ``north_tx_*``, ``wbus_in[255:0]``, the
       mid-height band (no pins), ``wbus_in[511:256]``, ``west_rx_*`` and
       ``west_tx_*``
   * - east
     - ``east_rx_*`` and ``east_tx_*``, ``wbus_out[255:0]``, the mid-height
       band (no pins), ``wbus_out[511:256]``, ``south_rx_*`` and
       ``south_tx_*``
   * - south
     - the local port's inputs on the west half and its outputs on the east
       half, over the spine on M5 and M7
   * - north
     - from west to east, scan inputs and test controls, AXI4-Lite inputs,
       ``core_clk``, ``axi_clk``, ``core_rst_n`` and ``axi_rst_n`` at the
       middle, AXI4-Lite outputs and scan outputs, over the spine on M5 and
       M7

Within a link group the ``rx`` pins come first from mid-height, then the
``tx`` pins. Within the bus groups bit 0 and bit 256 are nearest mid-height.
The strips between the edge pins and the partitions are 3.24 um wide and hold
only port buffers.

Clocks
------

* ``core_clk`` is 1.25 ns. ``axi_clk`` is ``core_clk`` divided by two in the
  tile's clock unit, with its rising edges on every other ``core_clk`` rising
  edge. Either phase of the division works.
* Our constraints declare ``axi_clk`` as generated from ``core_clk`` with no
  offset, and time the paths between the two as synchronous. Any offset at our
  pins counts against the 40 ps setup and 10 ps hold uncertainty of those
  paths, so we ask for the rising edges to arrive within 10 ps of each other.
  A larger offset must be given to us as a clock latency, so the crossing paths
  can be timed with it.
* In shift mode both clocks come from the tester at 10 ns.

Resets
------

* ``core_rst_n`` and ``axi_rst_n`` are active low and can be asserted at any
  time, without a clock, for at least the synchronizer flops' minimum pulse
  width. Each is synchronized inside the block, so they need no ordering and
  either can be applied alone.
* A core reset drops every packet inside the router and clears the
  configuration. The neighbours see the link-reset code and recover (below).
  Software must write ``COORD``, ``ROUTE`` and the repair tables again, and
  until then every head for another tile is discarded.
* An AXI transaction that meets a core reset ends with SLVERR. An AXI reset
  alone abandons the transaction in flight without a response and leaves
  traffic and configuration as they are.
* The weight bus is not reset and keeps its two-cycle timing through both
  resets.

Neighbours and the local port
-----------------------------

The four neighbours are Hutchel-RTR blocks, which keep these rules. The tile's
local injection and ejection units connect to the ``local_`` port and must keep
them too.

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
cycle. The bus has no valid and no handshake, and ``wbus_out`` is unknown for
the first two cycles after the clock starts. ``wbus_in`` must arrive within
560 ps of the ``core_clk`` edge at our pins, and ``wbus_out`` is given 560 ps
outside, as for the other port budgets below.

Boundary timing
---------------

=========================  ===========================  ================
ports                      clock                        input and output
=========================  ===========================  ================
mesh links                 ``core_clk``                 680 ps
local port                 ``core_clk``                 500 ps
weight bus                 ``core_clk``                 560 ps
AXI4-Lite                  ``axi_clk``                  1,250 ps
every port, shift mode     tester clock, 10 ns          5 ns
=========================  ===========================  ================

The constraints assume a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load on every
port. Signal routing inside the block uses M1 to M7, and M8 and M9 carry its
power grid. The block draws an estimated 140 mW, of which 72 mW is in its 60
SRAM macros, and keeps its own static IR drop within 3% per rail.

Hand-off views
--------------

``make handoff`` builds the views below into the build area from the routed
databases of both levels and checks them. The Hutchel-RTR hand-off views
document gives each file, where it comes from and what was checked on it.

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
SDC                  constraints by mode, ``func`` and ``shift``
partition views      GDS, abstract, Liberty, netlist, parasitics and budgets
                     of ``rtr_port``
pin order            the table above as a file for the tile's pin script
                     (planned)
===================  ==========================================================

Timing through the SRAM macros rests on a typical-only model, so every view's
figures are estimates until a full set of corners is available for the macro.
