Hutchel-RTR hand-off views
==========================

Hutchel-RTR goes to the tile as one hard block, ``hutchel_rtr``, which holds
the port partition ``rtr_port`` four times, mirrored around the spine. The
hand-off carries both levels. The tile places and times the top through its
abstract and Liberty, and the partition's views let it time the block flat or
look up the budgets that each copy was built to. Every view comes from the
routed databases of the two levels as they stand, and no layout stage runs to
make them.

Building
--------

``make handoff`` writes the views into ``build/handoff/hutchel_rtr`` and
``build/handoff/rtr_port`` and then checks them (``make check-handoff``).
``make handoff-views`` writes the views alone. The build area is never
committed.

The target reads the results below by their full path. It never runs the
layout, and it stops with a message when one of them is missing.

.. list-table::
   :header-rows: 1

   * - results
     - made by
   * - ``6_final.odb``, ``.gds``, ``.spef`` and ``.v`` of ``rtr_port``
     - ``make final-rtr_port``
   * - ``rtr_port.lef`` and ``rtr_port_{slow,fast,typ}.lib``
     - ``make views-rtr_port``
   * - ``6_final.odb``, ``.gds``, ``.spef`` and ``.v`` of ``hutchel_rtr``
     - ``make final-hutchel_rtr``

Release 2.1's hand-off is built from the routed databases of p29 and t30, at
commit bde6ae3, whose flow and design are those of 4284168. The figures of
this document come from that build unless they name another run. Flat timing
of t30 with p29 reads setup +35.8 ps and hold +5.7 ps. The views that go to
the tile are written by release run r7, a clean clone of the release commit
that runs ``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``
(run record "Release 2.1: timing margin and an estimate correlated with
extraction"). Release 2.0's hand-off was built in release run r6 from p21 and
t23.

``make handoff`` on p29 and t30 ran every step below and took 8 min 2 s,
each session on four threads, beside a sign-off run:

==============================================  ========
step                                            time
==============================================  ========
top's timing views, three sessions              16 s
plain SDC of both levels, twelve sessions       27 s
timing of both levels, six sessions             17 s
timing of the delivered SDC, twelve sessions    26 s
delivered SDC in OpenSTA, twelve sessions       347 s
Liberty check                                   10 s
files check                                     31 s
SDC check                                       4 s
==============================================  ========

OpenSTA's sessions take most of the target's time. In release run r6 ``make
handoff`` took 11 min 48 s.

Views of the top
----------------

All files are in ``build/handoff/hutchel_rtr``.

.. list-table::
   :header-rows: 1
   :widths: 22 33 30 15

   * - file
     - content
     - made from
     - corner, mode
   * - ``hutchel_rtr.gds``
     - assembled layout, the partition's GDS merged in
     - ``6_final.gds`` of ``make final-hutchel_rtr``, copied
     - all
   * - ``hutchel_rtr.lef``
     - abstract, 2,698 signal pins on M4 to M7, VDD and VSS on the M9
       straps, every layer blocked over the outline
     - ``6_final.odb``, written by the router in the typical session, supply
       pins then kept on M9
     - all
   * - ``hutchel_rtr_slow.lib``, ``_fast.lib``, ``_typ.lib``
     - timing model of the block, one cell
     - ``6_final.odb`` with ``6_final.spef`` and the partition's Liberty of
       the same corner, by ``flow/scripts/views.tcl``
     - one corner each, ``func`` with the test controls free
   * - ``hutchel_rtr.v``
     - netlist of the top, the four copies of ``rtr_port`` as instances
     - ``6_final.v`` of ``make final-hutchel_rtr``, copied
     - all
   * - ``rtr_port.v``
     - netlist of the partition, the module that those instances name
     - ``6_final.v`` of ``make final-rtr_port``, copied
     - all
   * - ``hutchel_rtr.spef``
     - parasitics of the top's own nets
     - ``6_final.spef`` of ``make final-hutchel_rtr``, copied
     - every corner
   * - ``rtr_port.spef``
     - parasitics inside the partition, read once for each copy
     - ``6_final.spef`` of ``make final-rtr_port``, copied
     - every corner
   * - ``hutchel_rtr_spares.tsv``
     - the top's own spare cells, one a line: instance, cell, function and
       place, for a metal-only ECO (integration notes, section Spare cells and
       metal-only ECOs)
     - ``6_final.odb``, by ``flow/scripts/spare_report.tcl``; the files check
       holds it to the netlist's spare instances
     - all
   * - ``hutchel_rtr_{func,shift}_{slow,fast,typ}.sdc``
     - the top's constraints as plain SDC
     - ``constraints/hutchel_rtr`` read on ``6_final.odb`` with
       ``6_final.spef`` and written by the router, by
       ``flow/scripts/handoff_sdc.tcl``
     - one mode and corner each

Views of the partition
----------------------

All files are in ``build/handoff/rtr_port``. The abstract and the Liberty are
the views that the top was built and signed off with.

.. list-table::
   :header-rows: 1
   :widths: 22 33 30 15

   * - file
     - content
     - made from
     - corner, mode
   * - ``rtr_port.gds``
     - layout of the partition
     - ``6_final.gds`` of ``make final-rtr_port``, copied
     - all
   * - ``rtr_port.lef``
     - abstract, 1,783 signal pins on M4 and M6, VDD and VSS on 11 M6 straps
       each, M1 to M6 blocked over the outline
     - ``rtr_port.lef`` of ``make views-rtr_port``, copied
     - all
   * - ``rtr_port_slow.lib``, ``_fast.lib``, ``_typ.lib``
     - timing model of the partition, one cell
     - the Liberty of ``make views-rtr_port``, copied
     - one corner each, ``func`` with the test controls free
   * - ``rtr_port.v``
     - netlist
     - ``6_final.v`` of ``make final-rtr_port``, copied
     - all
   * - ``rtr_port.spef``
     - parasitics
     - ``6_final.spef`` of ``make final-rtr_port``, copied
     - every corner
   * - ``rtr_port_spares.tsv``
     - the partition's spare cells, as for the top, in the R0 view of the
       partition
     - ``6_final.odb`` of the partition, by ``flow/scripts/spare_report.tcl``
     - all
   * - ``rtr_port_{func,shift}_{slow,fast,typ}.sdc``
     - the partition's budgets, which the abstract's timing was built to,
       as plain SDC
     - ``constraints/rtr_port`` read on ``6_final.odb`` with ``6_final.spef``
       and written by the router, by ``flow/scripts/handoff_sdc.tcl``
     - one mode and corner each

Corners
-------

=========  ========================  ==========================================
corner     cell libraries            register file
=========  ========================  ==========================================
``slow``   SS, 0.63 V, 100 C         typical view, 0.7 V, 25 C
``fast``   FF, 0.77 V, 0 C           typical view, 0.7 V, 25 C
``typ``    TT, 0.7 V, 25 C           typical view, 0.7 V, 25 C
=========  ========================  ==========================================

The register file has a typical view only. The constraints derate its cells
by 10% either way, so every figure through the macros is an estimate at all
three corners.

Timing views
------------

Each level's Liberty is written by ``write_timing_model`` in a session that
loads one corner alone. With several corners loaded, every view gets the slow
corner's clock-to-output delays. The session reads a copy of the ``func``
constraints without the ``set_driving_cell`` lines, because the model would
count the driver's delay (about 25 ps) into every arc from an input. The tile
gives its own drivers. ``scan_en`` and ``test_mode`` are left free, so each
view holds the arcs of both modes. The clock tree's latency is inside the
model and the source latency is left to the tile.

The model keeps the constraints' derates (0.95 early, 1.05 late) in its setup
and hold checks, and leaves them out of its delays, since the level above
derates a cell's delays again.

``axi_clk`` is a clock pin of its own in the top's Liberty. The model does not
know that ``axi_clk`` is ``core_clk`` divided by two with aligned rising
edges, so the tile's constraints must say so (see the integration notes,
section Clocks). Our constraints bound the two raw resets by a
``set_max_delay`` of one core cycle and give them no hold check. The Liberty
gives each of them a recovery check against its own clock, as a setup arc,
and no hold arc.

