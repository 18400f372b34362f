Release 2.0: register-file clock gating
=======================================

Release 2.0 has the function of release 1.2 and is a new build of both levels
from the RTL on the outlines of release 1.2.1. ``LINK_EVENT`` moved from the
ECO's patches into ``rtl/rtr_config.sv``, the model and the bench, and each VC
buffer now clocks its three register files through a read gate and a write
gate (specification, section Register-file clock gating). The ECO stage of
release 1.2 is not part of the build. ``tb/`` is release 1.2's bench, locked.

Duty before the gates
---------------------

Before the gates were written we bound a counter into every ``rtr_input_vc``
of release 1.2 (the patched sources) and ran the bench. In the workload run
(2,558 cycles after reset) every VC requested in exactly the cycles in which it
was read, and arrived in exactly the cycles in which it was written.

==============================  ======  ======  ======  ======
run (20 VCs)                    arrive  req     write   read
==============================  ======  ======  ======  ======
workload, mean                  0.208   0.208   0.208   0.208
workload, lowest VC             0.189   0.189   0.189   0.189
workload, highest VC            0.228   0.228   0.228   0.228
contention, mean                0.058   0.457   0.058   0.053
contention, highest ``req``     \-      0.728   \-      \-
random, mean                    0.041   0.055   0.041   0.015
==============================  ======  ======  ======  ======

The workload's permutations give no output two inputs, so a flit is granted in
the cycle after it arrives, and no VC's request runs above its reads (0.4
would have called for a narrower enable). The registered request stays the
read gate's enable. Under contention a waiting VC requests in up to 73% of the
cycles while it is read in 5%, so the read clock runs without reads there. No
power goal covers contention, and the specification says so.

