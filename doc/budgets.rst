Timing budgets
==============

Hutchel-RTR runs on ``core_clk`` at 1,250 ps. The AXI4-Lite slave runs on
``axi_clk``, which the tile's clock unit divides by two from ``core_clk`` with
the rising edges aligned. The SDC declares ``axi_clk`` as a clock generated
from ``core_clk``, so paths between the two clocks are timed as synchronous.
In scan shift the tester drives both clock pins at 10 ns from one timing set,
and ``axi_clk`` is then declared as ``core_clk`` undivided.

The constraints are in ``constraints/LEVEL/MODE.sdc``, one file for each level
(``hutchel_rtr``, ``rtr_port``) and mode (``func``, ``shift``). All times are
in ps and all loads in fF.

Common settings
---------------

===============================  ==========================================
setting                          value
===============================  ==========================================
setup uncertainty                40 ps
hold uncertainty                 10 ps
derate, cells and nets           5% early and late
derate, ``fakeregfile_32x46``    10% early and late (typical view only)
port driver                      ``BUFx2_ASAP7_75t_R``
port load                        5 fF, and 20 fF on the partition's
                                 ``sa_*`` and ``xb_src_*`` outputs
minimum input and output delay   0 on every port, and -30 ps on the
                                 partition's link inputs
===============================  ==========================================

The partition's requests and buffer read data drive the spine's wires
straight from the pin, 19 fF at the farthest copy of the first routed top, so
those outputs are sized for 20 fF. A link input of the partition may arrive
30 ps before the mean edge. The partition then keeps its own hold margin on
the link inputs, and the top's 3.24 um strips need no hold buffers between a
port buffer and a copy's pin (the first routed top had an 87 ps buffer there,
which took the strip's whole share of the input budget).

A path inside one cycle has 1,210 ps once the setup uncertainty is taken off.
Port delays count from the mean clock arrival at the registers of the level
(``at_mean_arrival`` in the SDC). Before the clock tree is built that is the
ideal clock edge.

Both modes hold the test controls by case analysis: ``scan_en`` and
``test_mode`` are 0 in ``func`` and 1 in ``shift``. They still have input
delays, so that the flow can leave them free (the functional SDC without its
two case analysis lines) and repair hold on the shift paths too.

Top level
---------

The functional budgets are the specification's. Scan ports have half of the
period of the clock that their chain runs on (chain 55 is the ``axi_clk``
chain). In shift every port has half of the 10 ns cycle.

=================  ================  =========  ===========  ===========
interface          ports             clock      func (ps)    shift (ps)
=================  ================  =========  ===========  ===========
mesh links         ``north_*``,      core_clk   680          5,000
                   ``east_*``,
                   ``south_*``,
                   ``west_*``
local port         ``local_*``       core_clk   500          5,000
weight bus         ``wbus_*``        core_clk   560          5,000
AXI4-Lite          ``s_axi_*``       axi_clk    1,250        5,000
scan, chains 0-54  ``scan_in``,      core_clk   625          5,000
                   ``scan_out``
scan, chain 55     ``scan_in[55]``,  axi_clk    1,250        5,000
                   ``scan_out[55]``
test controls      ``scan_en``,      core_clk   625          5,000
                   ``test_mode``
=================  ================  =========  ===========  ===========

The raw resets ``core_rst_n`` and ``axi_rst_n`` change at any time and reach
only the asynchronous clears of their two-stage synchronizers. We bound each
with ``set_max_delay 1250 -ignore_clock_latency`` from the pin, one core
cycle, and remove its removal check with ``set_false_path -hold``. A release
at a random time cannot meet a removal check, and the synchronizer resolves
it.

Partition
---------

One SDC serves all four copies of ``rtr_port`` (R0, MX, MY and R180). Each
input delay is the time that the worst copy spends outside the partition
before the pin, and each output delay is the time that the worst copy needs
after the pin. The budget inside the partition is 1,210 ps less that delay.
The same figures stand as ``[[timing.port]]`` entries in
``signoff/rtr_port.toml``, so sign-off holds the SDC to them.

Every boundary path between two partitions keeps 75 ps that neither level
sees on its own. Each level times its ports against its own mean clock
arrival, and sign-off lets a register at a port sit 30 ps either side of that
mean. A request register can therefore be 30 ps late while the credit counter
that the grant reaches is 30 ps early. The 5% derate on about 150 ps of
unshared tree on each side adds about 15 ps. Flat timing across both levels
sees all three, so 30 + 30 + 15 = 75 ps are kept out of every split.

The partition's flow repairs its spine-side outputs (the ``sa_`` requests and
``xb_src_*``) and its ``xb_dst_*`` inputs to 12 ps inside their budgets, from
the clock tree on (``flow/rtr_port/repair_guard.sdc``). In flat timing the far
register of such a path hangs on the top's tree, so the derate on the copy's
own tree no longer cancels, and about 9 ps of it falls into the partition's
share. Sign-off and the partition's views keep the budgets as they are. The
grants have no guard band, because the register files' hold at the read
enables that they reach needs the setup room.

Allocation loop
~~~~~~~~~~~~~~~