Parasitics
----------

The platform's extraction rules hold a single RC model, and the router
extracts that model alone. Each level therefore has one SPEF, and the same
file holds at the slow, the fast and the typical corner. Only the cell
libraries differ between corners. The files are named without a corner for
that reason. The top's file holds the top's own nets. The partition's file is
read once for each copy with its instance path (``u_port_north``,
``u_port_east``, ``u_port_south``, ``u_port_west``), and the top's folder
carries a copy of it for that use.

Plain SDC
---------

Our constraints (``constraints/LEVEL/MODE.sdc``) source the sign-off
command's SDC helper, which the tile's timer does not have. The helper gives
each port delay against the mean clock arrival of the level's registers, as a
``-reference_pin`` on the register nearest that mean once the clock tree is
built. The hand-off therefore carries SDC that the router writes from the
constraints. A session loads one corner, reads ``6_final.odb`` and
``6_final.spef``, sets ``::clock_tree_built``, reads the constraints,
propagates the clocks and writes them back with ``write_sdc -digits 6``.
Each file holds SDC commands alone, with every value in ps: the clocks,
propagated, their uncertainty, the derates, the case analysis of
``scan_en`` and ``test_mode``, the drivers and loads, a delay of each port
with its reference register, and the resets' ``set_max_delay`` and
``set_false_path``. No file sources anything or holds a variable, a procedure
or a path. The two header lines name the writing tool and the libraries by
file name. The partition's files hold its budgets.