The gate check (``make gate-check``, 12 runs in 56 s) then ran on the gated
RTL. In the workload every VC's read and write edges equal its ``req`` and
``arrive`` cycles (0.208 on average, 0.228 at most), and no rule failed in any
run. Its four bad inputs (a read or write enable tied high, the read enable
held low, two VCs' write enables swapped) are caught:

.. code-block:: text

   caught gate_check.read_enable_high.rtl: BENCH ERROR gate_check: hutchel_rtr_tb.dut.u_port_north.u_logic.g_vc[0].u_vc rule 1: read clock rose after a cycle with req 0, cycle ending at 20.625 ns
   caught gate_check.write_enables_swapped.rtl: BENCH ERROR gate_check: hutchel_rtr_tb.dut.u_port_north.u_logic.g_vc[1].u_vc rule 1: write clock rose after a cycle with arrive 0, cycle ending at 299.375 ns

Gates in the layout
-------------------

The first partition (p20) let the placer put the gates and the enable
registers. The gates landed within 2 um of their macros, but the four read
enable registers stood 12 to 18 um away by the request logic. The clock-tree
step now places each gate at the mean of the clock pins that it drives and its
enable register (with the inverter that synthesis put behind its QN) beside it
(``flow/scripts/gate_placement.tcl``). The partition's final report went from
-3.6 ps to -0.1 ps of setup at the slow corner (p20 to p21), and sign-off
reads it positive (below).

After the first clock tree the loop was timed again at both levels. In p21
the worst setup path at the clock-tree stage is the loop's request output
(``sa_e_port[0]``, +5.3 ps at the slow corner), and the top's flat timing of
the 30 pairs follows below.

The tree builder balanced the gated pins, gate included, with the registers,
where release 1.1 had the register files 23 to 33 ps after the registers'
mean. ``flow/scripts/gate_balance.tcl`` compares each gate's pins with the
registers that reach its macros' data and address pins through buffers alone,
and would move a write gate up the tree while its pins come after those
writers at the fast corner. No gate needed it in either level:

.. code-block:: text

   gated pins after their registers (ps)   slow         fast         moved
   partition, write gates (p21)            2.9 to 4.9   -5.0 to -4.3 0
   partition, read gates                   1.2 to 3.9   -4.4 to -3.3 0
   local port, write gates (t23)           0.9 to 2.2   -3.1 to -1.5 0
   local port, read gates                  -2.8 to 3.4  -6.2 to -2.4 0

The partition's mean clock arrival inside, as its budget view for the top
reads it, rose from 169.0 ps (p13) to 185.2 ps in p20, and is 170.6 ps in
p21. The top balances each copy's registers to its own mean through it.

Outline and pins
----------------

The top's floorplan worked out the spine from the synthesized area at 52%.
Release 2.0 adds 10.3 um2 at the top, so t21 came out one grid step wider
(253.476 um) and ``make check-pin-order`` failed on every east pin (moved by
0.216 um). The spine is now held at the width of RTL freeze, 63.396 um, and
the floorplan reports the width that the netlist alone would give (63.612 um).
t22 and later keep 253.26 x 124.2 um, and the pin order passes against the
table of t14.

The local port's loop
---------------------

Flat timing of t22 failed one pair: a path from the local port's requests
through the allocator back into the local port used 1,136 ps of the 1,135 ps
that the loop leaves after its 75 ps of kept margin, with 73.5 ps of slack.
The path starts on a chain of three small inverters (87 ps on the last), which
a path with that slack is left with. The top's repair now holds these paths
75 ps inside the cycle from the clock tree on (``flow/hutchel_rtr/repair_guard.sdc``,
flow only). t23 uses 1,088 ps there and flat timing passes.

.. code-block:: text

   u_local        u_local           316     73.5        -   1136.0        -  MISS (1 paths)    t22
   u_local        u_local           316    121.3        -   1088.0        -  meets             t23

Hold buffers at the local port
------------------------------

The record of release 1.2 traced 479 of t14's hold buffers to the local port's
receive register and its register files. With the write clocks now at or
before that register's clock, the local register files' data and address pins
take 321 hold buffers in t23 (281 on ``wdata_in``), against 413 in t14 by the
same count, and the top 1,438 against 1,746. The rest come from the macro's
50 ps hold at the fast corner on paths that are wire alone, which no skew
between equal clocks removes.

Repair after global route
-------------------------

The top's repair after global route began at -44.7 ps and 601 endpoints in
t23, and inserted about a thousand buffers, as in release 1.1. To see what the
estimate asks for, x1 took t22's clock tree and ran global and detailed route
with that repair turned off (``SKIP_INCREMENTAL_REPAIR``), then timed the same
netlist twice in the router at the slow corner: from the global route's
estimate, and from the extracted SPEF.

* The estimate gave WNS -23.5 ps and TNS -1,944 ps, the routed netlist
  -26.3 ps and -27.5 ps. Two paths fail once routed, both of the allocation
  loop from the west copy to the west and south copies.
* Of the 22 endpoints that the estimate put under 20 ps, none is under 20 ps
  once routed. The estimate is lower at almost every endpoint: by a median of
  17 to 18 ps at the copies' pins, 12 ps in the allocator, 2 ps in the AXI
  engine and the configuration, 4 ps in the local port, and by up to 83.5 ps
  there.
* On one such path (``u_local.u_link_rx.flit[23]`` to
  ``u_local.g_vc[2].u_vc.state[8]``, 19 stages) the estimate is -12.4 ps and
  the wire +63.3 ps. The clocks differ by 2.4 ps. The data path is 80.6 ps
  longer in the estimate, since every net's capacitance is 5 to 12% above the
  extracted one (14.9 fF against 13.7 fF on the first net), and that adds up
  over the stages.

So the repair answers the estimate's capacitance, which the platform's layer
values give, and not the wire. A correlation of those values with this
design's extraction would let the repair buffer only what the wire needs. We
did not make that change in 2.0, since every stage after it would move.

Sign-off
--------

p21s and t23s are whole sign-off runs with ``--record`` on the layouts p21 and
t23 (commit 171221b for the flow, the partition unchanged since 994650f).
Both give SIGNOFF PASS, with the power goals:

.. code-block:: text

   SIGNOFF PASS rtr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hutchel_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Power on the workload, from the two runs of release 1.2.1's release run r5
(the partition of 1.1 and the ECO'd top) and from p21s and t23s. A register
file's part is its Liberty power, and in 2.0 also the 1.2 mW that the limits
add to each. The top's register files include the partitions, each at its
own run's power.

==============================  ==========  ==========  ==========  ==========
figure (mW)                     partition   partition   top         top
                                1.2.1       2.0         1.2.1       2.0
==============================  ==========  ==========  ==========  ==========
power (goal 44.4 and 232)       60.2        33.5        307.0       173.0
register files and blocks       53.3        26.8        294.5       160.9
of which the 1.2 mW additions   none        14.4        none        72.0
clock                           1.44        1.24        2.33        2.03
sequential                      2.58        2.56        4.63        4.61
combinational                   2.87        2.91        5.58        5.45
leakage                         1.58        1.58        1.60        1.60
own power, additions left out   60.2        19.1        307.0       101.0
static drop (1% and 2%)         0.858%      0.453%      1.905%      1.06%
==============================  ==========  ==========  ==========  ==========

A register file now draws 1.03 to 1.05 mW of Liberty power on the workload
(0.97 mW internal and 0.13 mW leakage in the partition), against 4.4 mW
before, and the plan's estimate of 23 mW for a partition and 118 mW for all
levels came out at 19.1 mW and 101.0 mW.

==============================  =================  =================
timing                          p21s               t23s
==============================  =================  =================
setup, slow corner, ``func``    +2.3 ps            +54.6 ps
setup, typical and fast         +54.7, +73.2 ps    +288.0, +351.7 ps
hold, fast corner               +8.8 ps            +9.3 ps
setup, slow corner, ``shift``   +1,280.7 ps        +1,244.7 ps
clock skew, clock slew          15.7 ps, 26.4 ps   19.8 ps, 27.9 ps
==============================  =================  =================

The partition's setup is 4.5 ps below release 1.1's +6.8 ps, on a grant's
path to the crossbar's VC register (``u_logic.xb_src_vc[1]``). Its hold rose
from +0.5 ps to +8.8 ps.

Flat timing of t23 with p21 passes at setup +30.8 ps and hold +10.0 ps, with
every partition pin class within its budget in all four placements and the
30 loop pairs within their split (requests up to 136.9 ps of 140, grants up
to 277.2 ps of 295). ``make targets`` gives a loop skew of 13.7 ps (at most
30), SLVT 10.8% of 94,555 cells, and passes. Both scan-shift checks (56 chains
at the top, 8 in the partition, at most 374 flops), the bench, the gate check,
the pin order, the four-state check and ``make handoff`` (pins of both
abstracts equal to 1.2.1's) pass on t23 and p21.

Mutants: the partition keeps its two survivors of 1.1 and gains one, mutant
27, which inverts the test enable of a read gate. It opens that gate in every
cycle, changes no output, and is caught by the gate check's bad input
``gate_check.read_test_enable_inverted``, which sign-off does not count. The
top keeps its four survivors.

Release run r6
--------------

r6 ran in a clean clone of the release commit 6da480f placed beside the
reference lock, so sign-off compared the lock in the same run. ``make signoff
SIGNOFF_FLAGS=--release`` took 4,076 s and every step passed, and ``make
handoff`` took 708 s and passed.

.. code-block:: text

   SIGNOFF PASS rtr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hutchel_rtr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat-timing pass   scan-shift-rtr_port pass   scan-shift-hutchel_rtr pass   bench pass
   gate-check pass    targets pass               check-pin-order pass          xcheck pass
   LIBERTY CHECK PASS   HANDOFF FILES PASS   SDC CHECK PASS

Both final DEFs, both final netlists and the partition's abstract are byte for
byte those of p21 and t23, and so are r6's figures. The hand-off's files equal
the work tree's, the GDS files but for their dates. CI (``.ci/run`` on a clean
clone with an empty HOME) gave 12 passed, 0 failed in 1,313 s on d6b3388,
beside r6, and 12 passed in 1,168 s on f29902e, the commit that records r6.

What was not run or checked
---------------------------

* The read gate under contention is open on about eight times the reads; no
  run measured power there.
* ``test_mode`` at 1 with the gates is run only by the scan-shift checks,
  which do not read the register files.
* The partition's +2.3 ps rests on sign-off's timer, whose worst path is a
  grant's path to ``xb_src_vc``. The router puts its worst at a request
  register's path to ``sa_last``, at -0.1 ps in the final report and -3.4 ps
  on the delivered SDC. We did not trace the difference further than the
  cell-delay correction that the hand-off notes describe.
* The benches' own bad inputs (``make bench-cases``), now run on the sources
  themselves for the cases of the link-event register, and the protocol
  models (``make model``) were not run for 2.0; neither the bench nor the
  protocol changed.
* x1's comparison uses the router at the slow corner without the OCV derate,
  the same way for both readings. It is a trace, not a sign-off figure.
