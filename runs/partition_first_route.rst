Partition, first route and sign-off
===================================

Runs p3 to p5 took ``rtr_port`` from detailed placement to a routed GDS at
commit 207655c, with ``make final-rtr_port`` and ``make views-rtr_port``, and
ran the whole sign-off on the result.

Outline
-------

The first outline kept the planned proportions (96.0 x 64.3 um die). Its
feedthrough pins then reached down to 28 um, 107 feedthrough nets crossed the
macro rows, where M6 is the only free horizontal layer, and global route
overflowed by 824 tracks. The outline was rebuilt at the same 52% of the
synthesized area, 85.86 x 71.82 um, so that the two macro rows (33.6 um), the
512 feedthrough pins of each edge (30.1 um) and the allocator band (6 um) stack
without overlap. Global route then left 2 tracks of overflow at the corners of
the macro block, and detailed routing ended with no violation. The taller
partition makes the top 1.62:1, not about 2:1 (see the top's record).

Hold into the register files
----------------------------

The first sign-off run failed hold at the fast corner on three paths of the
allocation loop:

.. code-block:: text

   hold/func/FF  -0.005551 ns  sa_grant[3] to u_vc.u_buffer.g_macro[1].u_sram.u_macro/ren_in
                 3 of 6726 endpoints miss, by 0.0105 ns in all

The grant reaches the read enable with under 240 ps allowed at the slow corner,
and the macro needs about 60 ps of hold at the fast one, so the margin before
routing cannot cover both. A hold repair on extracted wires after detailed
routing (5 ps margin, 35 buffers, only the touched nets rerouted) cleared it:
hold +5.3 ps, setup +9.3 ps on the same loop.

Port buffers
------------

The first run also failed the electrical check on 737 ports with no buffer,
most of them feedthroughs. Every feedthrough net is now buffered at both ends,
and every scan output once (1,032 buffers).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - overflow
     - cell area (um2)
     - cells
   * - detailed placement (ideal clocks)
     - +25.1
     - not run
     - not run
     - 2,204.8
     - 15,077
   * - clock tree and repair
     - +6.3
     - +8.3
     - not run
     - 2,298.4
     - 15,861
   * - global route and repair
     - +8.8
     - +3.7
     - 6 tracks, 2 after repair
     - 2,325.8
     - 16,193
   * - sign-off of the final database
     - +9.3
     - +5.3
     - 0 router violations
     - 2,327.2
     - 16,228

Sign-off (second run, ``--only logic,layout,decks,timing,gatesim``) passed
every check it ran. Clock skew was 12.0 ps, port skew 7.8 ps, clock slew 27 ps
and insertion delay 177 ps. Power was 74.0 mW, 67.7 mW of it the twelve
macros at 1.2 mW each (an estimate). Static drop was 0.998% of the supply
against the partition's 1%, fed over all 13 M6 pin shapes.

Not settled
-----------

* The drop fed only where the top's M7 straps cross the partition's M6 straps
  (10.8 um pitch) is 1.64%, so the grid inside the partition must be
  strengthened before the levels are joined.
* The first whole run failed coverage (87.3% of lines) and mutants (11 of 30),
  both with the bench as it then stood.
* Clock-tree skew has one bound (25 ps); the tighter target for the loop's
  registers that the plan asks for has no setting in the tree builder.
