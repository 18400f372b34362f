Release 2.2: spare cells for metal-only ECOs
============================================

Release 2.2 adds spare cells to the base layers of both levels and the
metal-only ECO stage that uses them. It has the function, outlines, pins, pin
order, budgets, loop split, modes, constraints and margins of release 2.1, and
is a new build of both levels. The baseline is release 2.1 (p29 and t30,
signed off as p29s and t30s, release run r7 and r8), rebuilt on this machine
from its release commit as b21 with the same figures (2,397.3 and 3,996.0 um2,
23.0 and 12.6 ps of setup at the final reports). The deciding runs of 2.2 are
p32 and t35, signed off as p32s and t35s, the ECO trial is e3 and the release
run is r9.

Spare plan
----------

The mix follows the netlists and what a fix needs (specification, section
Spare cells). In p31's netlist the most used cells are ``SDFHx1`` (2,632),
``AO32x1`` (1,970), ``INVx1`` (1,769), buffers, ``AND2x2`` (657) and
``OA332x1`` (625), and at the top ``SDFHx1`` (4,882), ``INVx1`` (4,227) and
``AO32x1`` (2,146). NAND2, NOR2 and inverters build any cone, AOI21, OAI21,
AOI22 and OAI22 with an inverter stand in for the AND-OR forms, and XOR2,
a ``BUFx4f`` and the design's own scan flop complete it.

Reach sets the count. A staggered lattice brings every point within its row
pitch of a lattice point, so with a reach of 12 um a cluster serves about
2 x 12\ :sup:`2` = 288 um2 of rows at best. The partition's rows are not a
plane: the twelve macros leave a band 22 um wide at the link edge, one 24 um
tall along mid-height, one 10 um wide at the spine edge and three pin channels
5.4 um wide and 33.6 um tall, which held 860 cells in b21. The first layout
(p30) measured reach to a cluster's centre, with clusters of three rows and two
flops, and needed 35 clusters (58.7 um2). Measured to a cluster's outline, with
two-row clusters of one flop, p31 needs 31 (46.6 um2, 1.9% of 2.1's cell area).
A greedy cover alone took 45 to 51 clusters, because its last clusters covered
slivers between the first ones. The lattice with its best of 36 shifts, then
the greedy fill, is what the flow uses.

============  ========  =====  =====  =========  ==========================
run           clusters  cells  flops  area       note
============  ========  =====  =====  =========  ==========================
p30           35        490    35     58.7 um2   reach to the centre
p31, p32      31        372    31     46.6 um2   reach to the outline
t31           71        808    71     99.7 um2   4 config clusters, wide box
t33, t34      73        837    76     104.0 um2  5 config clusters, 12.96 um
t35           74        849    77     105.5 um2  axi clusters reach no row
============  ========  =====  =====  =========  ==========================

Reach and the configuration block
---------------------------------

``make spare-report-LEVEL`` measures reach from each standard cell's centre to
the nearest cluster's outline that holds its functions, every cell counted,
fenced ones included.

================================  ===============  ===============  ===============
figure                            p32              t34              t35
================================  ===============  ===============  ===============
cells measured                    16,796           28,062           28,305
reach, worst cell                 11.58 um         11.56 um         11.58 um
core_clk registers, worst         11.37 um         12.69 um         11.18 um
core_clk registers beyond 12 um   0                2                0
axi_clk registers, worst          none             8.96 um          9.18 um
cells beyond 12 um                0                0                0
================================  ===============  ===============  ===============

In t34 two configuration registers by the AXI slave's box
(``u_config.g_entry[26].x_q[5]`` at 108.7, 123.8 um) stood 12.69 um from the
nearest core-clock spare flop. The cover had counted the axi clusters as
reaching those rows, though they hold AXI-clock flops only, so an axi cluster
now reaches no row and t35 gained one full cluster there. Within the fences of
t35 the worst cell is 10.85 um from a cluster (allocator), 10.58 um
(crossbar), 9.53 um (strips), 6.43 um (AXI box) and 2.57 um (configuration
box).

In t31 the configuration's read-data box was as wide as the AXI slave's
(34.56 um) with four config clusters along it. The 32 registers gathered at
its east end (x 133 to 143 um), so only 10 spare flops and 46 gates stood
within 12 um of them against the 19 and 58 that release 1.2's ``LINK_EVENT``
change took, and the report failed. The box is now 12.96 um wide under the AXI
box's centre with five config clusters: 21 flops and 75 gates in t32 and t33,
21 and 77 in t35.

Paths the spares made worse
---------------------------

p30's repair after global route ended at 9.3 ps against 23.4 ps in b21, with
105 hold misses at the register files' read enables against 34, and its cell
area reached 2,483.7 um2, 3.3 um2 under the goal. The three-row clusters stood
in the pin channels beside the macros, where the read enables' hold buffers
go. With two-row clusters, four fewer of them and the request pins kept 4 um
clear, p31 ended at 23.0 ps and 2,465.0 um2, as b21 did.

At the top t33 failed flat timing by 1.1 ps at 11 of the weight bus's outer
inputs of the north copy (``u_port_north/ft_outer_in[77]``, 641.1 ps of 640
outside the partition). The path is a port, a strip buffer and the copy's pin,
and its share is counted from the top's mean clock arrival to the copy's. The
tree of t33 came out 14 ps later than t31's (mean 290.3 against 276.5 ps
after the tree), so the north copy's registers stood 9.2 ps ahead of the top's
mean, and the balance step added no buffer, because the nearest one would have
left the copy 12.3 ps late. A copy that is early makes its inputs pay and its
outputs gain, and the copy's outputs had 9 ps and more to spare, so the step
now takes the buffer for a copy more than 5 ps early as long as it ends at
most 15 ps late. In t34 each copy has one balance buffer and flat timing
passes:

