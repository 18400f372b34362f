Release 2.1: timing margin and an estimate correlated with extraction
=====================================================================

Release 2.1 has the function of release 2.0 and is a new build of both levels
on the same outlines, pins, pin order, budgets and constraints. It gives every
level at least 10 ps of setup in sign-off and in the router, and the flow
estimates wires with values fitted to this design's extraction. The baseline is
release 2.0: p21 and t23 (deciding runs p21s and t23s) and the trace x1, t22's
tree routed without the repair after global route. The deciding runs of 2.1
are p29 and t30, signed off as p29s and t30s, and the release run is r7.

Measured first
--------------

Cells and area by stage (``make stage-cells-LEVEL``): each stage's added
cells less those it removed, then the area in um2 that it added, resizes
included. Taps, fill and decaps are counted apart.

==============================  ==============  ==============  ==============  ==============  ==============
stage                           p21             p29             t23             x1              t30
==============================  ==============  ==============  ==============  ==============  ==============
netlist                         13,125  2064.6  13,361  2070.9  20,367  3305.0  20,367  3305.0  20,851  3350.7
port buffers                     1,772   155.2   1,756   152.5   2,661   240.3   2,661   240.3   2,661   240.3
global placement                   -35     5.9     126    17.8   2,812   225.4   2,812   225.4   3,041   231.4
repair after placement             152    14.9      89    14.3     198    27.3     198    27.3     180    39.5
clock tree                         179    46.9     184    42.3     383    83.8     383    83.8     360    79.3
hold repair after the tree         875    72.4     651    58.3   1,027    81.1   1,003    79.7     851    65.9
setup repair after the tree         61     2.8     667    40.8    -243   -10.1     -98    31.3     -37   -38.0
repair after global route          554    50.8    -360     0.3     479    40.1       0     0.0     239    19.3
detailed route                      27     1.5      21     0.2      31     1.3     151     4.9     193     7.7
total                           16,710  2414.8  16,495  2397.3  27,715  3994.1  27,477  3997.4  28,339  3996.0
==============================  ==============  ==============  ==============  ==============  ==============

In t23 the repair after global route added 479 cells, 380 of them hold
buffers, and resized 3,620. In t30 it added 469 buffers (454 to repair setup,
15 for slew and capacitance) and took out 248 cells, over the 300 buffers that
we set ourselves, and the routed hold repair added 193. The same flow added 167
buffers there in t28 and 284 in t29. t30's tree left +7.9 ps against the
repair's 12 ps, and the repair after global route made up the rest.

In p21 the hold repairs after the tree and after global route took 1,346
buffers and 114 um2, most on the register paths behind inputs with a minimum
delay of 0 ps: of its hold buffers, 855 lead to flop data pins, 180 to scan
inputs, 152 to logic and 127 to the macros' write data. x1 skipped the repair
after global route and took 151 hold buffers after routing instead.

Estimates against extraction (``make wire-correlation-LEVEL``), median error
per net of the estimate over the extracted SPEF of the same netlist, on p21
and t23 with the platform's values:

==========================================  ==========  ==========
estimate, signal nets                       p21         t23
==========================================  ==========  ==========
placement, capacitance                      -12.3%      -18.5%
placement, resistance                       -24.8%      -22.3%
global route, capacitance                   +1.9%       +3.5%
global route, resistance                    +10.8%      +11.3%
clock value, capacitance at clock leaves    -14.0%      -21.1%
==========================================  ==========  ==========

By net length the placement estimate's capacitance runs from -11% (under 5 um)
to -34% (100 to 200 um), because its Steiner length falls short of the routed
one. Per layer the global route's capacitance is -2% (M3) to +10% (M4). Its
clock nets read +11% of capacitance, +32% on the nets with the tree's
double-spacing rule. The router prices clock nets by the signal value (the
leaves) and the layer values (the trunks), so ``set_wire_rc -clock`` reaches
neither of its estimates. Raising the clock value tenfold left the tree as it
was.