In ``shift`` the constraints hold ``test_mode`` at 1, and with it the ``SE``
pin of every clock gate (72 in the partition, 138 at the top). An ASAP7 clock
gate has an unconditional ``CLK`` to ``GCLK`` arc and two conditional ones that
carry the falling edge alone, and OpenSTA turns the unconditional arc off
while a condition holds. A gate held open would then pass no rising edge
there, and every register behind it would go untimed. The writing session
therefore moves the constant from the port to its loads other than the gates'
``SE`` pins (the copies' ``test_mode`` pins at the top, none in the partition)
and turns off each gate's ``CLK`` to ``SE`` check with ``set_disable_timing``,
as the constant did. It stops if any gate pin is still held at 1. The router
times the rewritten file as it times the constraints, and the ``func`` files
are not touched.

The helper picks the reference register at the corner that is loaded, and it
picks a different register at each corner (p29 and t30):

===============  ===========  ===============================================
level            clock        reference register (``.../CLK``), slow / fast /
                              typ
===============  ===========  ===============================================
``rtr_port``     core_clk     ``u_logic.u_translate.g_dimension[1].``
                              ``g_entry[25].threshold_q[8]``,
                              ``u_logic.g_vc[1].u_vc.u_queue.storage[188]``,
                              ``u_logic.g_vc[3].u_vc.u_queue.storage[189]``
``hutchel_rtr``  core_clk     ``u_wbus_pipe.stage1_q[401]``,
                              ``u_local.g_vc[3].u_vc.u_queue.storage[307]``,
                              ``u_wbus_pipe.stage1_q[225]``
``hutchel_rtr``  axi_clk      ``u_axi_slave.rdata_q[16]``,
                              ``u_axi_slave.rdata_q[30]``,
                              ``u_axi_slave.resp_q[0]``
===============  ===========  ===============================================

Both modes pick the same registers. In release 2.0 each corner's ``core_clk``
register at the top stood behind a clock gate, which is one more reason for
the rewrite of ``test_mode`` above. One file for a mode does not serve all
three corners. With the slow corner's register in the fast corner's file (the
case ``slow_reference_register`` below), the partition's worst ``func`` setup
slack moved from +67.9 to +65.0 ps, its hold slack from +3.6 to +0.7 ps, and
endpoints by up to 12.7 ps (p29). The hand-off
therefore has a file for each mode and corner, ``LEVEL_MODE_CORNER.sdc``, and
the tile reads the file of the scene that it times. It reads that file alone
and sources nothing else. In our timer, the loads that an SDC sets are timed
right only when the parasitics are read after it, so the check reads the SPEF
before and after the SDC.

Abstract of the top
-------------------

The router writes the top's abstract as it wrote the partition's, with every
layer that the block uses blocked over its outline. The top's grid has its
pins on M9 (``PDN_TOP_LAYER``), but the written abstract also made supply pins
of the M7 strap ends on the north and south edges (0.544 x 0.032 um) and of
the edge of the M8 VSS strap along the north edge, and its M9 straps and
blockages reached up to 23 nm past the die, as the layout's straps do.
``flow/scripts/abstract_supplies.py`` keeps the 35 VDD and 35 VSS straps on
M9 as the supply pins, drops the other shapes (136 of VDD and 145 of VSS in
t23) and clips 85 shapes to the 253.26 x 124.2 um outline. The tile
therefore connects the block's supplies on M9 only.

Assembled GDS
-------------

The flow's GDS step builds the top from its final DEF, reads the platform's
cell libraries into it and then the partition's ``6_final.gds``. At that point
the top's layout already holds every standard cell and every via that its own
DEF uses, and KLayout's reader adds the shapes of a cell that it reads to the
cell of the same name. Each cell that both levels use therefore came out with
its shapes twice, once from each level. The Makefile follows the flow's merge
with a step of its own (``flow/scripts/gds_shared_cells.py``), which writes the
top's ``6_final.gds`` again from the merged file. Every cell below
``rtr_port`` must then hold its shapes exactly once or exactly twice over the
partition's own copy, and a doubled cell is given the partition's copy alone.
Anything else is a clash between the two levels' definitions and stops the
build. The step depends on the partition's GDS, so a new partition GDS merges
the top again. The partition's own GDS is not touched.

The files check reads the top's GDS with KLayout's Python module and compares
it with the partition's. On the top of t30 merged with this step, and p29, it
finds:

* It has one top cell, ``hutchel_rtr``, and a cell ``rtr_port`` placed four
  times: R0 at (4.32, 0), MY at (248.94, 0), MX at (4.32, 124.2) and R180 at
  (248.94, 124.2).
* The shapes of ``rtr_port`` itself and its 230,180 cell placements are the
  same as in ``rtr_port.gds``.
* Every one of the 225 cells below ``rtr_port`` holds each of its shapes as
  many times as in ``rtr_port.gds``.
* The die boundary (layer 235/0) is 253.26 x 124.2 um in the top and
  90.612 x 59.94 um in the partition, as in the abstracts.

The merge of t14 before and after the step compares as follows. This
comparison was not repeated on t23. The step found 216 of the 221 cells below
``rtr_port`` twice in the flow's merge and 5 once. The top cell and ``rtr_port`` hold the same shapes and placements in
both files, and after the step each of the 207 standard cells below
``rtr_port`` is the same as in the platform's library (the other 14 are vias
and the register file). Sign-off's DRC and LVS of the top pass on the GDS after the
step, with 98,449 markers in the 15 rules that stock blocks break (t14s, on
the 68 of 338 windows that the deck drew). A tiled XOR of the flattened top
before and after the step, and DRC on the flow's merge, were run on r2's
layouts only: the XOR found no difference on any of its 50 layers, and DRC
gave the same 98,505 markers on both files.

