AXI reset: one sampler in the slave
===================================

The AXI slave gated its ``accept``, and with it every capture enable and held
flag, with the output of the AXI reset synchronizer, which falls with
``axi_rst_n`` between two edges. Two faults followed from that one use.

* A pulse that holds no ``axi_clk`` edge releases the synchronizer at edge 2,
  while the pipe clears the engine only at edges 4 and 5. ``accept`` was 1 again
  in cycle 2, so a W (or a read) was taken at edge 3 and lost at edge 4, the
  master never got its response, and a response that had been waiting showed
  ``BVALID`` or ``RVALID`` again in cycles 2 and 3.
* A fall a few ps before an edge reached ``aw_address_q``, ``wdata_q``,
  ``wstrb_q`` and the held flags through different depths of logic, so some
  bits could take a transfer and others not, and the request to the core
  could then carry a mixed address and data.

The fix is in the RTL and a new run of the top (t36). The partition is
unchanged, and was built again from the same netlist and scripts and signed off
again (p33s), since its sign-off runs the top-level bench.

Cause and fix
-------------

The slave now has one plain flop, ``open_q <= rst_early_n & (open_q | ~rst_n)``,
that samples the synchronizer output at every edge. It is 0 from the first
edge after the fall until an edge at which the engine's own reset acts, and
``accept``, the raising of a request in ``IDLE`` and the internal response
handshake use it. The synchronizer output gates only the five outputs. No other
register takes its D input or enable from the synchronizer, so at each edge one
bit decides, and the registers that capture a transfer hold the same values
whichever side of the edge the reset falls. A transaction whose handshakes
completed before the fall is still raised at the next edge and performed, with
no response; the specification and the interface say so (Resets, AXI reset
alone). In the core domain the synchronizer output feeds only the first flop of
its pipe, which is its one sampler there, so it needed no change.

Tests
-----

The top-level bench is the locked copy, whose run ``test=axi_reset`` now holds
the pulse that holds no clock edge, with the slave idle and with a write
address held, each followed by a read in the first cycle after it. A
zero-delay simulation cannot show a mixed capture, so the new test
``make axi-reset-edge`` (``sim/rtr_axi_reset_edge_tb.sv``, in the four-state
simulator) runs the slave alone behind its synchronizer and pipe, and lets
``axi_rst_n`` fall 10 ps before or 10 ps after the edge at which AW with W, W
with a held AW, or AR is offered, each with a 100 ps pulse and an 11.25 ns one.
It compares every engine register but ``open_q`` 100 ps after the edge between
the two falls, holds each request raised to exactly the offered transfer, and
checks that the five outputs stay 0 until the engine's reset and that the
readies return in cycle 6.

==============================  =============================  ===============
run                             slave before (ed8b60f)         slave after
==============================  =============================  ===============
``test=axi_reset`` (bench)      FAIL                           PASS
the other 11 bench runs         not run                        PASS
``make axi-reset-edge``         FAIL, 23 errors                PASS
==============================  =============================  ===============

Lines of the two failures on the slave before the fix::

    BENCH ERROR cycle 761: AXI ready while the logic behind it is in reset
    BENCH ERROR cycle 1558: AXI read of 008: no response
    BENCH ERROR aw_w, pulse 100 ps: aw_held_q differs 100 ps after E, 'h0 with the fall before E and 'h1 with the fall after it
    BENCH ERROR aw_w, fall after E, pulse 100 ps: s_axi_bvalid is 1 at edge 4 after the rise, after the fall of axi_rst_n

The new test's five bad inputs are caught (``make check-axi-reset-edge-cases``):
the synchronizer output back in ``accept``, a write or a read raised without
``open_q``, the outputs without the synchronizer output, and ``BVALID``
without ``open_q``. The three older bad inputs of the slave
(``tests/cases/eco_bench.link_event.*``) still apply to the new RTL and are
caught, and so are all 31 bad inputs of the benches (``make bench-cases`` at
3394eb8: 31 bad inputs, 0 not caught, in 48 minutes).

Layout
------

t36 is the top built from the new RTL on release 2.2's floorplan, spare plan,
constraints and flow, with p32's partition. Synthesis gives 19,196 cells
against 19,127 in t35. The stage table (``make stage-cells-hutchel_rtr``) adds
up to the final database, and the spare list is held at every stage.