Endpoint slack (``make endpoint-slacks-LEVEL``): setup slack of each endpoint
at the slow corner from the global route's estimate less that of the routed
wire, on one netlist. Each median must lie within 3 ps.

======================  ==========  ==========  ==========  ==========  ==========
run, values             every       partition   loop        worst       verdict
                        endpoint    pins        pairs       optimistic
======================  ==========  ==========  ==========  ==========  ==========
p21, platform           -1.9        -5.6                    +43.2       FAIL
t23, platform           -4.6        -16.9       -20.7       +70.8       FAIL
x1, platform            -4.2        -16.8       -15.9       +78.7       FAIL
x1, fitted              -2.1        -20.6       -5.3        +95.6       FAIL
p29, fitted             -1.4        -0.6                    +54.8       pass
t30, fitted             -1.0        -5.3        -10.1       +69.0       FAIL
======================  ==========  ==========  ==========  ==========  ==========

The partition's pins are its output ports. In x1 the WNS of the estimate
(-23.5 ps) and of the wire (-26.3 ps) agreed by chance. Per endpoint the
estimate is low at the copies' pins and on the loop, and the comparison fails
there with either set of values.

Fitted values
-------------

``make wire-fit-LEVEL`` fits each level's values to p21 and t23 and writes
``flow/LEVEL/wire_rc.tcl``, which the flow reads in place of the platform's
(``LAYER_PARASITICS_FILE``). Extraction for sign-off is not touched.

* Placement, signal capacitance: median error per net 0% (0.198 fF/um in the
  partition, 0.213 at the top, against 0.173).
* Placement, signal resistance: fitted on the sum over the nets. The first fit
  (p22) put the median per net at 0%, which doubled the resistance per micron
  (0.060 kohm/um) and with it that of the long nets on M4 to M6. The repairs
  after placement and after the tree then spent 105 um2, and the partition
  came out at 2,432.7 um2, against 2,417.8 um2 with the fit on the sum (p23).
* Global route, per layer: resistance at a median error of 0% per net and
  capacitance at -2%. At 0% the estimate read endpoint slack 3.3 and 4.2 ps low
  at the median (p23, t25). Fitted at -2.5% the partition came out at -3.0%
  (p25), so the aim keeps 1% inside the 3% bound.
* Clock value: fitted to the clock leaves, for tools that read it. It moves no
  estimate of the router.

With the fitted values the medians per net are within 3% on the layouts
they were fitted to and on the 2.1 layouts (``make wire-correlation-LEVEL
WIRE_RC=fitted``):

==========================================  ======  ======  ======  ======
capacitance, median error per net           p21     t23     p29     t30
==========================================  ======  ======  ======  ======
placement estimate, signal nets             0.0%    0.0%    -0.7%   +0.4%
global route's estimate, signal nets        -2.0%   -2.7%   -1.9%   -1.7%
clock value at the clock leaves             0.0%    0.0%    +1.7%   -0.1%
==========================================  ======  ======  ======  ======

The placement estimate's resistance reads about -28% per net at the median,
since it is fitted on the sum.

The partition's repair after global route keeps the worst optimistic
difference among the endpoints with less than 50 ps of extracted slack: 28.1
ps in p24 and 30.1 ps in p25, both at feedthrough outputs, so 30 ps. p28 read
31.2 ps there and p29 6.7 ps. Over every endpoint the worst is 54.8 ps (p29),
at endpoints with more than 50 ps of slack, and a margin of that size would
have the repair work on nearly every endpoint of the partition. The top has two
endpoints with less than 50 ps of extracted slack in t30, both read pessimistic,
and keeps its 12 ps.

The top's medians at the copies' pins and over the loop stay outside 3 ps. The
global route's estimate puts the top's tree 15 to 17 ps late at every register
and copy pin (t26: the spine's registers at 300.7 ps against 284.1 ps
extracted). Per-layer values serve signal and clock nets alike, and resetting
M5 to M7 to the platform's resistance moved the spine's figure by 5 ps only.
The miss stands in the pending list.