.. list-table::
   :header-rows: 1

   * - item
     - flow's merge
     - after the step
   * - cells defined in the file, each once
     - 288
     - 288
   * - cells below ``rtr_port`` with each shape as often as in ``rtr_port.gds``
     - 5 of 221
     - 221 of 221
   * - shapes in the 286 cells other than ``hutchel_rtr`` and ``rtr_port``
     - 67,015
     - 43,560
   * - size of the file
     - 78.9 MB
     - 77.3 MB

Note that some standard cells of the ASAP7 libraries repeat a shape in their
own layout (42 of the RVT library). Those repeats are the library's and stay,
so a repeated shape is judged against the same cell in the partition's GDS.

Checks
------

``make check-handoff`` runs three checks, and the hand-off is good only when
all three end in PASS. On the views of p29 and t30 all three pass (LIBERTY
CHECK PASS, HANDOFF FILES PASS, SDC CHECK PASS).

The Liberty check (``flow/checks/liberty_check.py``) compares every arc of
each level's Liberty with the timing of that level's routed database at the
same corner. For each level and corner the router times ``6_final.odb`` with
``6_final.spef`` in a session of its own, set up as the view's session was
(``flow/scripts/handoff_arcs.tcl``). For every port it takes the worst path of
each kind and edge:

* for an input, the setup and hold check against each clock that captures it,
  as data delay plus check time less the capturing register's clock latency,
  with the derates
* for an output, the clock-to-output delay from each launching clock, latest
  and earliest, without the derates
* for an output that an input drives through the level (the partition's
  weight-bus feedthroughs), the delay through, latest and earliest

Each arc of the Liberty is read at 0 ps slew on every input and clock pin and
5 fF on every output, the load that the constraints give most outputs. The
output pin's own capacitance is added to the load, as the timer does when it
reads the view. An arc fails when the two figures are more than 10 ps apart,
when one side has an arc that the other lacks, and when a port is in none of
the interface groups of ``flow/checks/handoff.toml``. A file that cannot be
read, or a table timed for another level, corner or point, fails the check. A
timing session that fails or runs past its 30 minutes leaves no table, and the
check stops there.

The largest difference on the views of p29 and t30 is 0.7 ps, and the
smallest fault that the check must find is the driving cell counted into the
arcs, about 25 ps. 10 ps lies between the two. On the views of p28 and t29 the
check failed on ten setup arcs of ``cfg_my_y``, whose worst path ran through a
full adder (FAx1) from its carry output to its sum output: the view leaves
that arc of the cell out, and read those arcs up to 17.2 ps short. Release 2.1
uses no FAx1. On the views of p21 and t23 the largest difference was 5.5 ps,
on the hold arc of a rising ``cfg_my_y[5]``. The report gives each difference to 0.1 ps, so some rows
below name more than one port.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - arcs
     - largest difference
     - verdict
   * - ``rtr_port``
     - slow
     - 5,080
     - 5.4 ps, hold of ``cfg_my_y[5]``
     - PASS
   * - ``rtr_port``
     - fast
     - 5,080
     - 4.1 ps, hold of ``cfg_my_y[5]``
     - PASS
   * - ``rtr_port``
     - typ
     - 5,080
     - 5.5 ps, hold of ``cfg_my_y[5]``
     - PASS
   * - ``hutchel_rtr``
     - slow
     - 10,746
     - 1.1 ps, clock to ``wbus_out[383]`` and ``scan_out[28]``
     - PASS
   * - ``hutchel_rtr``
     - fast
     - 10,746
     - 0.6 ps, clock to ``local_tx_flit[117]``, ``scan_out[41]`` and
       ``wbus_out[397]``
     - PASS
   * - ``hutchel_rtr``
     - typ
     - 10,746
     - 0.8 ps, clock to ``local_tx_flit[126]`` and ``scan_out[35]``
     - PASS