==================================  ==================  ==================
figure (the flow's own reports)     t35                 t36
==================================  ==================  ==================
final setup, slow                   +14.9 ps            -35.8 ps (``scan_en``),
                                                        +9.7 ps elsewhere
final hold, fast                    +6.7 ps             +9.0 ps
congested tiles after repair        617                 221
buffers of the repair after         442                 250
global route
cells, cell area                    29,154, 4,083.6     28,985, 4,070.8
                                    um2                 um2
SLVT at the top, all levels         10.2%, 11.9%        11.2%, 12.2%
spare reach, worst cell             11.58 um            11.56 um
core_clk, axi_clk registers to a    11.18, 9.18 um      10.94, 8.32 um
spare flop
spares by the configuration         21 flops, 77 gates  21 flops, 82 gates
==================================  ==================  ==================

The flow's final report times the test controls at ``core_clk`` with their
case analysis off, so that shift paths get hold repair. Its four worst paths
in t36 run from ``scan_en`` to the copies' ``scan_en`` pins, -35.8 ps into the
west copy through eight buffers of the repair's tree. Neither mode times them:
``func`` holds ``scan_en`` at 0 and ``shift`` at 1, and sign-off and the
router from the constraints find no such path. In t35 the same paths had more
than 14.9 ps, so the tree came out slower in this placement. It is listed
below.

The repair after global route added 250 buffers (240 for setup, 10 for slew
and capacitance), within the 300 that we set ourselves, so the pending row of
t35's 442 is removed. The global route's estimate reads the top's endpoints
4.2 ps low at the median, 6.9 ps at the copies' pins and 11.1 ps over the
loop's 30 pairs (``make endpoint-slacks-hutchel_rtr``), all beyond 3 ps, so
that row stays with t36's figures.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit c8632af built p32's partition
again and t36, and signed them off as p33s and t36s. Every step passed:
SIGNOFF PASS for ``rtr_port`` (28 checks) and ``hutchel_rtr`` (29 checks),
flat timing, both scan shifts, the bench, the gate check, the targets, the pin
order and the four-state check. The partition's sign-off runs the top-level
bench, so it was run again; its figures are p32s's. Sign-off's ``bench`` and
``gatesim`` run ``test=axi_reset`` on the RTL and on both netlists.

===================================  ====================  ====================
item                                 release 2.2 (p32s,    now (p33s, t36s)
                                     t35s)
===================================  ====================  ====================
partition setup, hold                +31.5 ps, +3.8 ps     +31.5 ps, +3.8 ps
top setup, hold                      +48.8 ps, +6.0 ps     +44.2 ps, +8.7 ps
top setup (``shift``)                +1,229.5 ps           +1,241.4 ps
flat timing setup, hold              +29.9 ps, +6.7 ps     +25.2 ps, +9.0 ps
loop requests, grants (140, 295)     109.7 ps, 235.8 ps    111.0 ps, 235.9 ps
loop registers' skew (30 ps)         24.3 ps               16.0 ps
cell area (2,487 and 4,134 um2)      2,465.0, 4,083.6 um2  2,465.0, 4,070.8 um2
power (44.4 and 232 mW)              33.6, 173.5 mW        33.6, 173.4 mW
drop, partition and top              0.505%, 1.06%         0.505%, 1.06%
top clock, mean arrival (slow)       323.6 ps              304.2 ps
cells, partition and top             17,168 and 29,154     17,168 and 28,985
SLVT over all levels (25%)           11.9% of 97,826       12.2% of 97,657
coverage, top                        96.5%, 96.2%          96.5%, 96.2%
AXI chain (bit 55)                   103 flops             104 flops
===================================  ====================  ====================

``make handoff`` on t36 and p32 passed (LIBERTY CHECK PASS, HANDOFF FILES
PASS, SDC CHECK PASS). The router reads the top at +25.2 ps of setup and
+9.0 ps of hold from the constraints and from every delivered SDC, and the
partition at +25.6 and +4.3 ps, so the 10 ps margin holds at both levels.
Abstracts, pins and outlines equal release 1.2.1's, and the pin order holds
(``make check-pin-order``).

The metal-only ECO trial's patch was applied to t36 again (``make
eco-trial``): the partition's six nets are rerouted with no other net moved,
as in e3, and the top variant's DEF equals t36's (``make eco-top-unchanged``).
Sign-off of the variants was not run again. Sign-off 1.6d still refuses the
top variant's ``frozen`` with "frozen.start is the final layout itself", so
that pending row stays.

r10 is a clean clone of c59c9ba beside the reference lock, with ``build/``
empty. ``make signoff SIGNOFF_FLAGS=--release`` took 3,430 s and every step
passed: SIGNOFF PASS for ``rtr_port`` (29 checks) and ``hutchel_rtr`` (30
checks) with the lock and the record compared, and every script, the AXI reset
edge test among them. Both final DEFs are those of the work tree's p32 and t36
byte for byte. ``make handoff`` was not run again there.

CI from a clean clone with an empty environment and HOME: on c59c9ba 14
passed, 0 failed in 1,327 s, with the benches' bad inputs on 4 of the 15
cores beside it, and on f6f8959 on an idle machine 14 passed, 0 failed in
1,111 s (sign-off steps 202 and 363 s, the new step ``axi-reset-edge`` 2 s),
within the 20 minutes that CI aims at.

What failed or went unchecked
-----------------------------

* The flow's own final report of t36 misses by 35.8 ps on ``scan_en`` into
  the copies at ``core_clk``, a path that neither mode times (above). The
  flow's repair was not changed for it.
* The estimate's endpoint medians stay beyond 3 ps (pending list).
* The case of a fall inside the capture window is covered by a zero-delay
  comparison of the two sides of the edge, not by a simulation with delays or
  a check of the netlist.
* Sign-off's ``rtl`` check proves 4,053 of the top's 5,054 registers' next
  states against the RTL and rests 1,001 of 21,108 compare points on 64
  random runs of 20,000 cycles with no difference, as the earlier tops did
  (997 of 21,037 in release 1.2).
* r10 rebuilt and signed off this state under the release bars, but no
  release was made of it, and the ECO variants on t36 were not signed off.
