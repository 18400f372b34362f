Hutchel-RTR release notes
=========================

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
--------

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
-----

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
----------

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