The report (``build/handoff/check/liberty.txt``) gives, for each group of
ports and kind of arc, the worst timed arc beside the Liberty's figure and the
largest difference in the group. Eleven of the top's inputs have no arc on
either side, the two clocks and the nine AXI address and write data bits that
no register reads (listed as unread inputs in the top's sign-off
configuration).

The files check (``flow/checks/handoff_files.py``) finds every file of both
folders in place and not empty, and the SDC copies equal to the constraints.
It reads each abstract for one macro of the level's name, every shape inside
its outline and VDD and VSS on the grid's pin layer alone (M9 at the top, M6
in the partition). It finds the same ports with the same directions in the
netlist, the abstract and the three Liberty files of each level, the top's
netlist instantiating ``rtr_port`` four times, each SPEF naming its design,
and the assembled GDS as described above. A cell below ``rtr_port`` that holds
a shape more often than the partition's GDS fails the check, and so does any
cell of either GDS that another cell of another name repeats whole, with the
same shapes on every layer, each as often, and the same cells at the same
points. Library cells that repeat or share some shapes stay apart, and the
register file's empty cell is left out.

Release 2.1 is a new build of both levels with the function of release 2.0,
with the allocator's state held inverted beside its pins, new repair margins
and clock-tree cells, and fitted wire estimates, on the outlines of release
1.2.1. Every view of both folders is therefore written anew and differs from
2.0's. ``[[files.new]]`` in
``flow/checks/handoff.toml`` lists the views with that reason, and the report
repeats it. A view that no entry lists, an entry without a reason and an
entry whose pattern matches no view fail the check. The digest rule of
releases 1.2 and 1.2.1, which held the partition to 1.1's files, is retired.

What the tile and the chip above depend on must stay: the outlines, the pins
of both abstracts and the top's pin order. The pins rule compares each
level's abstract with a table of release 1.2.1's pins:

===============  ==================================================  =====
level            table                                               pins
===============  ==================================================  =====
``rtr_port``     ``flow/checks/handoff_pins_1_2_1_rtr_port.tsv``     1,785
``hutchel_rtr``  ``flow/checks/handoff_pins_1_2_1_hutchel_rtr.tsv``  2,700
===============  ==================================================  =====

``flow/checks/handoff_pins.py --write`` wrote both tables from the abstracts
of release run r5, a clean clone of commit 8e19866. A table holds the macro's
``SIZE`` and, for every pin, its name, ``DIRECTION`` and ``USE`` and the
``LAYER`` and ``RECT`` of each ``PORT``, as the text of the LEF. The rule
fails on another ``SIZE`` and on a pin that is missing, added, moved, on
another layer, of another size or of another direction or use, and the
failure names the first four such pins. A missing table and a line of the
abstract that the reader does not know fail it too. The top's pin order is
held by ``make check-pin-order`` (see the Hutchel-RTR pin order).

The SDC check (``flow/checks/sdc_check.py``) compares each delivered SDC with
the constraints it was written from. The session that writes a file also
times the level from the constraints. A fresh session of the same script then
reads the routed database, the parasitics and the delivered file alone, with
no tree flag and nothing sourced, and times the level at the same corner. Each
session lists every endpoint's worst setup and hold slack and counts the input
and output ports that ``check_setup`` finds without a delay. The check fails
when any endpoint's setup or hold slack differs by more than 0.5 ps, when an
endpoint has a slack in one run and not in the other, or when the counts
differ.
It also fails a file that runs anything but SDC commands and the object
queries in their brackets, takes a variable, names a path or another design,
or creates no clock. A missing or unreadable table, a session that fails and
a table of another level, mode or corner fail it too.

