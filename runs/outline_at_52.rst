Outline at 52% over all levels
==============================

The locked goals now hold the top's die to 31,100 to 31,800 um2 and 1.9 to 2.1
times as wide as tall, from 16,222 um2 of synthesized cells and macros over
all levels at 52%. The die of RTL freeze (t7, 267.948 x 132.84 um, 35,594 um2)
held 45.9%. Both levels were reshaped, and each shape was judged at global
route before it was routed.

Partition
---------

The partition's height stays at the macro rows, the feedthrough pins and the
allocator band, 222 rows with the pin margins, so that the top is 124.2 um tall
with the 4.32 um channel and every north-copy pin on its track. Only its width
moved.

.. code-block:: text

   core (um)        utilization  stage         slack slow  hold fast  congested tiles
   90.612 x 57.78   58.0%        final         +2.5        +6.2       6
   88.452 x 57.78   59.4%        final         -8.4        +3.9       15  ft_inner_in to ft_outer_out
   88.452 x 57.78   59.4%        final (p11)   +1.6        +0.3       4   BUFx4f on feedthroughs,
                                                                           port buffers at the pins
   88.452 x 57.78   59.4%        final (p12)   +10.4       +5.8       4   feedthrough buffers held,
                                                                           no guard on the grants

The second shape missed on the feedthroughs: a BUFx2 at ``ft_inner_in`` drove
25 fF of wire across the partition, 8.4 ps late. A feedthrough's input buffer
is now a BUFx4f. The same run's timing view gave the link outputs 24 fF of pin
capacitance, because timing-driven placement had pulled their port buffers
80 um inward to the output registers. Every port buffer now stands beside its
pin (``flow/scripts/port_buffers.tcl``), and no output pin of the view carries
more than 2.5 fF. The repair also keeps a 12 ps guard band on the spine-side
ports (``flow/rtr_port/repair_guard.sdc``), for the derate on the copy's own
tree that flat timing counts in the partition's share.

Run p11 (commit f0cdaa9) is the partition's whole sign-off on this shape:
SIGNOFF PASS, setup +10.7 ps, hold +3.2 ps, drop 0.901% fed at the top's 363
feed points a rail, power 60.2 mW, mutants caught 96.7% and 85%.

Top
---

The spine takes the width that the copies and the 3.24 um strips leave at 52%
over all levels (``flow/scripts/top_outline.tcl``).

.. code-block:: text

   shape                                        global route
   A  partition 92.772, spine 59.076,           failed, 6,145 tracks over 115%; 1,478 nets must
      M7 every 2.7 um over the local buffers    cross the 12 um east of the local buffers
   B  partition 90.612, spine 63.396            failed, 9,518 overflow, same place
   B  and 4.32 um pin channels at the local     failed once and passed once (1,070), 4,182 tracks
      buffers                                   over 115%
   B  and every crossbar multiplexer fenced     failed, 17,794 tracks over 115%, over the local
      beside its copy                           buffers
   B  and no M7 straps over the local buffers   failed, 4,743 overflow
   B  and the north and east multiplexers       passed, 446 congested tiles; routed with no
      fenced beside their copies (t8)           violation

Reading the congested area of shape B at 45 um up, 819 nets crossed it going
north: the east copy's read data (138) and crossbar inputs (95), the weight
bus (65) and the north and west copies' read data. All five crossbar
multiplexers had gone to the spine's south-east, nearest three of their five
sources (the local port's buffers and both south copies). Fencing all four
copies' multiplexers beside their pins drew 560 inputs across the local
buffers, where M6 is the only free horizontal layer. Fencing only the north
two took their traffic out of the strip beside the buffers, and global route
passed.

Grid
----

A power-only run on t8 (its own partition report from p10, so 74.4 mW a copy)
read 1.84% at the top with M8 and M9 every 7.2 um, which gives 35 pin shapes a
rail on M9, and M7 every 5.4 um over the local port's buffers. That is within
the top's 2%. Each macro counts at its Liberty power, with nothing added.

Flat timing on the new shape
----------------------------

Flat timing of t8 with p11 met every path (setup +22.3 ps, hold +8.8 ps), but
the budgets not on every pin.

.. code-block:: text

   run  class          share    used    budget   pins over   cause
   t8   xb_src_ out    inside   515.5   460      177         43 to 53 fF of spine wire to five
                                                             multiplexers at a pin sized for 20 fF
   t8   xb_dst_ in     inside   298.4   275      9           slow transitions from the south
                                                             multiplexers
   t8   sa_ out        inside   145.8   140      2           the same, at sa_out_down
   t8   ft_outer_in    outside  645.4   640      2           the pins' 8 fF of partition wire
                                                             behind them

The top's budget view of the partition now holds the requests and read data
to the 20 fF load that the partition is sized for, and the grants and ``xb_dst_``
to a 40 ps transition, so that the top's repair buffers the spine's wires at
the copies' pins. Holding every pin of the view that way (t9) added 2,900
buffers and left two shorts that extraction refused; holding the three
classes with the crossbar fenced at 60% (t10) left 1,166 markers beside the
east fence. At 45% (t11 to t13) the top routes clean. In the partition the
feedthroughs' buffers are held beside their pins, which repair had moved 30 um
away, and the guard band stays off the grants, whose read enables need the
register files' 50 ps of hold. The weight bus's port buffers are BUFx4.

.. code-block:: text

   run        setup   hold   classes over budget     loop pairs   loop skew
   t8 / p11   +22.3   +8.8   4 (190 pins)            30 of 30     13.5 ps
   t11 / p11  +25.3   +10.2  1 (5 pins, ft_outer_in) 30 of 30     27.4 ps
   t12 / p11  +25.3   +9.8   1 (11 pins, xb_dst_)    30 of 30     12.1 ps
   t13 / p12  +41.1   +8.6   none                    30 of 30     9.7 ps

Run t13 (commit 12dd4a6) with p12 (commit 7059c9a) passes ``make
flat-timing`` at both corners, ``make targets`` (52.0% over all levels, 11.6%
SLVT of 93,513 cells, loop skew 9.7 ps against 30 ps), both scan-shift checks,
the four-state check, ``make check-pin-order`` and ``make handoff``.
