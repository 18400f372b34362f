Top level, first route to GDS
=============================

Run t4 took ``hutchel_rtr`` from its netlist to a merged GDS at commit
5691e43, with ``make final-hutchel_rtr`` on the partition's routed views of
run p7. Global route of run t3 had failed with 6,825 tracks of overflow, 85% of
it at the east strip. Four causes were found in the congestion report, the
nets of the crowded gcells and the cell positions, and fixed together.

Causes and fixes
----------------

* The ties of the east copies' unused ``ft_outer_in`` pins (512) had gathered
  at the channel, 6 to 25 um from their pins, because a tie's only net pulls
  weakly in global placement. Repair after the clock tree also took 406 of
  them out of the strip's fence, and legalization then moved them into the
  channel. Each tie now goes level with its pin beside the copy's edge, and is
  kept from repair.
* Global placement spread the strips' port buffers to its target density, which
  moved the weight bus's output buffers up to 47 um from their ports (median
  5.6 um), so their wires ran along the 3.24 um strip. Each port buffer now
  goes level with its port.
* Hold buffers that the repair after the clock tree put between a port buffer
  and a copy's pin joined no fence and were legalized into the channel. Cells
  that repair adds now join the fence that they serve.
* The router's repair at global route added 8,550 buffers on 8,033 nets to
  sharpen edges into and over the copies against crosstalk, which no sign-off
  limit asks for. It is turned off at the top (``tools/layout_settings_top.tcl``).

An attempt to drop the port buffers of the link and weight-bus ports, whose
nets reach only a copy's pin, cut the overflow to 1,886 tracks, but was
withdrawn: sign-off wants a buffer at every switching port, and the
specification places port buffers in the strips.

.. code-block:: text

   t3  global route   GRT-0116, overflow 6,825 tracks on 2,288 gcells
   t4  global route   overflow 0 (290 gcell edges over the adjusted capacity by 330 tracks, all with free tracks)
   t4  detailed route 0 violations after the 7th iteration, 41 hold buffers on extracted wires

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow (ps)
     - hold fast (ps)
     - cells
     - cell area (um2)
   * - clock tree and repair
     - +8.9
     - +10.0
     - 26,434
     - 3,836.1
   * - global route and repair
     - +23.8
     - +10.8
     - 27,155
     - 3,930.7
   * - final (extracted)
     - +29.1
     - +11.4
     - 27,196
     - 3,932.8

Hold repair after the clock tree took 1,056 buffers, most of them into the
local port's register files and on its scan paths. The stage figures are the
flow's own, with the partitions timed by their views.
