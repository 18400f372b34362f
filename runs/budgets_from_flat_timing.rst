Flat timing of the routed levels, and what it changed
=====================================================

``make flat-timing`` reads both routed netlists with their extracted
parasitics at the slow and the fast corner (the partition's file once for
each copy) and holds every partition pin to its budget in
``constraints/rtr_port/func.sdc``. Shares count from each part's mean clock
arrival, and the wire across a copy's edge counts on the partition's side.

First routed top (t4 on p7)
---------------------------

Every path met, setup +29.1 ps and hold +10.1 ps, but the split between the
levels did not follow the budgets on 165 pins and on 29 of the 30 pairs of the
allocation loop. The spine took 743 to 791 ps of the loop against 700. Three
causes stood out in the path reports:

* The copies' requests drove 19 fF of the spine's wires from the pin, where
  the partition had sized them for the 5 fF of its own port load.
* A hold buffer of 87 ps sat in the west strip between a link port buffer and
  ``rx_valid``, more than the strip's 80 ps share of the input budget.
* The ``axi_clk`` tree reached its registers 200 ps before ``core_clk``'s at
  the slow corner, since the tree builder balances each clock alone. Its
  repair buffers on the paths between the clocks crowded the spine, and the
  mean arrival that the spine's shares count from sat among them.

Changes
-------

* The partition's ``sa_*`` and ``xb_src_*`` outputs are sized for 20 fF, and
  its link inputs may arrive 30 ps before the mean edge, so that it keeps the
  hold margin of those inputs itself (``doc/budgets.rst``).
* At the top, clock buffers at the root of ``axi_clk`` bring its mean arrival
  within half a buffer of ``core_clk``'s (10 buffers; 308.3 against 310.3 ps
  at the slow corner, 178.7 against 179.6 ps at the fast one), before the
  constraints are read again and timing is repaired.

.. code-block:: text

   run  level        setup slow  hold fast  hold buffers after the tree  cells
   p7   rtr_port     +20.5       +2.6       -                            16,551
   p8   rtr_port     +10.8       +9.4       805                          17,034
   t4   hutchel_rtr  +29.1       +11.4      1,056                        27,196
   t5   hutchel_rtr  +79.5       +10.4      790                          26,769

Flat timing on t5 and p8
------------------------

.. code-block:: text

   corner  setup   hold
   slow    +38.9   +23.3
   fast    +345.3  +10.3

   allocation loop, slow: 27 of 30 pairs meet; spine 637 to 692 ps against 700
   the west copy's sa_out_credit[0] leaves the copy 146 to 149 ps after its mean, against 140 (39 paths)

Every class meets its budget at the fast corner. At the slow corner these
still miss:

================  =====  ========  ========  =======================================
class             dir.   used      budget    where
================  =====  ========  ========  =======================================
``cfg_``          in     690.0     400       outside, a buffer chain from
                                             ``u_config.coord_q`` to four copies
``ft_inner_in``   in     421.6     320       outside, stage 2 register to the east
                                             copies through a weak inverter
``scan_in``       in     914.7     875       outside
``core_rst_n``    in     429.7     400       outside
link              out    770.3     760       outside, port buffer and strip wire
``xb_src_``       out    465.6     460       inside
``sa_`` grants    in     295.1     295       inside
``sa_`` requests  out    149.1     140       inside, with the top's wire
================  =====  ========  ========  =======================================

The top's repair saw each of these paths as met, since the views hold the
partition's real delays, and it had no reason to shorten the top's part.

Budget view and block clocks (t6)
---------------------------------

* At the slow corner the top's flow now reads a budget view of the partition
  (``flow/scripts/budget_view.py``): no setup, clock-to-output or feedthrough
  arc is quicker than the partition's budget. With it alone (run not kept in
  the table) ``cfg_`` came down to 322 ps of 400 and ``ft_inner_in`` to 361 of
  320, and the flow's own timing against the budgets showed the link inputs
  63 ps short, because the copies' registers sat 27 ps before the top's mean.
* One clock buffer in front of each copy's clock pin now brings the copies'
  registers to within 5 ps of the top's mean (326.4 to 329.2 ps against
  329.8 ps for the spine at the slow corner).

.. code-block:: text

   run  setup slow (flat)  hold fast (flat)  loop pairs over  boundary pins over  worst margin
   t5   +38.9              +10.3             3 of 30          427                 -290.0 (cfg_)
   t6   +30.8              +10.2             12 of 30         252                 -27.4

At the slow corner these classes still read over their budgets on t6:

