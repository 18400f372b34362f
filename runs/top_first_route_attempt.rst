Top level, first clock tree and route attempt
=============================================

Run t3 took the placed top through the clock tree with
``make cts-hutchel_rtr`` and stopped at global route with
``make grt-hutchel_rtr``, which failed on overflow. No GDS of the top exists.

Clock tree
----------

The partition views carry the partitions' own insertion delay on their
``core_clk`` pins (174 to 222 ps at the slow corner), and the tree builder
counts it when it balances. The copies' clock pins were reached 167 to 172 ps
before the spine's mean arrival at the slow corner, and the local port's
register files 0 to 9 ps after it. ``core_clk`` has 4,901 sinks and 286
buffers, ``axi_clk`` 101 sinks with 72 ps of latency. After the tree and the
repair with the constraints sourced again:

.. code-block:: text

   slow  setup WNS +19.5 ps  TNS 0      hold +22.7 ps
   fast  setup WNS +256.2 ps            hold +10.0 ps
   cells 29,643 (4.5% SLVT), cell area 4,168 um2

Hold repair took 1,059 buffers; 592 endpoints had missed, the worst by 125 ps
at the configuration block, most likely because the ``axi_clk`` tree (72 ps)
is not balanced against the ``core_clk`` tree (about 264 ps).

Global route
------------

Global route stopped with 6,825 tracks of overflow on 2,288 gcells
(GRT-0116). About 85% of it is at the east edge, where 592 nets must cross the
4.3 um strip and 359 tracks are free:

* 480 nets come from the tie cells on the east copies' unused ``ft_outer_in``
  pins. About 512 ties were legalized in the channel west of the strip instead
  of inside its fence.
* About 800 are the weight-bus output path from the copies' ``ft_outer_out``
  pins to ``wbus_out``.

The spine's east side holds about 380 more, at the crossbar's output
multiplexers and their buffer chains beside the south-east copy. The allocator
band, the channel and the west side hold almost none.

In a scratch session on the tree's database, moving the 476 ties into the east
strip beside their pins cut the overflow to 2,090.

Next
----

* Place the ties of the east copies' outer-edge inputs in the strip, in the
  top's repair step.
* Widen the east strip or spread its buffers where the north-east copy's
  ``wbus_out`` and link nets meet it.
* Spread the crossbar multiplexers on the spine's east side.
* Balance ``axi_clk`` against ``core_clk`` to save most of the hold buffers.
