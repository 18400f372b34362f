Partition reshape for a 2:1 outline
===================================

Runs p6 and t2, at commit 88ffd5c, reshaped ``rtr_port`` so that the top is
twice as wide as tall, and put the mirrored copies' pins on the top's tracks.

Cause
-----

The partition of runs p3 to p5 (85.86 x 71.82 um) stacked the two macro rows,
the feedthrough pins on every second track of M4 and M6 (30.1 um for the 512
pins of an edge) and the allocator band. That made the top 1.62:1. Its mirrored
north copies also put 705 M6 pins off the top's tracks, which would have
stopped the top's routing.

Fix
---

* Feedthrough pins take every M4 track and every second M6 track, which packs
  them into 18.6 um (39.7 to 58.3 um in the R0 view), above the macro rows at
  34.7 um. The pin script stops with an error if they reach lower.
* The core is 230 rows by 1,738 sites (die 96.012 x 64.260 um), again 52% of the
  synthesized cells and macros.
* M6 tracks start 0.020 um up at both levels. A north copy's pin at height p
  lands at 2 x 64.26 + 4.32 - p, so twice the offset must equal twice the
  height plus the channel, modulo the 0.064 um pitch. The old height needed
  0.028 um.

A first trial with every track of both layers crowded the band more (59% of its
gcells above 80% use on M4, against 48% with every second M6 track and 19%
before), so the lighter packing was taken.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - p5 (85.86 x 71.82)
     - p6 (96.01 x 64.26)
   * - global route, congested tiles after repair
     - 2
     - 2
   * - router violations
     - 0
     - 0
   * - setup, slow corner (ps)
     - +8.5
     - +15.7
   * - hold, fast corner (ps)
     - +7.1
     - +6.0
   * - cells (SLVT share)
     - 16,228 (9.3%)
     - 16,551 (14.4%)
   * - top outline
     - 239.98 x 147.96 um, 1.62:1
     - 267.95 x 132.84 um, 2.02:1
   * - north-copy M6 pins off track
     - 705
     - 0
   * - top placement, worst setup (ps)
     - +39.6
     - +29.5

Figures of p6 are the flow's final report. Its sign-off run (every group but
the function checks, with ``--record``) passed all 25 checks it ran: setup
+20.5 ps, hold +2.6 ps, clock skew 12.4 ps, port skew 7.2 ps, insertion delay
176 ps, drop 0.903% fed over the M6 pins, power 74.2 mW (67.7 mW of it the
macros, an estimate). A run of the function checks on the same RTL passed
coverage (95.6% of lines, 96.0% of branches) and mutants (29 of 30, 17 of
20).

What got worse
--------------

``make flat-timing`` on the new top (placement estimates, ideal clocks) charges
the spine 705 to 713 ps of the allocation loop against its 700 ps budget on 940
paths, all from the west copy's output-state registers:

.. code-block:: text

   105.4 u_port_west -> u_port_north  request 117.0  spine 710.4  grant 276.6
   FLAT LOOP TIMING FAIL: 940 paths miss

The paths still have 105 ps of slack in total, and every request and grant pin
meets its own budget (latest request 129.8 of 140 ps, latest grant 277.9 of
295 ps). The spine is 7.7 um wider than before, so the wires between the copies'
inner-edge pins and the allocator at the spine's centre are longer. The next
step is to read these paths after the top's clock tree, with routed parasitics,
before any change to the split.
