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

We built the hand-off from the routed databases of runs t13 (commit 12dd4a6)
and p12 (commit 7059c9a), on which flat timing reads setup +41.1 ps and
hold +8.6 ps. The target took 113 s, each session on four threads:

=======================================  ========
step                                     time
=======================================  ========
top's timing views, three sessions       41 s
timing of both levels, six sessions      37 s
Liberty check                            11 s
files check                              19 s
=======================================  ========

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
   * - ``func.sdc``, ``shift.sdc``
     - the top's constraints by mode
     - ``constraints/hutchel_rtr``, copied
     - ``func``, ``shift``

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
   * - ``func.sdc``, ``shift.sdc``
     - the partition's budgets, which the abstract's timing was built to
     - ``constraints/rtr_port``, copied
     - ``func``, ``shift``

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
t13) and clips 85 shapes to the 253.26 x 124.2 um outline. The tile
therefore connects the block's supplies on M9 only.

Assembled GDS
-------------

The top's ``6_final.gds`` is delivered as the flow's GDS step merged it. The
files check reads it with KLayout's Python module and compares it with the
partition's own GDS. On t13 and p12 it finds:

* It has one top cell, ``hutchel_rtr``, and a cell ``rtr_port`` placed four
  times: R0 at (4.32, 0), MY at (248.94, 0), MX at (4.32, 124.2) and R180 at
  (248.94, 124.2).
* The shapes of ``rtr_port`` itself and its 223,489 cell placements are the
  same as in ``rtr_port.gds``.
* Every one of the 227 cells below ``rtr_port`` holds the same set of shapes
  in both files.
* The die boundary (layer 235/0) is 253.26 x 124.2 um in the top and
  90.612 x 59.94 um in the partition, as in the abstracts.

222 of those 227 cells, the standard cells and vias that both levels use
(``VIA_VIA12``, ``VIA_VIA23`` and so on), hold each of their shapes more than
once in the merged GDS. The merge added the partition's copy of each cell to
the top's cell of the same name. The copies coincide exactly, so the layout is
unchanged, but the file is larger than it needs to be, and a deck that reports
repeated shapes will report them. This is left open.

Checks
------

``make check-handoff`` runs two checks, and the hand-off is good only when
both end in PASS.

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

The largest difference on the views of t13 and p12 is 1.3 ps, and the
smallest fault that the check must find is the driving cell counted into the
arcs, about 25 ps. 10 ps lies between the two. The largest difference of
every level and corner is on a late clock-to-output arc.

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
     - 0.6 ps, clock to ``xb_src_flit[66]``
     - PASS
   * - ``rtr_port``
     - fast
     - 5,080
     - 0.6 ps, clock to ``xb_src_flit[88]``
     - PASS
   * - ``rtr_port``
     - typ
     - 5,080
     - 0.7 ps, clock to ``xb_src_flit[88]``
     - PASS
   * - ``hutchel_rtr``
     - slow
     - 10,746
     - 1.3 ps, clock to ``wbus_out[100]``
     - PASS
   * - ``hutchel_rtr``
     - fast
     - 10,746
     - 0.6 ps, clock to ``wbus_out[422]``
     - PASS
   * - ``hutchel_rtr``
     - typ
     - 10,746
     - 0.8 ps, clock to ``scan_out[22]``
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
and the assembled GDS as described above.

Each check has a bad input in ``tests/cases``, and
``make check-handoff-cases`` runs them on copies of the hand-off's files. A
case is caught only by a failure that the hand-off as built does not show.

.. list-table::
   :header-rows: 1

   * - case
     - edit
     - result
   * - ``handoff.arcs.setup_late_50ps.rtr_port_slow.lib.sed``
     - the setup arc of ``cfg_tbl_dim`` for a falling input 50 ps later along
       its row of 0 ps clock slew, a port that is not the worst of its group
     - caught: Liberty 366.6 ps, timed 316.5 ps
   * - ``handoff.supplies.vdd_pin_dropped.hutchel_rtr.lef.sed``
     - the VDD pin taken out of the top's abstract
     - caught: no VDD pin of USE POWER

The cases were run on the views of t13 and p12. The Liberty case names the
values of the partition's view that it edits, so it changes nothing once the
partition is routed again, and the harness then reports it as not caught. It
was rewritten for p12 for that reason. Neither check runs in CI, since CI
builds no routed database.

What is not checked
-------------------

* The top's Liberty is checked against the top timed with the partition's
  Liberty, not against flat timing. Flat timing is ``make flat-timing``.
* The clock pins' own arcs (latency, minimum period and pulse width) and the
  pins' capacitances and limits are not compared.
* The arcs are compared at one point of slew and load, not over their tables.
* Nothing checks the shift mode's timing through the views beyond their
  arcs, which the ``func`` session writes with the test controls free.
* The abstracts are not run through the tile's router, and no DRC or LVS was
  run on the delivered GDS beyond each level's sign-off.
* The Hutchel-RTR pin order is held to the top's DEF by
  ``make check-pin-order``, but no tile pin script has read it yet.
