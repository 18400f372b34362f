Runs
====

Each row is one run of the flow that decided something. Slack is setup at the
slow corner (SS, 0.63 V, 100 C) with 5% derate and 40 ps uncertainty; before
the clock tree it uses ideal clocks and placement estimates. Hold is judged
only after the clock tree. Area is cells, taps and macros as placed. The record of
each run is the file named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - p1
     - rtr_port
     - before 9c79130
     - detailed placement
     - -56
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - partition_first_placement.rst
   * - p2
     - rtr_port
     - 9c79130
     - detailed placement
     - +23.8
     - 0
     - not run
     - not run
     - not run
     - 3,420 (62.8% of the core)
     - partition_first_placement.rst
   * - p3
     - rtr_port
     - 207655c
     - clock tree and repair
     - +6.3
     - 0
     - +8.3
     - not run
     - not run
     - 2,298 + 1,226
     - partition_first_route.rst
   * - p4
     - rtr_port
     - 207655c
     - global route and repair
     - +8.8
     - 0
     - +3.7
     - 2 tracks
     - not run
     - 2,326 + 1,226
     - partition_first_route.rst
   * - p5
     - rtr_port
     - 207655c
     - GDS, sign-off
     - +9.3
     - 0
     - +5.3
     - 2 tracks
     - 0
     - 2,327 + 1,226
     - partition_first_route.rst
   * - t1
     - hutchel_rtr
     - 207655c
     - detailed placement
     - +39.6
     - 0
     - not run
     - not run
     - not run
     - 3,947 + 1,226 and four partitions
     - top_first_placement.rst
   * - p6
     - rtr_port
     - 88ffd5c
     - GDS, sign-off
     - +15.7
     - 0
     - +6.0
     - 2 tracks
     - 0
     - 2,356 + 1,226
     - partition_reshape.rst
   * - t2
     - hutchel_rtr
     - 88ffd5c
     - detailed placement
     - +29.5
     - 0
     - not run
     - not run
     - not run
     - not kept
     - partition_reshape.rst
   * - t3
     - hutchel_rtr
     - after 9b47798
     - clock tree; global route failed
     - +19.5 after the tree
     - 0
     - +10.0
     - 6,825 (failed)
     - not run
     - 4,168 + 1,226 and four partitions
     - top_first_route_attempt.rst
   * - p7
     - rtr_port
     - bca6091
     - whole sign-off, SIGNOFF PASS
     - +20.5
     - 0
     - +2.6
     - 2 tracks
     - 0
     - 2,356 + 1,226
     - signoff_rtr_port.rst
   * - t4
     - hutchel_rtr
     - 5691e43
     - final, GDS
     - +29.1
     - 0
     - +11.4
     - 0
     - 0
     - 3,933 + 1,226 and four partitions
     - top_first_route.rst
   * - p8
     - rtr_port
     - 60e5839
     - final, GDS and views
     - +10.8
     - 0
     - +9.4
     - 0
     - 0
     - 2,403 + 1,226
     - budgets_from_flat_timing.rst
   * - t5
     - hutchel_rtr
     - 60e5839
     - final, GDS
     - +79.5
     - 0
     - +10.4
     - 0
     - 0
     - 3,898 + 1,226 and four partitions
     - budgets_from_flat_timing.rst
   * - t6
     - hutchel_rtr
     - 695a3fe
     - final, GDS
     - +30.8 (flat)
     - 0
     - +10.2 (flat)
     - 0
     - 0
     - 3,966 + 1,226 and four partitions
     - budgets_from_flat_timing.rst
   * - p9
     - rtr_port
     - 60e5839
     - whole sign-off, SIGNOFF PASS
     - +13.2
     - 0
     - +5.8
     - 0
     - 0
     - 2,403 + 1,226
     - signoff_both_levels.rst
   * - t6s
     - hutchel_rtr
     - 695a3fe
     - whole sign-off, SIGNOFF FAIL (ir, electrical)
     - +54.1
     - 0
     - +9.8
     - 0
     - 0
     - 3,966 + 1,226 and four partitions
     - signoff_both_levels.rst
   * - t7
     - hutchel_rtr
     - 58054c1
     - final, GDS
     - +8.4 (flat)
     - 0
     - +10.3 (flat)
     - 0
     - 0
     - 3,907 + 1,226 and four partitions
     - budgets_from_flat_timing.rst
   * - p10
     - rtr_port
     - 58054c1
     - whole sign-off with the top's feed, SIGNOFF PASS
     - +13.2
     - 0
     - +5.8
     - 0
     - 0
     - 2,403 + 1,226
     - signoff_both_levels.rst
   * - t7s
     - hutchel_rtr
     - 58054c1
     - whole sign-off, SIGNOFF FAIL (ir)
     - +28.4
     - 0
     - +10.5
     - 0
     - 0
     - 3,907 + 1,226 and four partitions
     - signoff_both_levels.rst
   * - e1
     - hutchel_rtr
     - 58054c1 and M7 over the local macros
     - final, power and ir only
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     - 3,927 + 1,226 and four partitions
     - signoff_both_levels.rst
   * - p11
     - rtr_port
     - f0cdaa9
     - whole sign-off with the top's feed, SIGNOFF PASS
     - +10.7
     - 0
     - +3.2
     - 0
     - 0
     - 2,411 + 1,226
     - outline_at_52.rst
   * - t8
     - hutchel_rtr
     - 9c2202d
     - final, GDS
     - +22.3 (flat)
     - 0
     - +8.8 (flat)
     - 0
     - 0
     - 3,849 + 1,226 and four partitions
     - outline_at_52.rst
   * - t9
     - hutchel_rtr
     - 9c2202d and every partition pin held in the budget view
     - detailed route, 2 markers left, extraction refused
     - +0.5 (global route)
     - 0
     - +18.9 (global route)
     - 0
     - 2
     - 4,083 + 1,226 and four partitions
     - outline_at_52.rst
   * - t10
     - hutchel_rtr
     - 0d5aa33
     - detailed route, 1,166 markers at the east crossbar fence
     - +8.3 (global route)
     - 0
     - +25.9 (global route)
     - 0
     - 1,166
     - 3,989 + 1,226 and four partitions
     - outline_at_52.rst
   * - t11
     - hutchel_rtr
     - f8907ef and crossbar fences at 45%
     - final, GDS
     - +25.3 (flat)
     - 0
     - +10.2 (flat)
     - 0
     - 0
     - 3,988 + 1,226 and four partitions
     - outline_at_52.rst
   * - t12
     - hutchel_rtr
     - t11 and BUFx4 weight-bus input buffers
     - final, GDS
     - +25.3 (flat)
     - 0
     - +9.8 (flat)
     - 0
     - 0
     - 3,941 + 1,226 and four partitions
     - outline_at_52.rst
   * - t13
     - hutchel_rtr
     - 12dd4a6
     - final, GDS, flat timing passes
     - +41.1 (flat)
     - 0
     - +8.6 (flat)
     - 0
     - 0
     - 3,951 + 1,226 and four partitions
     - outline_at_52.rst
   * - p12
     - rtr_port
     - 7059c9a
     - whole sign-off with the top's feed, SIGNOFF PASS
     - +14.2
     - 0
     - +3.9
     - 0
     - 0
     - 2,398 + 1,226
     - outline_at_52.rst
   * - t13s
     - hutchel_rtr
     - 12dd4a6
     - whole sign-off, SIGNOFF FAIL only on a stale pending row (the drop passes)
     - +56.0
     - 0
     - +8.2
     - 0
     - 0
     - 3,951 + 1,226 and four partitions
     - outline_at_52.rst
   * - r1
     - both
     - 7557057
     - make signoff from a clean checkout: SIGNOFF PASS at both levels, targets without bench logs
     - +14.2 and +56.0
     - 0
     - +3.9 and +8.2
     - 0
     - 0
     - as p12 and t13
     - release_1_0.rst
   * - r2
     - both
     - 49ea90d
     - make signoff and make handoff from a clean checkout, SIGNOFF PASS at both levels and every script, release 1.0
     - +14.2 and +56.0
     - 0
     - +3.9 and +8.2
     - 0
     - 0
     - as p12 and t13
     - release_1_0.rst
   * - p13
     - rtr_port
     - 7a2243e
     - final, views, with the transmit pins in reverse bit order; sign-off timing passes
     - +6.8
     - 0
     - +0.5
     - 0
     - 0
     - 2,410 + 1,226
     - link_bit_order.rst
   * - t14
     - hutchel_rtr
     - 7a2243e
     - final, GDS, flat timing passes, 0 crossing pairs on every link
     - +33.2 (flat)
     - 0
     - +8.9 (flat)
     - 0
     - 0
     - 4,012 + 1,226 and four partitions
     - link_bit_order.rst
   * - p13s
     - rtr_port
     - eac8f22
     - whole sign-off of p13 with the top's feed, SIGNOFF PASS (27 checks, figures recorded)
     - +6.8
     - 0
     - +0.5
     - 0
     - 0
     - 2,410 + 1,226
     - release_1_1.rst
   * - t14s
     - hutchel_rtr
     - eac8f22
     - whole sign-off of t14, SIGNOFF PASS (29 checks, figures recorded), every script passes
     - +54.1
     - 0
     - +10.1
     - 0
     - 0
     - 4,011 + 1,226 and four partitions
     - release_1_1.rst
   * - r3
     - both
     - 1e1eb6d
     - make signoff SIGNOFF_FLAGS=--release and make handoff from a clean checkout, SIGNOFF PASS at both levels and every script, release 1.1
     - +6.8 and +54.1
     - 0
     - +0.5 and +10.1
     - 0
     - 0
     - as p13 and t14
     - release_1_1.rst
   * - e1s
     - hutchel_rtr (ECO)
     - 38ad6df
     - ECO of release 1.2 on the routed top of 1.1 (77 cells added, none removed or moved, 473 nets rerouted), whole sign-off with --record: SIGNOFF OPEN, every check passes but the goal on nets rerouted (estimate 200)
     - +54.1
     - 0
     - +10.1
     - 0
     - 0
     - 4,023 + 1,226 and four partitions
     - release_1_2.rst
   * - r4
     - both and ECO
     - 6b4cda0
     - make signoff SIGNOFF_FLAGS=--release and make handoff from a clean checkout, release 1.2: SIGNOFF PASS for rtr_port and 1.1's top, SIGNOFF FAIL for the ECO'd top on its open goal (nets rerouted), every script and the hand-off pass
     - +6.8, +54.1 and +54.1
     - 0
     - +0.5, +10.1 and +10.1
     - 0
     - 0
     - as p13, t14 and e1s
     - release_1_2.rst
   * - e2s
     - hutchel_rtr (ECO)
     - be30b8d
     - second attempt at the ECO's rerouted nets: new cells on the free sites of a 24 um window that the fewest start wires cross, every other start net held in the route (77 cells added, none removed or moved, 176 nets rerouted), whole sign-off with --record: SIGNOFF PASS
     - +53.4
     - 0
     - +10.1
     - 0
     - 0
     - 4,023 + 1,226 and four partitions
     - release_1_2_1.rst
   * - r5
     - both and ECO
     - 8e19866
     - make signoff SIGNOFF_FLAGS=--release and make handoff from a clean checkout beside the reference lock, release 1.2.1: SIGNOFF PASS for rtr_port, 1.1's top and the ECO'd top, lock compared, every script and the hand-off pass
     - +6.8, +54.1 and +53.4
     - 0
     - +0.5, +10.1 and +10.1
     - 0
     - 0
     - as p13, t14 and e2s
     - release_1_2_1.rst
   * - p20
     - rtr_port
     - work tree before 994650f
     - release 2.0's first partition, the gates and their enable registers where the placer put them; final and views; ``--only slack,clocks,power,ir``: slack PASS, 18.9 mW of the partition's own
     - -3.6
     - -6.3
     - +10.5
     - 13 tracks, no edge short
     - 0
     - 2,399.4 + 1,226
     - release_2_0.rst
   * - t20
     - hutchel_rtr
     - work tree before 994650f
     - final on p20's views, spine worked out from the netlist (253.476 um wide)
     - -3.3
     - -107.5
     - +10.2
     - not read
     - 0
     - 4,013.2 + 1,226 and four partitions
     - release_2_0.rst
   * - p21
     - rtr_port
     - 994650f
     - final and views, each gate at its macros' clock pins with its enable register beside it, gated pins reported against their registers
     - -0.1
     - -0.1
     - +7.8
     - 11 tracks, no edge short
     - 0
     - 2,414.8 + 1,226
     - release_2_0.rst
   * - p21s
     - rtr_port
     - 994650f
     - whole sign-off of p21 with the top's feed and ``--record``: SIGNOFF PASS (28 checks), power 33.5 mW with the 14.4 mW added (goal 44.4), drop 0.45%
     - +2.3
     - 0
     - +8.8
     - 11 tracks, no edge short
     - 0
     - 2,414.8 + 1,226
     - release_2_0.rst
   * - t21
     - hutchel_rtr
     - 994650f
     - final on p21's views; the spine came out one grid step wider, so every east pin moved by 0.216 um and the pin-order check failed
     - +1.3
     - 0
     - +10.7
     - not read
     - 0
     - 4,017.4 + 1,226 and four partitions
     - release_2_0.rst
   * - t22
     - hutchel_rtr
     - 585c877
     - final, spine held at RTL freeze's width; pin order passes; flat timing fails on one local-to-local loop path, 1 ps over the split with 73.5 ps of slack
     - +2.5
     - 0
     - +9.2
     - not read
     - 0
     - 3,990.8 + 1,226 and four partitions
     - release_2_0.rst
   * - x1
     - hutchel_rtr
     - 585c877 with ``SKIP_INCREMENTAL_REPAIR = 1``
     - trace from t22's clock tree: global and detailed route without the repair after global route, the same netlist timed from the estimate (WNS -23.5 ps, TNS -1,944 ps) and from the SPEF
     - -26.3
     - -27.5
     - +9.3
     - not read
     - 0
     - 3,997.4 + 1,226 and four partitions
     - release_2_0.rst
   * - t23
     - hutchel_rtr
     - 171221b
     - final with the local loop held to its split by the repair; flat timing, scan shift, benches, gate check, targets, pin order, four-state check and hand-off pass
     - +1.6
     - 0
     - +10.0
     - 13 tracks, no edge short
     - 0
     - 3,994.1 + 1,226 and four partitions
     - release_2_0.rst
   * - t23s
     - hutchel_rtr
     - 171221b
     - whole sign-off of t23 with p21s's report and ``--record``: SIGNOFF PASS (29 checks), power 173.0 mW with the 72 mW added (goal 232), drop 1.06%
     - +54.6
     - 0
     - +9.3
     - 13 tracks, no edge short
     - 0
     - 3,994.1 + 1,226 and four partitions
     - release_2_0.rst
   * - r6
     - both
     - 6da480f
     - make signoff SIGNOFF_FLAGS=--release and make handoff from a clean checkout beside the reference lock, release 2.0: SIGNOFF PASS for rtr_port and hutchel_rtr, lock compared, every script and the hand-off pass, layouts byte for byte those of p21 and t23
     - +2.3 and +54.6
     - 0
     - +8.8 and +9.3
     - as p21 and t23
     - 0
     - as p21 and t23
     - release_2_0.rst
   * - e1
     - rtr_port
     - before 5def354
     - clock tree of p21 with ``-max_slew 55``: six levels, insertion 187 to 205 ps
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as p21
     - release_2_1.rst
   * - e2
     - rtr_port
     - before 5def354
     - clock tree of p21 with ``-useful_skew 15``: the same tree as p21
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as p21
     - release_2_1.rst
   * - e3
     - rtr_port
     - before 5def354
     - final, inverted copies of the request registers, margins 12 ps setup and 10 ps hold, platform values
     - -5.6
     - -14.2
     - +5.8
     - 12 tiles
     - 0
     - 2,432.5 + 1,226
     - release_2_1.rst
   * - e4
     - rtr_port
     - before 5def354
     - final, the copies held beside the pins
     - -14.1
     - -255.5
     - +9.3
     - 18 tiles
     - 0
     - 2,429.8 + 1,226
     - release_2_1.rst
   * - e5
     - rtr_port
     - before 5def354
     - final, the copies with an SLVT tree and a hold margin of 6 ps
     - +9.7
     - 0
     - +6.1
     - not kept
     - 0
     - 2,439.5 + 1,226
     - release_2_1.rst
   * - e6
     - rtr_port
     - before 5def354
     - final, the request fields stored inverted beside the pins, SLVT tree, hold margin 8 ps, platform values
     - +14.3
     - 0
     - +7.2
     - 9 tiles
     - 0
     - 2,373.8 + 1,226
     - release_2_1.rst
   * - p22
     - rtr_port
     - before 5def354
     - final and views, first fit of the wire values
     - +16.8
     - 0
     - +8.6
     - 13 tiles
     - 0
     - 2,432.7 + 1,226
     - release_2_1.rst
   * - p23
     - rtr_port
     - before 5def354
     - final and views, placement resistance fitted on the sum
     - +15.7
     - 0
     - +8.3
     - 6 tiles
     - 0
     - 2,417.8 + 1,226
     - release_2_1.rst
   * - p24
     - rtr_port
     - before 5def354
     - final and views, the global route's capacitance at -2.5%
     - +16.6
     - 0
     - +7.3
     - 8 tiles
     - 0
     - 2,413.2 + 1,226
     - release_2_1.rst
   * - p25
     - rtr_port
     - before 5def354
     - final and views, margin after global route 28 ps; sign-off ``electrical`` failed on 27 ports without a buffer
     - +19.9
     - 0
     - +7.3
     - 13 tiles
     - 0
     - 2,419.7 + 1,226
     - release_2_1.rst
   * - p26
     - rtr_port
     - before 5def354
     - final, port buffers held through the repairs
     - +8.0
     - 0
     - +4.7
     - 21 tiles
     - 0
     - 2,373.8 + 1,226
     - release_2_1.rst
   * - p27
     - rtr_port
     - before 5def354
     - final, port buffers given back after setup repair
     - +4.6
     - 0
     - +5.8
     - 8 tiles
     - 0
     - 2,373.3 + 1,226
     - release_2_1.rst
   * - p28
     - rtr_port
     - 6c57d82
     - final and views, the output port's state stored inverted; p28s SIGNOFF PASS (+17.2 ps, hold +5.2 ps); the hand-off's Liberty check failed on ten arcs
     - +14.0
     - 0
     - +7.5
     - 17 tiles
     - 0
     - 2,387.6 + 1,226
     - release_2_1.rst
   * - p29
     - rtr_port
     - 4284168
     - final and views without FAx1; flat timing, scan shift, targets and hand-off pass
     - +23.0
     - 0
     - +5.2
     - 11 tiles
     - 0
     - 2,397.3 + 1,226
     - release_2_1.rst
   * - p29s
     - rtr_port
     - 4284168
     - whole sign-off of p29 with ``--record``: SIGNOFF PASS (28 checks), power 33.5 mW, drop 0.526%
     - +25.8
     - 0
     - +4.1
     - 11 tiles
     - 0
     - 2,397.3 + 1,226
     - release_2_1.rst
   * - t24
     - hutchel_rtr
     - before 5def354
     - final on p22's views, fitted values, margin 12 ps; 430 cells added after global route
     - -2.3
     - -39.9
     - +9.7
     - 1,693 tiles
     - 0
     - 3,994.8 + 1,226 and four partitions
     - release_2_1.rst
   * - t25
     - hutchel_rtr
     - before 5def354
     - final on p23's views, tree without the double-spacing rule; loop skew 30.9 ps
     - -1.2
     - -64.4
     - +10.0
     - 1,619 tiles
     - 0
     - 4,009.1 + 1,226 and four partitions
     - release_2_1.rst
   * - t25b
     - hutchel_rtr
     - before 5def354
     - final, t25 at a margin of 5 ps
     - +0.9
     - 0
     - +8.9
     - 1,665 tiles
     - 0
     - 4,023.8 + 1,226 and four partitions
     - release_2_1.rst
   * - t26
     - hutchel_rtr
     - before 5def354
     - final on p24's views, copies balanced with three buffers, hold after global route to 0 ps; over the area goal
     - +6.8
     - 0
     - +10.3
     - 1,071 tiles
     - 0
     - 4,043.5 + 1,226 and four partitions
     - release_2_1.rst
   * - t27
     - hutchel_rtr
     - before 5def354
     - final on p25's views, the budget view credits the margin; flat timing and targets pass
     - +5.2
     - 0
     - +9.3
     - 1,350 tiles
     - 0
     - 3,993.3 + 1,226 and four partitions
     - release_2_1.rst
   * - t28
     - hutchel_rtr
     - before 5def354
     - final, hold after global route repaired beyond 20 ps only; 167 buffers there
     - +22.5
     - 0
     - +9.5
     - 1,301 tiles
     - 0
     - 3,992.2 + 1,226 and four partitions
     - release_2_1.rst
   * - t29
     - hutchel_rtr
     - 6c57d82
     - final on p28's views; t29s stopped once t30 replaced it
     - +22.5
     - 0
     - +8.3
     - 1,619 tiles
     - 0
     - 3,962.2 + 1,226 and four partitions
     - release_2_1.rst
   * - t30
     - hutchel_rtr
     - 4284168
     - final on p29's views; flat timing, scan shift, benches, gate check, targets, pin order, four-state check and hand-off pass; 469 buffers after global route
     - +12.6
     - 0
     - +5.7
     - 1,005 tiles
     - 0
     - 3,996.0 + 1,226 and four partitions
     - release_2_1.rst
   * - t30s
     - hutchel_rtr
     - 4284168
     - whole sign-off of t30 with p29s's report and ``--record``: SIGNOFF PASS (29 checks), power 173.0 mW, drop 1.06%
     - +54.1
     - 0
     - +5.2
     - 1,005 tiles
     - 0
     - 3,996.0 + 1,226 and four partitions
     - release_2_1.rst
   * - r7
     - both
     - bde6ae3
     - make signoff SIGNOFF_FLAGS=--release and make handoff from a clean checkout beside the reference lock, release 2.1: SIGNOFF PASS for rtr_port and hutchel_rtr, lock compared, every script and the hand-off pass, layouts byte for byte those of p29 and t30
     - +25.8 and +54.1
     - 0
     - +4.1 and +5.2
     - as p29 and t30
     - 0
     - as p29 and t30
     - release_2_1.rst
   * - u1
     - rtr_port_logic
     - 1d78b3e
     - the port logic synthesized alone and proved against release 2.0's RTL: equivalent; three bad inputs not equivalent
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2,754.3 (synthesis)
     - release_2_1.rst
   * - u2
     - units
     - 43b538f
     - surviving mutants proved unseen: rtr_port 95 proved, hutchel_rtr 108 and 4 not proved; two bad inputs not proved
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release_2_1.rst
   * - r8
     - both
     - bde6ae3
     - r7 again on a new machine: make signoff SIGNOFF_FLAGS=--release (1,604 s) and make handoff (254 s), SIGNOFF PASS for rtr_port and hutchel_rtr, lock and record compared, every script and the hand-off pass
     - +25.8 and +54.1
     - 0
     - +4.1 and +5.2
     - as p29 and t30
     - 0
     - as p29 and t30
     - release_2_1.rst
   * - b21
     - both
     - c265951
     - release 2.1 rebuilt on this machine from its commit as the baseline of 2.2, final reports only
     - +23.0 and +12.6
     - 0
     - +5.2 and +5.7
     - not read
     - 0
     - 2,397.3 and 3,996.0 (as p29 and t30)
     - release_2_2.rst
   * - p30
     - rtr_port
     - fe9c58e (before)
     - final report; first spares, 35 clusters of three rows with reach to the centre (58.7 um2); repair after global route ended at 9.3 ps with 105 hold misses at the read enables
     - +13.4
     - 0
     - +5.0
     - not read
     - 0
     - 2,483.7 + 1,226
     - release_2_2.rst
   * - p31
     - rtr_port
     - fe9c58e
     - final report; 31 clusters of two rows, reach to the outline (46.6 um2)
     - +23.0
     - 0
     - +6.2
     - 7 tiles
     - 0
     - 2,465.0 + 1,226
     - release_2_2.rst
   * - p31s
     - rtr_port
     - fe9c58e
     - whole sign-off of p31: every check passed but record, which compared the area with release 2.1's
     - +31.5
     - 0
     - +3.8
     - 7 tiles
     - 0
     - 2,465.0 + 1,226
     - release_2_2.rst
   * - t31
     - hutchel_rtr
     - 142cae8
     - final report and spare report; 71 clusters (99.7 um2); 10 spare flops and 46 gates within 12 um of the configuration's read data, against 19 and 58
     - +18.0
     - 0
     - +8.9
     - not read
     - 0
     - 4,083.9 + 1,226 and four partitions
     - release_2_2.rst
   * - t32
     - hutchel_rtr
     - 33dbc96
     - final report and spare report in a second tree, six threads; read-data box 12.96 um wide, 21 flops and 75 gates
     - +9.0
     - 0
     - +9.0
     - not read
     - 0
     - 4,063.0 + 1,226 and four partitions
     - release_2_2.rst
   * - p32
     - rtr_port
     - 33dbc96
     - p31 rebuilt from a clean clone, DEF byte for byte; signed off as p32s (SIGNOFF PASS, 28 checks, --record, power 33.6 mW, drop 0.505%)
     - +31.5
     - 0
     - +3.8
     - 7 tiles
     - 0
     - 2,465.0 + 1,226
     - release_2_2.rst
   * - t33
     - hutchel_rtr
     - 33dbc96
     - whole sign-off SIGNOFF PASS (29 checks, +57.0 ps), flat timing failed: 11 weight-bus inputs of the north copy 1.1 ps over their 640 ps
     - +9.0
     - 0
     - +9.0
     - not read
     - 0
     - 4,063.0 + 1,226 and four partitions
     - release_2_2.rst
   * - t34
     - hutchel_rtr
     - 842b3c8
     - balance buffer for every copy more than 5 ps early; SIGNOFF PASS (29 checks, +63.0 ps), flat timing passed; two registers 12.7 um from a core-clock spare flop
     - +19.7
     - 0
     - +9.3
     - not read
     - 0
     - 4,102.4 + 1,226 and four partitions
     - release_2_2.rst
   * - t35
     - hutchel_rtr
     - 369c40e
     - axi clusters reach no row; 74 clusters (105.5 um2); final report
     - +14.9
     - 0
     - +6.7
     - 617 tiles
     - 0
     - 4,083.6 + 1,226 and four partitions
     - release_2_2.rst
   * - t35s
     - hutchel_rtr
     - 369c40e
     - whole sign-off of t35 with p32s's report and --record: SIGNOFF PASS (29 checks), power 173.5 mW, drop 1.06%; every script of make signoff passed
     - +48.8
     - 0
     - +6.0
     - 617 tiles
     - 0
     - 4,083.6 + 1,226 and four partitions
     - release_2_2.rst
   * - e3
     - both
     - 369c40e
     - metal-only ECO trial on p32 and t35: 6 nets rerouted, none other moved; partition frozen, equiv, routing, slack pass (+32.0 ps); top frozen refused by sign-off (tool row), the DEF equal; flat timing passed; both bad patches fail base_layers
     - +32.0 and +48.8
     - 0
     - +3.8 and +6.0
     - as p32 and t35
     - 0
     - as p32 and t35
     - release_2_2.rst
   * - r9
     - both
     - 7325deb
     - make signoff SIGNOFF_FLAGS=--release (1,864 s) and make handoff (312 s) from a clean checkout beside the reference lock, release 2.2: SIGNOFF PASS for rtr_port and hutchel_rtr, lock and record compared, every script and the hand-off pass, DEFs byte for byte those of p32 and t35
     - +31.5 and +48.8
     - 0
     - +3.8 and +6.0
     - as p32 and t35
     - 0
     - as p32 and t35
     - release_2_2.rst
   * - t36
     - hutchel_rtr
     - c8632af
     - the AXI slave with one sampler of its reset synchronizer; final report: every endpoint +9.7 ps or more but the four ``scan_en`` paths into the copies (-35.8 to -4.4 ps), which the flow times at ``core_clk`` with the test controls free and neither mode times
     - -35.8
     - -65.2
     - +9.0
     - 221 tiles
     - 0
     - 4,070.8 + 1,226 and four partitions
     - axi_reset_sampler.rst
   * - p33s
     - rtr_port
     - c8632af
     - p32's partition built again from the same netlist and scripts (same figures), whole sign-off with the locked bench of test=axi_reset and --record: SIGNOFF PASS (28 checks), power 33.6 mW, drop 0.505%
     - +31.5
     - 0
     - +3.8
     - 7 tiles
     - 0
     - 2,465.0 + 1,226
     - axi_reset_sampler.rst
   * - t36s
     - hutchel_rtr
     - c8632af
     - whole sign-off of t36 with p33s's report and --record: SIGNOFF PASS (29 checks), power 173.4 mW, drop 1.06%; every script of make signoff passed
     - +44.2
     - 0
     - +8.7
     - 221 tiles
     - 0
     - 4,070.8 + 1,226 and four partitions
     - axi_reset_sampler.rst
   * - r10
     - both
     - c59c9ba
     - make signoff SIGNOFF_FLAGS=--release (3,430 s) from a clean checkout beside the reference lock: SIGNOFF PASS for rtr_port (29 checks) and hutchel_rtr (30 checks), lock and record compared, every script passed; DEFs byte for byte those of p32 and t36
     - +31.5 and +44.2
     - 0
     - +3.8 and +8.7
     - as p32 and t36
     - 0
     - as p32 and t36
     - axi_reset_sampler.rst