Margin
------

In p21 the router's worst path was a request output (``sa_e_valid[0]``,
-0.1 ps): the register's clock arrives 206.7 ps late at the slow corner
against the reference register's 166.3 ps early (10.3 ps given back for the
shared part), and the path takes 98 ps, 51 in the flop, 14 in the inverter
behind its inverted output and 30 in the pin's buffer. Sign-off's worst was a
grant (``sa_grant[2]`` to ``xb_src_vc[1]``, +2.3 ps) through two hold buffers
of 105 ps that the grant's trunk shares with the read enables. The registers'
mid arrivals spread over only 13 ps (180 to 194 ps), so the loss is the derate
on the unshared tree: early and late clocks at one register stand about 35 ps
apart, a sixth of the insertion delay.

==========  ======================================================  =========  =========  ==========
run         change                                                  setup      hold       area
==========  ======================================================  =========  =========  ==========
e1          tree with ``-max_slew 55``: six levels, 187 to 205 ps   \-         \-         \-
e2          tree with ``-useful_skew 15``: the tree of p21          \-         \-         \-
e3          inverted copies of the request registers                -5.6       +5.8       2,432.5
e4          copies held beside the pins                             -14.1      +9.3       2,429.8
e5          copies, SLVT tree                                       +9.7       +6.1       2,439.5
e6          request fields stored inverted, held beside the pins,   +14.3      +7.2       2,373.8
            SLVT tree, hold margin 8 ps (platform values)
p22         e6 with the first fit                                   +16.8      +8.6       2,432.7
p23         resistance fitted on the sum                            +15.7      +8.3       2,417.8
p24         global route's capacitance at -2.5%                     +16.6      +7.3       2,413.2
p25         margin after global route 28 ps                         +19.9      +7.3       2,419.7
p26         port buffers held through the repairs                   +8.0       +4.7       2,373.8
p27         port buffers given back after setup repair              +4.6       +5.8       2,373.3
p28         output port's state stored inverted                     +14.0      +7.5       2,387.6
p29         no full adder (FAx1) in synthesis or layout             +23.0      +5.2       2,397.3
==========  ======================================================  =========  =========  ==========

Setup and hold are the partition's final report (slow and fast corner), area
its cells. The copies of e3 cost 180 cells (19 um2) in the netlist and stood
40 um from their pins, where the placer had put the logic of their next state.
Held beside the pins (e4) they lost their SLVT cells to the flow's swap back to
LVT and were not resized, since repair leaves held cells alone. The fix that
stayed stores the request fields (``req``, ``head``, ``last``, ``n_valid``,
``e_valid``) and the route queue's front ports inverted in the registers that
already hold them, so the scan flop's inverted output drives the pin's buffer.
The flow places each register that drives an ``sa_*`` output beside its pin
before global placement, in an SLVT ``SDFHx4``. An SLVT tree took the
partition's insertion delay from 185 to 176 ps in sign-off (p21s, p29s).

p25 failed sign-off's ``electrical``: setup repair after placement, at its new
12 ps margin, had taken out 27 of the ``xb_dst_flit`` inputs' port buffers.
Holding the port buffers through the repairs (p26) kept the output buffers
from being sized and cost 15 ps after the tree. The repair now gives a buffer
back to each port that it left without one (37 in p27). p27's worst path was
then ``out_free`` to ``sa_out_free`` (+4.6 ps), whose inverter behind the flop
took 18.8 ps, so the output port's ``out_free``, ``out_credit`` and ``down``
are stored inverted as well (p28). Every RTL change is equivalent to release
2.0's RTL in the partition (``make equivalence-release-rtr_port`` on p28 and
p29), and the bench's 12 runs, the mesh bench, the four-state check and the
gate check pass on it. The same check of the top's netlist against 2.0's RTL
ended undecided after 1,281 s of its 1,800 s: it found no relation between the
registers. The modules that changed are the partition's, proved there.

