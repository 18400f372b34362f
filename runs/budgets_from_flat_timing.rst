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

The top's repair sees each of these paths as met, since the views hold the
partition's real delays, and it has no reason to shorten the top's part. The
``cfg_`` and weight-bus paths have the most to spare inside the partition.
Either the top is given the budgets as its own constraints, or the budgets
move toward what each side needs. Neither is done yet, so the misses stand in
``signoff/pending``.