OpenSTA (``sta`` 3.1.0) reads every delivered file a second time, with the
level's ``6_final.v``, its SPEF and the Liberty of the corner (at the top with
the partition's view of that corner), in ``flow/scripts/handoff_sdc_sta.tcl``.
A warning while it reads the file stops the session and fails the check. Its
worst setup and hold slack at each level, mode and corner must be met and no
more than the same 0.5 ps below the router's from the constraints. An
endpoint that one reader times and the other does not fails the check, in
either mode, unless ``[[sdc.one_reader]]`` in ``flow/checks/handoff.toml``
lists its class with the reader, a name pattern and the cause (reported as
``LISTED``). Its endpoint slacks are compared with the router's too, and the
endpoints that differ by more than 0.5 ps are listed as ``DIFFERS`` with their
count and the largest difference, without failing the check:

* ``tool:`` at ports whose delay is referred to a register's clock pin,
  OpenSTA takes that pin's clock late for setup and early for hold, where the
  capturing side's early and late arrival belong, so its slack there is higher
  by about the spread between the pin's early and late arrival.
  ``tests/cases/opensta/reference_pin_output`` shows it on two registers. On
  ``ft_outer_out[102]`` of the partition at the slow corner OpenSTA reads
  85.0 ps of setup slack against the router's 50.6 ps. This is the largest
  difference: up to 34.4 ps in the partition and 41.7 ps at the top (at
  ``scan_out[22]``), and OpenSTA's slack at these ports is never lower by
  more than 0.02 ps. The partition's worst setup endpoint in both readers is
  such a port, ``sa_last[1]``, so OpenSTA's worst setup slack lies 12.9 to
  24.0 ps above the router's in both modes. The one exception is ``func`` at
  the slow corner, where ``sa_last[1]`` reads -3.397 ps in the router and
  +20.603 ps in OpenSTA, and OpenSTA's worst, 4.5 ps above the router's, is
  +1.104 ps at the ``ren_in`` pin of a register file.
* At registers and the copies' pins OpenSTA differs by up to 19.8 ps of setup
  and 23.3 ps of hold, since the router corrects a cell's delay when several
  of its inputs switch together and OpenSTA does not.
* The full adders' carry outputs (``CON``, 51 in the partition and 36 at the
  top, in both modes) are timed by the router alone, which lists an output
  pin that drives no net as an endpoint with the slack of the paths through
  it. OpenSTA times those paths at their endpoints. This is the one listed
  class.

``tests/cases/opensta/clock_gate_held`` shows OpenSTA's reading of a clock
gate held open (``tool:``, worked round in the plain SDC as described there),
and ``make check-opensta-cases`` runs both cases and fails once a fault no
longer shows. With the installed OpenSTA both faults still show (2 OpenSTA
faults, 0 not shown). Before the rewrite OpenSTA left 1,526 endpoints of the
partition and 3,195 of the top untimed in ``shift`` (release run r4 of 1.2),
all behind clock gates but the ``CON`` pins, and read up to 192 ps more hold
slack at registers whose worst path starts behind a gate.

On the views of p29 and t30 every file reads without a warning. In ``shift``
both readers' worst slacks at the top agree within 0.05 ps. OpenSTA's worst
slacks lie between 0.10 ps below the router's (the partition's hold in
``func`` at the slow corner, 22.183 ps against 22.284 ps) and 23.9 ps above
them (the top's setup in ``func`` at the typical corner, 291.727 ps against
267.819 ps). The table of both readings is ``build/handoff/check/sdc.txt``.

The delivered files reproduce the constraints to the 6 decimals they are
written with, and on the databases of p29 and t30 every endpoint agreed
exactly. A reference register taken at another corner moves endpoint slacks
by up to 12.7 ps (p29), and the other slack cases below move them by more.
0.5 ps lies between rounding and the smallest error that matters.

============  =====  ======  ======  =======  ==========  ==========  =======  =======  =====
level         mode   corner  timed   untimed  setup       SDC         hold     SDC      apart
============  =====  ======  ======  =======  ==========  ==========  =======  =======  =====
``rtr_port``  func   slow    7,648   0        +21.769     +21.769     +22.284  +22.284  0.000
``rtr_port``  func   fast    7,648   0        +67.866     +67.866     +3.642   +3.642   0.000
``rtr_port``  func   typ     7,648   0        +52.367     +52.367     +17.280  +17.280  0.000
``rtr_port``  shift  slow    7,648   72       +1,281.769  +1,281.769  +22.284  +22.284  0.000
``rtr_port``  shift  fast    7,648   72       +1,327.866  +1,327.866  +3.642   +3.642   0.000
``rtr_port``  shift  typ     7,648   72       +1,312.367  +1,312.367  +17.280  +17.280  0.000
``hutchel``   func   slow    13,600  1,045    +35.760     +35.760     +19.438  +19.438  0.000
``hutchel``   func   fast    13,600  1,045    +324.476    +324.476    +5.688   +5.688   0.000
``hutchel``   func   typ     13,600  1,045    +267.819    +267.819    +13.052  +13.052  0.000
``hutchel``   shift  slow    13,600  1,183    +1,245.211  +1,245.211  +19.438  +19.438  0.000
``hutchel``   shift  fast    13,600  1,183    +1,246.448  +1,246.448  +5.688   +5.688   0.000
``hutchel``   shift  typ     13,600  1,183    +1,245.423  +1,245.423  +13.052  +13.052  0.000
============  =====  ======  ======  =======  ==========  ==========  =======  =======  =====