The loop runs from a request register in one partition, through the
allocator at the spine's centre, to the read enable of a macro or the credit
counter of an output port in the same or another partition, in one cycle.

==================================================  ========
share                                               ps
==================================================  ========
source partition, request register to ``sa_*`` pin  140
spine, pin to pin through the allocator             700
destination partition, pin to read enable or
credit counter, setup included                      295
kept for skew and derate                            75
total                                               1,210
==================================================  ========

The down flags take the same route without the allocator. A flag leaves an
output port register (``sa_out_down``, 140 ps inside), crosses the spine as a
wire, and reaches every port through ``sa_down``, where it is registered on
entry. We give the partition 500 ps to that register, which leaves 495 ps for
the spine after the 75 ps are kept.

================================  =====  ======  ============  ===========
ports                             dir.   inside  delay, func   delay, shift
================================  =====  ======  ============  ===========
``sa_req``, ``sa_head``,          out    140     1,070         8,560
``sa_last``, ``sa_n_*``,
``sa_e_*``, ``sa_out_*``
``sa_grant``, ``sa_grant_esc``,   in     295     915           7,320
``sa_dst_*``
``sa_down``                       in     500     710           5,680
================================  =====  ======  ============  ===========

Skew of the loop's registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 75 ps kept on the loop hold the skew between a launch and a capture
register and the pessimism that the timer adds on the parts of their two trees
that they do not share. We size both from the tree latencies that flat timing
gives for the top of run t13 with the partition of run p12, at the slow corner.

The trees of two different parts share the top's clock tree only up to
``clkbuf_1_0__f_core_clk``, whose output is reached at 86.2 ps. The loop's
registers are reached at 333.4 to 347.0 ps in the copies and at up to 344.6 ps
in the local port and the spine, so a launch and a capture register have up to
517 ps of unshared tree between them, at most 261 ps on a copy's side and 258
ps on the top's. The 5% derate on 517 ps is 26 ps. The timer's early and late
arrivals part by more than the derate, though: a copy's register with a mean
arrival of 340.2 ps is reached between 314.2 and 366.2 ps. We therefore take
the pessimism that flat timing itself charges on each loop path (the late
launch and the early capture against their means, less the reconvergence
credit of the shared part), which is at most 41.3 ps, from ``u_port_south`` to
the spine.

=======================================================  =====
item                                                     ps
=======================================================  =====
kept on the loop                                         75
pessimism on the unshared trees, at most                 41
left for the skew                                        34
target, launch to capture                                30
left unspent                                             4
=======================================================  =====

The target is the specification's 15 ps either side of the mean, which is 30
ps between the two registers of a path. It fits in the 34 ps that the reserve
leaves and keeps 4 ps of it unspent. It applies to every pair of the loop, the
local port and the spine's own registers included, at the slow corner.

``make targets`` measures it from the clock arrivals that ``make flat-timing``
writes for the launch and the capture register of every loop path. The figure
is the largest ``|launch - capture|``, so it is unsigned. Between two copies
the loop runs both ways, so an offset between their trees that helps one
direction costs the other, and a clock tree is balanced to a spread rather
than a direction. The largest launch after capture, which is the side that
costs setup, is reported beside it, as is the skew with the pessimism added
against the 75 ps.

Crossbar
~~~~~~~~

The switch traversal cycle starts at the read clock of a buffer macro in the
source partition and ends at the output register at the link edge of the
destination partition. The split follows what each part has to do.

- Source, 460 ps. The macro gives read data 218 ps after its clock in the
  typical view, 240 ps with the 10% derate. The 4:1 multiplexer by granted VC
  follows, and the data then runs to the inner edge. The multiplexer's select
  register drives all 140 bits. In the synthesized netlist, before placement,
  the slowest bit reached the pin about 300 ps after the clock.
- Spine, 400 ps. The 5:1 multiplexer beside each output, and up to about
  150 um of buffered wire from the farthest source.
- Destination, 275 ps. The flit crosses the partition (about 90 um) to the
  output register, through the check-bit fix-up, and meets setup.
- 75 ps kept, as above.

================================  =====  ======  ============  ===========
ports                             dir.   inside  delay, func   delay, shift
================================  =====  ======  ============  ===========
``xb_src_flit``, ``xb_src_vc``    out    460     750           6,000
``xb_dst_flit``, ``xb_dst_vc``    in     275     935           7,480
================================  =====  ======  ============  ===========

The macro figures rest on a typical-only view and are estimates.

Mesh link
~~~~~~~~~

The link pins are at the partition's outer edge, next to the strip of port
buffers at the west or east edge of the outline. The top has 680 ps outside
its pins. We allot the top 80 ps more: about 40 ps for the port buffer and
the few um of wire to the partition, and 40 ps for the offset between the
mean clock arrivals of the two levels.

================================  =====  ======  ============  ===========
ports                             dir.   inside  delay, func   delay, shift
================================  =====  ======  ============  ===========
``rx_valid``, ``rx_vc``,          in     450     760           6,080
``rx_flit``, ``tx_credit``
``tx_valid``, ``tx_vc``,          out    450     760           6,080
``tx_flit``, ``rx_credit``
================================  =====  ======  ============  ===========