The hand-off of p28 and t29 failed its Liberty check on ten setup arcs of ``cfg_my_y``, up
to 17.2 ps apart (tolerance 10 ps). Their worst path ran through a full adder
(FAx1) from its carry output to its sum output, an arc of the cell that the
router's timing view leaves out. Synthesis and layout no longer use FAx1
(p29, t30), and the check passes.

At the top:

==========  ======================================================  =========  =========  ==========
run         change                                                  setup      hold       area
==========  ======================================================  =========  =========  ==========
t24         p22's views, the fitted values, margin 12 ps            -2.3       +9.7       3,994.8
t25         p23's views, tree without the double-spacing rule       -1.2       +10.0      4,009.1
t25b        t25 at a margin of 5 ps                                 +0.9       +8.9       4,023.8
t26         p24's views, the copies balanced with the nearest of    +6.8       +10.3      4,043.5
            three buffers, hold after global route to 0 ps
t27         p25's views, the budget view credits the top's margin   +5.2       +9.3       3,993.3
t28         hold after global route repaired beyond 20 ps only      +22.5      +9.5       3,992.2
t29         p28's views                                             +22.5      +8.3       3,962.2
t30         p29's views                                             +12.6      +5.7       3,996.0
==========  ======================================================  =========  =========  ==========

The top's figures time the copies by the budget view, in which the top's share
of a boundary path meets its budget at 0 ps, and with the credit of t27 on, at
12 ps. With margin 12 the boundary paths could not reach the margin, and the
repair spent area on them (t26 over the 4,034 um2 goal). The view now stands
each arc the top's setup margin below its budget, since the partition keeps its
own margin inside the budget, so the top's share is repaired to its budget and
the spine's own paths to 12 ps. In t25 the copies' registers came 14 to 20 ps
before the spine's, and the loop skew was 30.9 ps against the 30 ps target,
because the balance buffer (``BUFx4``, LVT) overshot and was taken out again.
The balance now takes the nearest of ``BUFx4`` LVT and SLVT and ``BUFx2`` SLVT
(t29: 14.7 ps of loop skew, t30: 24.6 ps). In t27 the repair after global
route added 352 hold buffers with a hold margin of 0 ps there, most of them on
misses that the estimate's late tree showed. Repaired there only beyond 20 ps,
and after routing on extracted wires, the repair after global route added 167
buffers in t28 and the routed hold repair 179.

Area and power
--------------

Cell area is 2,397.3 um2 in the partition (goal 2,439 um2, 2.0 2,414.8) and
3,996.0 um2 of the top's own cells (goal 4,034 um2, 2.0 3,994.1). The inverted
registers cost no cell. The partition's hold repair after the tree took 58.3
um2 against 72.4 um2 in p21, with the SLVT tree and a hold margin of 8 ps, and
the repair after global route 0.3 um2 against 50.8. Power on the workload,
from sign-off's ``power``, in which the register files include the 1.2 mW that
the limits add to each:

==============================  ==========  ==========  ==========  ==========
figure (mW)                     partition   partition   top         top
                                2.0         2.1         2.0         2.1
==============================  ==========  ==========  ==========  ==========
power (goal 44.4 and 232)       33.5        33.5        173.0       173.0
register files and blocks       26.8        26.8        160.9       160.8
clock                           1.24        1.22        2.03        1.95
sequential                      2.56        2.57        4.61        4.71
combinational                   2.91        2.90        5.45        5.51
leakage                         1.58        1.59        1.60        1.60
static drop (1% and 2%)         0.453%      0.526%      1.06%       1.06%
==============================  ==========  ==========  ==========  ==========

Sign-off
--------

p29s and t30s are whole sign-off runs with ``--record`` on p29 and t30 (commit
4284168 for the design and flow). Both give SIGNOFF PASS with the goals on
setup slack, cell area and power:

.. code-block:: text

   SIGNOFF PASS rtr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hutchel_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  =================  =================