The slacks are in ps, first from the constraints and then from the delivered
SDC, and apart is the largest difference at one endpoint. ``hutchel`` stands
for ``hutchel_rtr``. The table is the router's part of the SDC check's report
on the views of p29 and t30. The untimed endpoints have no slack. The top's
are the 1,024 weight-bus feedthrough outputs of the four copies, whose paths
the partition's Liberty carries as arcs through the copy, the write clock
pins of the local port's twelve register files and the nine unread AXI
inputs, and in ``shift`` also the clock gates' ``SE`` pins, whose checks the
file turns off (138). The partition has none in ``func``, and in ``shift``
its 72 gates' ``SE`` pins. These figures come from the router's timing of the
routed database with its own extraction, not from sign-off's, so they are not
the sign-off slacks of the README.

The SDC check holds the router's reading of each file to the router's reading
of the constraints, OpenSTA's worst slack to at least 0 ps and no more than
0.5 ps below the router's from the constraints, and, from release 2.1 on, the
router's own worst setup slack to at least +10 ps and its worst hold slack to
at least 0 ps, from the constraints and from each file. The partition's
worst is +21.769 ps in ``func`` at the slow corner. Release 2.0's partition
read -3.397 ps there (p21), which this rule fails, as the SDC check of that
hand-off shows when it is run again with the rule.

Each check has a bad input in ``tests/cases``, and
``make check-handoff-cases`` runs them on copies of the hand-off's files. A
case is caught only by a failure that the hand-off as built does not show.

.. list-table::
   :header-rows: 1

   * - case
     - edit
     - result
   * - ``handoff.arcs.setup_late_50ps.rtr_port_slow.lib.py``
     - the setup arc of ``cfg_tbl_dim`` for a falling input 50 ps later along
       its row of 0 ps clock slew, a port that is not the worst of its group
     - caught: Liberty 397.0 ps, timed 347.0 ps
   * - ``handoff.supplies.vdd_pin_dropped.hutchel_rtr.lef.sed``
     - the VDD pin taken out of the top's abstract
     - caught: no VDD pin of USE POWER, and the pins rule fails too
   * - ``handoff.gds.library_cells_twice.hutchel_rtr.gds.py``
     - every cell below ``rtr_port`` holds its shapes twice, as the flow's
       merge wrote them
     - caught: 224 cells repeat shapes (27,660 shapes more than in
       ``rtr_port.gds``)
   * - ``handoff.pins.pin_moved.rtr_port.lef.sed``
     - the M4 pin ``cfg_connect[0]`` of the partition's abstract moved one
       track (48 nm) north, onto a free track
     - caught: 1 of 1,785 pins differs, moved by (0, 0.048) um
   * - ``handoff.pins.pin_renamed.hutchel_rtr.lef.sed``
     - the top's ``s_axi_wstrb[0]`` written as the flat name
       ``s_axi_wstrb_0_``
     - caught: ``s_axi_wstrb[0]`` missing and ``s_axi_wstrb_0_`` added, and
       the ports rule fails too
   * - ``handoff.pins.antenna_unread.rtr_port.lef.sed``
     - an ``ANTENNAGATEAREA`` statement in the pin ``cfg_connect[1]``, which
       the pins rule's reader does not know
     - caught: line 24 of the abstract not read
   * - ``handoff.gds.top_library_cell_twice.hutchel_rtr.gds.py``
     - the standard cell that the top alone places most often
       (``TIELOx1_ASAP7_75t_L``) copied under another name, and every other
       placement of it taking the copy
     - caught: 1 cell defined again under another name
   * - ``handoff.plain.helper_sourced.rtr_port_func_slow.sdc.sed``
     - ``source /opt/signoff/sdc.tcl`` after ``current_design``, which
       changes no slack
     - caught: line 7 names a path, and runs ``source``
   * - ``handoff.slack.period_1240.hutchel_rtr_func_slow.sdc.sed``
     - ``core_clk`` at 1240 ps instead of 1250 ps
     - caught: setup of 13,596 endpoints apart, ``scan_out[55]`` 1042.3 ps
       against 1022.3 ps
   * - ``handoff.delays.stat_output_dropped.rtr_port_shift_fast.sdc.sed``
     - the maximum output delay of ``stat_corrected[0]`` taken out
     - caught: 1 output port without a delay against 0, and its setup untimed
   * - ``handoff.endpoints.test_mode_held_at_gates.rtr_port_shift_slow.sdc.sed``
     - ``test_mode`` held at 1 at the port again, as the constraints hold it,
       so that every clock gate's ``SE`` pin is held
     - caught in OpenSTA: 3,050 endpoints timed in the router alone in no
       listed class
   * - ``handoff.slack.reference_pin_dropped.rtr_port_func_typ.sdc.sed``
     - every input delay without its reference register, so that it counts
       from the ideal clock edge
     - caught: setup of 2,645 endpoints apart
   * - ``handoff.slack.slow_reference_register.rtr_port_func_fast.sdc.py``
     - the slow corner's reference register in the fast corner's file
     - caught: setup of 2,537 endpoints apart, ``rx_credit[3]`` 350.1 ps
       against 337.3 ps
   * - ``handoff.read.clock_bracket_open.hutchel_rtr_shift_typ.sdc.sed``
     - the closing bracket of ``create_clock`` taken out, so that the timer
       cannot read the file
     - caught: the session stops and leaves no table
   * - ``handoff.read.delay_on_missing_port.rtr_port_func_typ.sdc.sed``
     - a minimum output delay on ``stat_corrected[16]``, a port that the
       partition lacks
     - caught in OpenSTA alone: its session stops on the warning and leaves
       no table, while the router drops the line with a warning and agrees
   * - ``handoff.worst.period_1230.hutchel_rtr_func_slow.sdc.sed``
     - the clock period taken 20 ps below 1.25 ns
     - caught in OpenSTA by its worst slack: setup 16.150 ps against the
       router's 35.760 ps from the constraints, and the router fails the
       same file on its endpoints' slack
   * - ``handoff.margin.period_1230.rtr_port_func_slow.sdc.sed``
     - the partition's clock period taken 20 ps below 1.25 ns
     - caught: the router's worst setup slack from the file 1.769 ps, below
       the margin of 10 ps