================  =====  ========  ========  ========================================
class             dir.   used      budget    share
================  =====  ========  ========  ========================================
``ft_outer_in``   in     667.4     640       outside, the west strip
``xb_src_``       out    475.4     460       inside
``xb_dst_``       in     285.8     275       inside
``sa_`` grants    in     299.2     295       inside
``sa_`` requests  out    149.2     140       inside
``scan_out``      out    338.1     335       inside
================  =====  ========  ========  ========================================

The loop's spine share is 579 to 634 ps against 700. The 12 loop pairs that
miss do so by the requests' 1 to 9 ps over 140 inside the source copy.

Every share that still misses but one is the partition's, by 3 to 15 ps. The
partition meets the same budgets in its own sign-off, where the reference
register of its port delays shares the partition's 175 ps clock tree with the
register at the far end, and the 5% derate on that tree cancels. In flat
timing the far end is the top's, and about half of the derate on the copy's
own tree (9 ps) falls into the partition's share. The budgets keep 75 ps for
this on the loop alone. A guard band of about 15 ps inside the partition on
every port class, or a share of the cycle kept on every boundary path as on
the loop, would close it. Neither is done yet.

Final top (t7)
--------------

Run t7 adds a denser grid over the copies and a slew margin (see the sign-off
record) and keeps a clock buffer in front of a copy only where it brings the
copy's registers nearer the top's mean: on t7's tree one buffer overshot by
14 to 20 ps, so none stands, and the copies' registers come 7 to 12 ps before
the top's mean. The flow's own timing against the budget view closed at
+3.1 ps.

.. code-block:: text

   run  setup slow (flat)  hold fast (flat)  loop pairs over  boundary pins over  worst margin
   t7   +8.4               +10.3             6 of 30          246                 -27.5

================  =====  ========  ========  ========================================
class             dir.   used      budget    share
================  =====  ========  ========  ========================================
``ft_outer_in``   in     667.5     640       outside, the west strip
``xb_src_``       out    470.2     460       inside
``xb_dst_``       in     282.9     275       inside
``sa_`` grants    in     296.5     295       inside
``sa_`` requests  out    147.1     140       inside
================  =====  ========  ========  ========================================

Every other class meets its budget at both corners, and the spine's share of
the loop stays under 700 ps. The weight bus's input strip holds the hold
delay of the path from ``wbus_in`` through the west copies to the stage 1
registers, which the repair puts beside the port buffer.

Skew of the loop's registers (t7 on p10)
----------------------------------------

