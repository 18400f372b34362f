Partition, first placements
===========================

The first placements of ``rtr_port`` ran at 1.25 ns with scan flops, the twelve
macros in mirrored pairs and the power grid, on a 93.0 x 62.1 um die sized at
52% of the first synthesized area with 16 repair entries.

Run p1
------

An early snapshot of the RTL counted each grant into the owed-credit counters
in the same cycle. The grant reaches the partition about 915 ps after the edge,
and the counters sit behind a 6-bit add, so the path missed:

.. code-block:: text

   sa_grant[1] -> u_logic.u_credit_return.owed[...]   slack -56 ps

The fix was in the RTL. Each owed counter now takes one of two values computed
ahead of the grant (with and without the free), so the grant only drives the
final select in front of the register.

Run p2
------

With the fix, and with ``REPAIR_ENTRIES`` raised from 16 to 32 to bring the
router nearer its planned size, the partition synthesized to 12,615 cells
(2,983 registers). Placement repair and the swap of SLVT cells back to LVT
where slack allows left every interface positive:

.. code-block:: text

   requests out           27.0  u_vc.state[6]/QN -> sa_e_valid[1]
   grants in              23.8  sa_grant[1] -> u_vc.state[6]/D
   crossbar out           45.3  u_sram.u_macro/rdata_out[41] -> xb_src_flit[41]
   crossbar in            54.3  xb_dst_vc[0] -> tx_flit[135]/D
   registers              28.0  u_translate.below_q[29]/QN -> u_vc.state[10]/D
   tns max 0.00

The request outputs leave 115 of their 140 ps to the register, an inverter and
the port buffer, because every ASAP7 scan flop has only an inverted output.
The grant paths use 270 of their 295 ps. Both margins are thin for the clock
tree, whose skew at the loop's registers is not counted yet.

Not run: clock tree, hold, routing. The die was not yet resized for 32 entries.