==============================  ==============  ==============
figure                          t33             t34
==============================  ==============  ==============
copies against the top's mean   -9.3 to +7.1    +0.5 to +12.5
(after the tree, ps)
ft inputs, outside share        641.1 of 640    634.2 of 640
closest copy's margin           -1.1 ps         +5.8 ps
loop skew, worst                23.1 ps         16.0 ps
router, final report            9.0 ps          19.7 ps
==============================  ==============  ==============

In t35 the balance step put one buffer at each copy's clock pin and left the
copies within 1 ps of the top's mean after the tree (308.0 to 309.3 ps against
309.0 ps). Flat timing of t35 passes with 7.5 ps at the closest copy and a
loop skew of 24.3 ps.

The tree's 14 ps came with t33's new clusters in the configuration box, which
moved 32 registers and the tree's sinks at the spine's north end. Neither tree
is balanced worse than the other at its registers (skew 17.2 and 12.5 ps), so
we read the difference as the tree builder's spread between two netlists, and
the balance rule as the fix that holds for either.

Cells and area by stage
-----------------------

``make stage-cells-LEVEL``, each stage's added cells less those removed, then
the area in um2 that it added, resizes included. The spares are a row of their
own, laid by the taps stage, and the check of every stage holds them as laid.

===========================  ================  ================
stage                        p32               t35
===========================  ================  ================
netlist                      13,361  2,070.9   20,739  3,327.1
spares                          372     46.6      849    105.5
port buffers                  1,752    152.6    2,661    240.3
global placement                139     20.5    3,231    261.2
repair after placement           81     10.6       78     -0.4
clock tree                      187     43.8      486     86.4
hold repair after the tree      759     61.8      774     60.3
setup repair after the tree     969     75.5      -38    -15.4
repair after global route      -480    -18.8      156     10.3
detailed route                   28      1.4      218      8.3
total                        17,168  2,465.0   29,154  4,083.6
===========================  ================  ================

Without the spares the cell area is 2,418.4 and 3,978.1 um2 (2,397.3 and
3,996.0 in release 2.1), and utilization of the core is 72.2% and 86.7%,
73.1% and 87.1% with them (``make spare-report-LEVEL``, macros and the
partition copies counted as macros at the top). The spare flops draw 0.027 mW
in a partition and 0.066 mW at the top at the typical corner, of which the
clock wire at their pins is about 0.006 and 0.014 mW.

The top's repair after global route added 442 buffers in t35 (427 for setup,
15 for slew), against the project's own target of 300: 113 in t33, 210 in
t34, 469 in t30. It stays in the pending list. The global route's estimate
reads the top's endpoints -2.3 ps low at the median, -2.9 ps at the copies'
pins (within 3 ps, -5.3 ps in t30) and -15.3 ps over the loop's 30 pairs
(``make endpoint-slacks-hutchel_rtr`` on t35), which stays pending too.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 369c40e built p32 and t35
and signed them off (p32s, t35s). Every step passed: SIGNOFF PASS for
``rtr_port`` (28 checks) and ``hutchel_rtr`` (29 checks), flat timing, both
scan shifts, the bench, the gate check, the targets, the pin order and the
four-state check. p32's DEF is p31's byte for byte. ``structure`` and
``equiv`` found nothing to report of the spares: unloaded outputs and tied
inputs pass, and equivalence compares with ``scan_en`` at 0.

===================================  ====================  ====================
item                                 2.1 (p29s, t30s)      2.2 (p32s, t35s)
===================================  ====================  ====================
partition setup, hold (sign-off)     +25.8 ps, +4.1 ps     +31.5 ps, +3.8 ps
partition setup, hold (router)       +21.8 ps, +3.6 ps     +25.6 ps, +4.3 ps
top setup, hold (sign-off)           +54.1 ps, +5.2 ps     +48.8 ps, +6.0 ps
top setup, hold (router)             +35.8 ps, +5.7 ps     +29.9 ps, +6.7 ps
top setup (``shift``)                +1,245.6 ps           +1,229.5 ps
flat timing setup, hold              +35.8 ps, +5.7 ps     +29.9 ps, +6.7 ps
loop requests, grants (140, 295)     107.7 ps, 248.1 ps    109.7 ps, 235.8 ps
loop registers' skew (30 ps)         24.6 ps               24.3 ps
cell area (2,487 and 4,134 um2)      2,397.3, 3,996.0 um2  2,465.0, 4,083.6 um2
power (44.4 and 232 mW)              33.5, 173.0 mW        33.6, 173.5 mW
drop, partition and top              0.526%, 1.06%         0.505%, 1.06%
cells, partition and top             16,495 and 28,339     17,168 and 29,154
SLVT over all levels (25%)           12.5%                 11.9% of 97,826
===================================  ====================  ====================