A ``.sed`` case is a sed script. A ``.py`` case reads the file and writes the
edited copy, for a GDS or for an edit that must find its values in the file
as built, so that it holds on the next layout too. The results above are from
``make check-handoff-cases`` on the views that ``make handoff`` wrote from p29
and t30. It ran all 17 cases together and caught every one (17 bad hand-off
inputs, 0 not caught) in 14 min 15 s. An output delay dropped from the file
(``stat_output_dropped``) is seen by the router's reading alone, since
OpenSTA's count of ports without delays stays at 0 for it. The cases
``stat_output_dropped`` and ``delay_on_missing_port`` name a port, which
stays, and the others find what they edit. Every SDC case is read by the
router and by OpenSTA, and the rows above give the router's result unless
they say otherwise. No hand-off check runs in CI, since CI builds no routed
database.

What is not checked
-------------------

* The top's Liberty is checked against the top timed with the partition's
  Liberty, not against flat timing. Flat timing is ``make flat-timing``.
* The clock pins' own arcs (latency, minimum period and pulse width) and the
  pins' capacitances and limits are not compared.
* The arcs are compared at one point of slew and load, not over their tables.
* Nothing checks the shift mode's timing through the views beyond their
  arcs, which the ``func`` session writes with the test controls free.
* ``make check-opensta-cases`` is not part of ``make handoff``, and runs
  OpenSTA's two faults on their own few cells.
* The SDC check times each file in the router that wrote it and in OpenSTA.
  A stock OpenROAD (26Q2) read p12's ``rtr_port_func_slow.sdc`` once by hand,
  on p12's ``6_final.def`` and ``6_final.spef``, with no warning, and gave
  setup +12.345 ps and hold +28.418 ps against +12.390 and +28.431 ps in the
  router. No other timer has read the files of p29 and t30, and ``make
  handoff`` does not repeat that run.
* The SDC check compares worst slacks by endpoint. A changed port delay goes
  unseen where the port's paths are the worst at no endpoint, before or after
  the change.
* ``check_setup`` findings other than ports without delays are not compared.
* The pins rule compares the abstracts' pins and ``SIZE`` alone. Their
  blockages (``OBS``), ``FOREIGN`` and ``CLASS`` are not compared with
  release 1.2.1's.
* The abstracts are not run through the tile's router, and no DRC or LVS was
  run on the delivered GDS beyond each level's sign-off.
* The Hutchel-RTR pin order is held to the top's DEF by
  ``make check-pin-order``, but no tile pin script has read it yet.