timing (ps)                            p29s               t30s
=====================================  =================  =================
setup, slow corner, ``func``           +25.8              +54.1
setup, typical and fast                +66.2, +78.8       +291.3, +341.6
hold, fast corner                      +4.1               +5.2
setup, slow corner, ``shift``          +1,303.1           +1,245.6
clock skew, clock slew                 15.8, 33.0         19.3, 31.1
router, from the constraints and from  +21.8 and +3.6     +35.8 and +5.7
the delivered SDC, setup and hold
=====================================  =================  =================

The router's figures are the hand-off's SDC check, the worst of every mode
and corner (``make handoff``), which now fails below +10 ps of setup or 0 ps of
hold. Its bad input ``handoff.margin.period_1230`` is caught (17 of 17 bad
hand-off inputs caught). The partition's final report reads +23.0 ps of setup
and +5.2 ps of hold. Release 2.0 read +2.3 ps in sign-off and -3.4 ps in the
router.

Flat timing of t30 with p29 passes at setup +35.8 ps and hold +5.7 ps, with
every partition pin class within its budget in all four placements. All 30
loop pairs meet: requests take up to 107.7 ps of their 140 (136.9 in 2.0),
grants up to 248.1 of 295 (277.2), and the local port's loop 1,044 ps of its
1,135 (1,088). ``make targets`` passes with a loop skew of 24.6 ps (at most
30) and SLVT at 12.5% of 94,319 cells. Both scan-shift checks, the bench, the
gate check, the four-state check, the pin order and ``make handoff`` pass.

The mutants that survive are listed in the specification's section
Verification. The partition gains one, 28, on VC 1's ``n_valid``, which an
escape channel holds at 0. The locked bench cannot be given a run for it, and
none is needed.

Release run r7
--------------

r7 ran in a clean clone of the release commit bde6ae3 placed beside the
reference lock, so sign-off compared the lock in the same run. ``make signoff
SIGNOFF_FLAGS=--release`` took 3,850 s and every step passed, and ``make
handoff`` took 612 s and passed (LIBERTY CHECK PASS, HANDOFF FILES PASS, SDC
CHECK PASS), with the delivered files equal to the work tree's.

.. code-block:: text

   SIGNOFF PASS rtr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hutchel_rtr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat-timing pass   scan-shift-rtr_port pass   scan-shift-hutchel_rtr pass   bench pass
   gate-check pass    targets pass               check-pin-order pass          xcheck pass

Both final DEFs, the partition's final netlist and its abstract are byte for
byte those of p29 and t30, and so are r7's sign-off figures (the ``record``
check compared them with runs/signoff.csv).

CI (``.ci/run`` on a clean clone with an empty HOME) ran beside r7. On bde6ae3
it gave 11 passed and 1 failed: the floorplan check's scan tracing stopped
chain 7 at ``out_credit_n[1]``, whose inverted output drives both its own
port's buffer and the buffer of ``scan_out[7]``, since that register now
stands beside the pins. The tracer now follows the buffer that drives
``scan_out``, its 18 bad inputs are still caught, and CI on 3a5bc2d gave 12
passed, 0 failed in 1,400 s.

What failed or went unchecked
-----------------------------

* The top's endpoint medians at the copies' pins (-5.3 ps) and over the loop
  (-10.1 ps) are outside 3 ps in t30, and stand in the pending list with their
  cause: the global route's estimate puts the top's tree 15 to 17 ps late.
* The top's repair after global route added 469 buffers in t30, over the 300
  that we set ourselves (167 in t28 and 284 in t29 with the same flow). It
  stands in the pending list.
* The margin after global route is taken at endpoints under 50 ps of extracted
  slack, not over every endpoint, where the worst difference (54.8 ps in p29)
  lies at endpoints with more than 50 ps of slack.
* The top's netlist was not proved equal to release 2.0's RTL in one check:
  the check ended undecided after 1,281 s. The partition's was proved, and
  after the release the port logic alone (section "After the release").
* The partition's hold in sign-off fell from +8.8 to +4.1 ps, with the hold
  margin at 8 ps, and the top's from +9.3 to +5.2 ps.