Weight-bus feedthroughs
~~~~~~~~~~~~~~~~~~~~~~~

Each feedthrough gets 250 ps from pin to pin. The west copies carry the bus
from ``ft_outer_in`` to ``ft_inner_out`` and the east copies from
``ft_inner_in`` to ``ft_outer_out``, so one SDC must cover both directions.
At the outer edge the top has its 560 ps outside the pin and 80 ps for the
port buffer, wire and tree offset, as for the links. At the inner edge the
spine has what is left, 320 ps, for a stage register's clock to output or
setup and the short wire to it.

=====================================  ======  ========  =========  =========  ==========
path                                   inside  in, func  out, func  in, shift  out, shift
=====================================  ======  ========  =========  =========  ==========
``ft_outer_in`` to ``ft_inner_out``    250     640       320        5,120      2,560
``ft_inner_in`` to ``ft_outer_out``    250     320       640        2,560      5,120
=====================================  ======  ========  =========  =========  ==========

Both directions add up to 640 + 250 + 320 = 1,210 ps.

Configuration, counters and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers change only on an AXI write, but we time them as
ordinary synchronous paths rather than cut them. They sit at the spine's
north end and reach the farthest copy through about 150 um, which with the
register's clock to output and the tree offset comes to about 300 ps. We give
the spine 400 ps. Inside the partition none of them is registered again. The
coordinates feed the distances of repair translation in DC, and the
connectivity and turn bits feed route compute in RC and the discard decision
after it, which is nearly as deep as the RC stage itself, so the partition
keeps 810 ps. The ``port_id`` strap feeds the same logic, and the synchronous
core reset from the top's reset pipe goes to one register inside
(``rtr_reset_pipe`` with one stage), so both take the same budget.

The counters leave registers and need little inside the partition. The
configuration block reads them back through a multiplexer and registers them,
so the spine gets 800 ps.

========================================  =====  ======  ============  ============
ports                                     dir.   inside  delay, func   delay, shift
========================================  =====  ======  ============  ============
``cfg_*``, ``port_id``, ``core_rst_n``    in     810     400           3,200
``stat_*``                                out    410     800           6,400
========================================  =====  ======  ============  ============

Scan
~~~~

The scan pins of the top are on the north edge, and each partition's chains
run to them on their own. The top's 625 ps and about 250 ps of wire to the
farthest copy give 875 ps outside the partition.

========================================  =====  ======  ============  ===========
ports                                     dir.   inside  delay, func   delay, shift
========================================  =====  ======  ============  ===========
``scan_in``, ``scan_en``, ``test_mode``   in     335     875           7,000
``scan_out``                              out    335     875           7,000
========================================  =====  ======  ============  ===========

Shift mode
~~~~~~~~~~

In shift every partition delay is eight times its functional figure
(10,000 / 1,250), so each keeps its share of the cycle and the shares still
add up across both levels. The delays at the outer edge stay above the top's
5,000 ps in shift (the least is 5,120 ps at ``ft_outer_*``), so the top's
shift budgets are covered too.

Budgets at the top
~~~~~~~~~~~~~~~~~~

The top is timed by the partition's view, which holds the partition's real
delays, so the top's repair sees a boundary path as met while the top's own
share overruns its budget. The first routed top took 690 ps of the 400 ps
outside the partition on ``cfg_*`` and 422 of 320 on ``ft_inner_in``, with
every path still met. At the slow corner the top's flow therefore reads a
budget view of the partition (``flow/scripts/budget_view.py``). In it every
setup arc at an input is at least the inside share less the partition's mean
clock latency, every clock-to-output arc at least that latency plus the inside
share, and every feedthrough arc at least what the cycle leaves between its
two pins (250 ps). No arc is quicker than the partition's own. The fast view,
sign-off and flat timing read the real view and netlist.

The budget view also holds the pins that face the spine's long wires (the
``--held`` list in the ``Makefile``). The requests and buffer read data may
drive no more than their budget's 20 fF, and the allocator's inputs and
``xb_dst_*`` take no input transition above 40 ps. The top's repair then
buffers a long spine wire at the copy's pin instead of leaving its delay in
the partition's share.

Checks
------

We read each SDC in OpenSTA and OpenROAD against the partition's synthesized
netlist and against netlists with the full port lists of both levels. Every
line applies with no warning and ``check_setup`` is clean in both modes. The
early sign-off run (``signoff run CONFIG --early``) holds the SDC to the
budgets above.

An early synthesized netlist of the partition met every budget but one.
``sa_grant`` reached about 200 registers outside the read enable and the
credit counter (owed-credit counters, route-queue pointers, occupancy, read
pointer and the next request), the worst in about 420 ps with setup against
the loop's 295 ps. The split of the loop is fixed, so the grant now comes last
in that logic. Each of those registers takes one of two values computed ahead
of the grant, which drives only the final 2:1 multiplexer. A write-side
discard reaches the owed-credit counter one cycle late, which keeps route
compute off the same registers, and a read-side discard has a cycle of its
own in which no VC of the port requests, so it never waits for the grant.
