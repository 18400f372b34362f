Top level, first placement
==========================

Run t1 placed ``hutchel_rtr`` at commit 207655c with ``make place-hutchel_rtr``,
the partition coming in as its routed abstract and per-corner views.

The outline is worked out when the floorplan is made. Its height is two
partitions and the 4.32 um channel (147.96 um). The spine holds the top's own
cells (2,860 um2 at synthesis, 18,812 cells) and the local port's twelve
macros (1,226 um2) at 52% outside the allocator band, which gives 59.62 um.
With two partitions (85.86 um), the 3.24 um port-buffer strips and the pin
margins the width is 239.98 um, so the outline is 1.62:1. The plan asks for
about 2:1, which the partition's present height rules out.

The allocator's cells are fenced into the band of 8 um either side of
mid-height, the strips hold only port buffers, and the channels are kept free
of logic during global placement. Placement left every interface positive:

.. code-block:: text

   worst setup slack at the slow corner: 39.6
   loop, copy to copy        198.8  u_port_north/sa_head[2] -> u_port_east/sa_grant[3]
   loop, local to copy       159.6  u_local...u_vc.state[6]/QN -> u_port_east/sa_grant[3]
   loop, copy to local       129.8  u_port_south/sa_out_credit[2] -> u_local...u_vc.state[10]/D
   crossbar from copies      261.6  u_port_north/xb_src_flit[81] -> u_port_north/xb_dst_flit[81]
   bus from stage 2          171.7  u_wbus_pipe.stage2_q[273]/QN -> wbus_out[273]

``make flat-timing`` read both levels' netlists with placement estimates and
ideal clocks, and checked every request and grant pin against the partition
budgets: the latest request arrives at 131.3 ps against 140, the latest grant
at 278.8 ps against 295, and every one of the 25 port pairs meets its budget.
A copy of the partition SDC with a 110 ps request budget made the same script
fail on 5,810 paths.

Not settled
-----------

* The mirrored copies put 705 of their M6 pins off the top's routing tracks.
  ASAP7's stock track offsets cannot serve all four orientations at once; an
  M6 track offset of 0.020 um at both levels is the planned fix, needed before
  the top is routed.
* The second weight-bus stage sits in the middle of the spine rather than at
  its east side.
* Clock tree, routing and sign-off of the top have not been run.