* The top's global route marks more congested tiles than t23 (1,005 after
  repair against 457), all in the spine; detailed routing ends with 0
  violations at both levels.
* The clock value of the fit reaches no estimate of the router.
* ``make bench-cases`` and ``make model`` were not run; the bench and the
  protocol did not change.
* p28s and t29s were run on p28 and t29 before the full adder was left out;
  t29s was stopped once t30 replaced t29.

After the release
-----------------

These runs came after the release commit and change no design, constraint or
flow file.

u1, the port logic against release 2.0's RTL (commit 1d78b3e, ``make
equivalence-release-unit-rtr_port_logic THREADS=4``). The RTL of 2.1 differs
from 2.0's in ``rtr_input_vc``, ``rtr_route_queue`` and ``rtr_output_port``.
Only ``rtr_port_logic`` instantiates them: once in each copy of the partition
and once as the top's local port. The unit is synthesized alone by the
project's synthesis script, with a clock-only SDC
(``constraints/units/rtr_port_logic.sdc``), to 2,754.3 um2 and 2,987 flops. It
is then proved against 2.0's RTL of the same module with ``port_index`` free,
so one proof serves all five instances. Mode: from a reset of three cycles,
with registers free (not paired), the reference's x values free to take
any value (as in the partition's check) and the twelve register files
compared at their pins. Verdict: equivalent, in 7 s. The three bad inputs in
``tests/cases/equivalence.*`` edit one changed module each: a reset value and
a stored value left uninverted. Each is found NOT-EQUIVALENT (exit 1) by ``make
check-equivalence-cases``, and CI runs both as step ``unit-equivalence``.

The top's own netlist against the top's RTL is sign-off's ``equiv`` check,
which passed in t30s. Put together, the two give the top 2.0's function only
by argument: a unit equal from its own reset, placed where the reset reaches it
through the reset pipe. No single check proves the top's netlist against 2.0's
RTL.

u2, surviving mutants proved unseen (commit 43b538f, ``make mutant-proofs
THREADS=4``). Each mutant is applied by hand to one file. The unit that holds it
is synthesized with the edit and proved equal to the edited RTL and to this
RTL. ``rtr_port`` 95 (bit 1 of the output's quiet count) is proved at the ports
of ``rtr_output_port``, so no instance shows it. Three tries end with a
difference, so those mutants are not proved:

* ``hutchel_rtr`` 108 at the route queue's ports, on ``follow``;
* ``hutchel_rtr`` 4 at the link receiver's ports, on ``decode_x``;
* ``hutchel_rtr`` 4 in the port logic, at a register file's write-data pin,
  which the proof compares whatever the write enable.

The other mutants were not tried: 27 and 100/94 change a register file's
pins, and 28 and 1 depend on route compute at the level above. The bad inputs
``tests/cases/mutant_bad.*`` change an output: the output's down state at reset,
and bit 0 of the quiet count. ``make check-mutant-proof-cases`` finds both not
equivalent against this RTL. Each proof took 5 to 27 s. Sign-off still counts
every survivor, 95 included, as a miss.

r8, release 2.1 again on a new machine of the same kind (the same tool
versions, signoff 1.6d). The run used the clean clone of bde6ae3 beside the
reference lock, with ``build/`` empty. ``make signoff SIGNOFF_FLAGS=--release``
took 1,604 s and every step passed. ``make handoff`` took 254 s and passed
(LIBERTY CHECK PASS, HANDOFF FILES PASS, SDC CHECK PASS).

.. code-block:: text

   SIGNOFF PASS rtr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hutchel_rtr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check compared r8's sign-off figures with runs/signoff.csv
(p29s, t30s) and found them equal. The layouts of p29, t30 and r7 were not on
this machine, so r8's files were not compared with theirs byte for byte. CI
(``.ci/run`` in a clean clone with an empty environment and HOME) then gave
13 passed, 0 failed on 268a343 in 673 s. It had first failed its mesh and
four-state steps on 092bdf9, which did not export ``FLOW_HOME`` (fixed in
e775f03).