Flat timing now writes the mean clock arrival of the launch and the capture
register of each loop path it reads at the slow corner, 7,260 paths in the
30 pairs, and ``make targets`` holds them to 30 ps from launch to capture
(Timing budgets, Skew of the loop's registers). Every pair meets it.

.. code-block:: text

   loop skew, |launch - capture|    <= 30 ps            18.7 ps, u_local to u_port_west, 7260 paths in 30 pairs  pass
   loop skew, launch after capture  report              +18.7 ps, u_local to u_port_west                         info
   loop skew, between copies        report              11.8 ps, u_port_south to u_port_east                     info
   loop skew and derate             report, 75 ps kept  53.3 ps, u_local to u_port_west; derate up to 36.6 ps    info

   worst loop skew: u_local.u_output.out_credit[2]$_SDFF_PP0_/CLK at 297.9 ps,
   u_port_west/u_logic.g_vc[0].u_vc.u_queue.state[24]$_SDFFE_PP0P_/CLK at 279.2 ps

The worst path runs from a late register of the local port to an early one
of the west copy. The top's registers have a mean arrival of 292.2 ps against
283.6 to 285.8 ps in the copies, and each level spreads its own registers by
about 8 ps either side of its mean. Between two copies the worst is 11.8 ps.

==================================  ==========  ===========
figure                              budgets     t7 on p10
==================================  ==========  ===========
unshared tree, launch and capture   about 300   462
pessimism on it                     15          36.6
skew, launch to capture             60          18.7
skew and pessimism                  75          53.3
==================================  ==========  ===========

The pessimism is more than twice what the budgets first took, but the skew is
small enough that the loop still spends at most 53.3 of its 75 ps.

Not checked: the fast corner, and launch registers that reach an endpoint
only by a shorter path than the worst one, since the loop's search keeps one
path for each endpoint. The tree builder still takes one skew bound for every
register and cannot be given this target, so a new tree is held to it only
once flat timing runs. Sign-off's port skew check holds each port register to
62.5 ps of its level's mean (t7s, p10), so it does not cover this target.

Reshaped top (t13 with p12)
---------------------------

The top was reshaped to 253.26 x 124.2 um at 52% over all levels (Outline at
52% over all levels). Its first routed layout, t8 on the partition of p11,
met every path in flat timing and every loop pair, but 190 partition pins read
over their budgets at the slow corner:

================  =====  ========  ========  ==========================  =========
class             dir.   used      budget    share                       pins over
================  =====  ========  ========  ==========================  =========
``xb_src_``       out    515.5     460       inside                      177
``xb_dst_``       in     298.4     275       inside                      9
``ft_outer_in``   in     645.4     640       outside, the west strip     2
``sa_`` requests  out    145.8     140       inside                      2
================  =====  ========  ========  ==========================  =========

The copies' ``xb_src_`` pins drove 43 to 53 fF of the spine's wires to the five
crossbar multiplexers, where the partition is sized for 20 fF. The other
three classes missed by 5.4 to 23.4 ps. These changes closed them:

* Crossbar fences. The north and east crossbar multiplexers are fenced beside
  their copies, which global route of the new shape needs. At 60% density the
  east fence and the buffers at its copy's pins left 1,166 routing markers
  (t10), and at 45% the top routes clean.
* Loads and transitions in the budget view. The requests and buffer read data
  may drive no more than 20 fF, and the allocator's inputs and ``xb_dst_*``
  take no transition above 40 ps (Timing budgets, Budgets at the top), so the
  top's repair buffers the spine's long wires at the copies' pins.
* Guard band in the partition. Since p11 the partition's repair holds the
  requests, ``xb_src_*`` and ``xb_dst_*`` 12 ps inside their budgets, for the
  derate on the copy's own tree that flat timing counts in the partition's
  share. In p12 the grants no longer have it, since flat timing read them
  33 ps inside their share and the register files' 50 ps of hold at the read
  enables needs the setup room.
* Feedthrough buffers held at the pins. Repair in the partition had moved two
  feedthrough inputs' buffers 30 um from their pins, and the timing view then
  gave those pins 8 fF, which flat timing counted in the west strip's share.
  The buffers now stay beside their pins (p12).
* Port buffers of the weight bus. Repair had left ``BUFx2`` at ``wbus_in``,
  which took 91 ps on a route of 8 fF because the whole path had slack, and
  the west strip read 650.7 ps of its 640 in t11. These buffers are now
  ``BUFx4`` and are not resized.

Run t12 had the stronger bus buffers without the ``xb_dst_*`` transition
held, and 11 ``xb_dst_`` pins read up to 303.6 ps of 275. Run t13 has both,
on the partition of p12. Flat timing of t13:

.. code-block:: text

   corner      setup     hold  verdict
   slow         41.1     26.7  meets
   fast        336.3      8.6  meets

   class   dir     pins timed  outside  budget   inside  budget  closest pin                        verdict
   xb_src  output   560   560    401.0   750.0    424.6   460.0  u_port_north/xb_src_flit[58]       meets
   xb_dst  input    560   560    663.2   935.0    221.2   275.0  u_port_south/xb_dst_vc[1]          meets
   ft      input   2048  1024    633.0   640.0    178.2   570.0  u_port_north/ft_outer_in[167]      meets
   sa      output   212   212    888.1  1070.0    121.7   140.0  u_port_north/sa_out_free[2]        meets

   allocation loop, slow: 30 of 30 pairs meet; spine 566 to 611 ps against 700 between copies
   FLAT TIMING PASS

Every class meets its budget at both corners, and the smallest margin of a
copy's pins is 7.0 ps (``u_port_north``) at the slow corner.

.. code-block:: text

   run  setup slow (flat)  hold fast (flat)  loop pairs over  boundary pins over  worst margin
   t8   +22.3              +8.8              0 of 30          190                 -55.5 (xb_src_)
   t11  +25.3              +10.2             0 of 30          5                   -10.7 (ft_outer_in)
   t12  +25.3              +9.8              0 of 30          11                  -28.6 (xb_dst_)
   t13  +41.1              +8.6              0 of 30          0                   +7.0

================  =====  ========  ========  ========
class             dir.   budget    t8        t13
================  =====  ========  ========  ========
``xb_src_``       out    460       515.5     424.6
``xb_dst_``       in     275       298.4     221.2
``ft_outer_in``   in     640       645.4     633.0
``sa_`` requests  out    140       145.8     121.7
================  =====  ========  ========  ========

The loop's registers are closer together on t13 than on t8. The largest
launch after capture is 9.7 ps (``u_local`` to ``u_local``), against 13.5 ps
on t8, and 8.3 ps between two copies. With the pessimism on the unshared trees
(up to 41.3 ps) the loop spends at most 48.1 of its 75 ps (Timing budgets,
Skew of the loop's registers).

Not checked: the loop's skew at the fast corner, as on t7.