The router's figures are the hand-off's reading from the constraints and from
the delivered SDC, the worst over every mode and corner (``make handoff`` on
p32 and t35: LIBERTY CHECK PASS, HANDOFF FILES PASS with both spare lists,
SDC CHECK PASS). Outlines, pins and pin order are those of 2.1, held by the
hand-off's pins rule and ``make check-pin-order``. Every view is written anew,
since both levels are new layouts.

Metal-only ECO trial (e3)
-------------------------

The trial patch (``tests/cases/eco_patch.trial.txt``) has no function: a
spare ``BUFx4f`` inserted on ``_04912_`` (a route of 115.8 um with 818 ps of
setup slack, 5 loads) and a spare ``INVx2`` pair on ``_05074_`` (102 um,
767 ps, 6 loads), all three from cluster ``spare_r032_c1231``, 2.6 to 4.6 um
from the mean of their pins. ``make eco-trial`` ran on p32 and t35 in 46 s.

===================================  ================  ================
figure                               rtr_port          hutchel_rtr
===================================  ================  ================
nets changed and rerouted            6                 0
nets held as special wiring          18,284            all
other nets moved                     0                 0
cells added, removed, resized        0, 0, 0           0, 0, 0
design-rule violations               0                 0
stage's setup, slow (before, after)  23.0, 23.0 ps     14.9, 14.9 ps
sign-off setup, hold                 +32.0, +3.8 ps    +48.8, +6.0 ps
``frozen``                           PASS (4 of 4)     open (tool row)
``equiv``, ``routing``, ``slack``    PASS              PASS
===================================  ================  ================

Sign-off's own figures for the partition give 6 nets rerouted and no cell
added, removed, resized or moved. Sign-off refuses the top variant's
``frozen``: "frozen.start is the final layout itself", since a partition's ECO
leaves the top's own DEF as released byte for byte. The row
``hutchel_rtr_eco:frozen`` in the pending list holds it, and ``make
eco-top-unchanged`` compares the two DEFs in its place (equal for e3; a copy
with one cell moved is caught). Flat timing of the pair passes (setup +29.9
ps, hold +6.7 ps, the 30 loop pairs met) with a loop skew of 24.1 ps. The two
bad patches fail ``base_layers`` (``make check-eco-cases``)::

    caught eco_patch.base_layers.cell_added.txt: FAIL  frozen       3 of 4 items passed, 34 s
    caught eco_patch.base_layers.vt_swap.txt: FAIL  frozen       3 of 4 items passed, 27 s

The stage keeps every other net's wire as released in the database rather than
reading the design back from DEF, because a database read from DEF is
extracted with more resistance on unchanged wires, which took 4.7 ps off the
top's clock in a first version (13.9 against 18.6 ps in flat timing).

Release run (r9)
----------------

r9 is a clean clone of 7325deb beside the reference lock, with ``build/``
empty. ``make signoff SIGNOFF_FLAGS=--release`` took 1,864 s and every step
passed: SIGNOFF PASS for ``rtr_port`` (29 checks) and ``hutchel_rtr`` (30
checks), with the lock and the record compared, and flat timing, both scan
shifts, the bench, the gate check, the targets, the pin order and the
four-state check. Both final DEFs are those of p32 and t35 byte for byte.
``make handoff`` then took 312 s and passed (LIBERTY CHECK PASS, HANDOFF FILES
PASS, SDC CHECK PASS). Release 2.1 builds from bde6ae3 and release 2.0 from
6da480f, as the README says; neither was rebuilt for this release.

CI on 0b9f08e, from a clean clone with an empty environment and HOME: 13
passed, 0 failed in 676 s, the two spare-list bad inputs caught.

What failed or went unchecked
-----------------------------

- The top's repair after global route (442 buffers against 300) and its
  endpoint slacks over the loop (-15.3 ps against 3 ps) stay pending.
- ``tool:`` the top variant's ``frozen`` cannot run on an unchanged top.
- The trial's sign-off ran only ``frozen``, ``equiv``, ``routing`` and
  ``slack``. DRC, LVS, antennas and electrical checks of the variants were not
  run, and no rerouted net was checked for antennas (the kit has no antenna
  rules in sign-off).
- The patch's ``gate``, ``connect``, ``cut`` and ``net`` edits were tried
  once on a patch that was not kept; no bad input covers them.
- The spare report, the ECO stage and their bad inputs need routed layouts
  and run outside CI. CI runs the spare list's check at every stage through
  global placement and its two bad inputs.
- The trial patch names nets of this synthesis (``_04912_``, ``_05074_``);
  a new synthesis may rename them.
- Reach is measured to the nearest cluster that holds every gate, not to the
  nearest spare of each function; every spare of a cluster lies within its
  outline, 3.1 by 0.54 um for a full cluster.
