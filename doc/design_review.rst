Hutchel-RTR design review
=========================

The plan was reviewed before design work by working concrete cases through
it, and its faults are listed below as R1 to R14. A second review of the
reset and error handling found S1 to S4, and S5 covers the link partners after
a short reset. The review of release 1.2's link-event register, an ECO on the
routed top of release 1.1, found E1 to E4. The review of release 2.0's
register-file clock gating found G1 to G8, that of release 2.1's timing
margin and wire estimates C1 to C6, and that of release 2.2's spare cells and
metal-only ECO stage M1 to M5. Every finding is fixed as the specification
now states it.
Bench runs are runs of the top-level testbench, selected by ``+test=``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Packet A (head and body, going east) waits in SA while packet B's
       head, behind it on the same VC, is routed north. One route register
       per VC then sends A's body north or B east.
     - serious
     - A route queue per VC (normal candidate, escape candidate, length),
       pushed in RC and popped with the packet's last flit.
     - bench run test=contention (back-to-back packets on one VC, the
       first held), bench run test=workload
   * - R2
     - In a fault-free 2x2 corner, four flows turning clockwise fill the
       VC 0 buffers of a cycle. The escape VC was offered only when no
       productive output existed, so the normal channels deadlock.
     - serious
     - Every head gets a normal and an escape candidate, and the allocator
       takes the escape VC when the normal one is owned or has no credit.
     - Mesh bench, turn cycle run (``make mesh``). The normal candidate
       turns from Y to X only after an X output was not allowed one hop
       back, and a clockwise cycle needs a north-to-east and a south-to-west
       turn, so an east and a west output must be cleared. One link marked
       down at both ends gives both only with routers north of its west end
       and south of its east end, which a 2x2 lacks. The run therefore uses
       two columns of three routers (0 to 5 at x + 2y) with link 2-3 down.
       Heads from 2 to 5 turn east at 4, heads from 3 to 0 turn west at 1,
       and with the x-first flows 0 to 4, 1 to 2 or 4, 4 to 3 or 1 and 5 to
       1 they close the cycle 0, 2, 4, 5, 3, 1 at full load on normal VCs.
       The routing bits stay XY, so the escape VCs form no cycle, and the
       heads at 2 and 3 that have no escape candidate wait at their local
       input, outside the cycle.
       The run shows Y-to-X turns on normal VCs at 4 and 1, all six normal
       VCs of a class without credit at once, escape VCs taken, and every
       packet delivered within 3,000 cycles. Without the escape fallback the
       same run deadlocks with every normal credit of the cycle at 0.
   * - R3
     - Credits came back only for granted flits. Eight discarded 4-flit
       packets on one VC leave the sender's count at 0 for good.
     - serious
     - Every discarded flit returns its credit, except an uncorrectable flit
       in an idle VC.
     - bench run test=discard
   * - R4
     - A self-addressed head from the local port has only its own port as
       output, which was never selected, so it was discarded.
     - serious
     - The local input may use the local output.
     - bench run test=selfaddr
   * - R5
     - A counter at 12 with 20 flits in the neighbour's buffer is reset to 32
       and reaches 52. Flits sent into a router in reset are lost, and a cut
       packet leaves the neighbour's VC waiting for body flits.
     - serious
     - The link-reset code on all credit outputs during a core reset. The
       neighbour stops, frees its output VCs, drops the rest of its packet
       and closes cut packets with poisoned fillers (see S1 for the credits).
     - bench run test=core_reset
   * - R6
     - A double error in a head's length makes the discard swallow the next
       head, and one that sets a body flit's head bit starts a false packet.
     - serious
     - Framing follows the VC's state. Mid-packet flits are body flits until
       the count runs out, and an idle VC drops body and uncorrectable flits.
     - bench run test=errors
   * - R7
     - A single-bit error on ``vc[0]`` moves a head from VC 0 to VC 1. The
       VC 0 count leaks, the VC 1 count reaches 33 and the body arrives on an
       idle VC.
     - serious
     - The check bits cover data, head and ``vc`` (131 bits). Idle cycles
       carry a non-codeword, so a false ``valid`` is uncorrectable.
     - bench run test=errors
   * - R8
     - A write accepted one core cycle before ``core_rst_n`` waits through the
       reset and lands afterwards on a register that the reset cleared.
     - serious
     - The AXI engine follows the core reset, accepts nothing during it and
       ends a pending transaction with SLVERR. After its reset the
       configuration block takes a request only once it has seen the request
       low, so one withdrawn after a short core reset never lands.
     - bench run test=core_reset (accesses 0 to 4 cycles before the reset
       and in the first cycle after)
   * - R9
     - A core reset from cycle 100 to 160 zeroed ``wbus_out`` for 61 cycles
       while ``wbus_in`` kept taking words.
     - serious
     - The two bus stages have no reset.
     - bench run test=core_reset (counting pattern across the reset)
   * - R10
     - The loop split 150, 750 and 310 ps used the whole 1,210 ps. With
       30 ps skew each side and the tree derate, flat timing fails by about
       75 ps while both levels pass.
     - serious
     - Split 140, 700 and 295 ps with 75 ps kept, and a tighter skew target
       on the loop's registers.
     - flat timing script, every request-to-grant path for each pair of
       ports
   * - R11
     - The top's estimate of 16,000 cells left out the local port's input
       unit, about 18,000 cells.
     - serious
     - Size table corrected to about 25,000 cells at the top, and the spine
       sized from the top's synthesized area.
     - first synthesis per level (18,812 cells at the top, local port
       included), spine width derived from the top netlist, CI floorplan
       script (utilization)
   * - R12
     - An outline of 18,000 um2 at 52% and 2:1 leaves about 1 um at each
       side edge once the partitions and the spine are in, room for about
       980 buffers against 1,092 ports per edge.
     - serious
     - Outline derived from partition, spine and strip widths (strips of
       3.24 um) with the synthesized areas.
     - CI floorplan script, global placement of the top
   * - R13
     - The 512 bus wires need 14 to 19 um of height on M4 and M6, and the
       allocator's pins were planned in the same place at mid-height.
     - serious
     - 8 um either side of mid-height kept for the allocator and its pins.
       The north copies carry half the bus above it, the south copies half
       below.
     - congestion at the spine's centre in the first global route of the
       top, flat timing script
   * - R14
     - All signal pins of the macro are on one edge, so in a row of six
       abutted macros five pin edges face the next macro.
     - minor
     - Mirrored pairs (R0 and MY) sharing a pin channel, in two rows of
       three pairs in a partition and three rows of two at the local port.
     - CI floorplan script (macro orientation), pin access in the first
       global route
   * - S1
     - After a core reset, a router starts with 32 credits toward neighbour
       buffers that still hold its flits, and the count reaches 52.
     - serious
     - Output credits reset to 0. Every receiver recounts after a quiet
       period and returns one credit per free entry, never on all four wires
       at once. Cut packets are closed with poisoned fillers before the
       recount.
     - bench run test=core_reset, bench run test=link_reset
   * - S2
     - An uncorrectable flit that moves from a normal to an escape VC gets a
       third flipped bit in ``vc`` and can be miscorrected downstream.
     - serious
     - For every flit the output XORs the code columns of the changed ``vc``
       bits into the check bits.
     - bench run test=errors
   * - S3
     - Each uncorrectable head in an idle VC lost a credit for good, and 32
       of them stopped the channel.
     - serious
     - Every uncorrectable flit starts a resync (one-cycle code, quiet
       period, recount from free entries).
     - bench run test=link_reset
   * - S4
     - An asynchronously asserted reset used as a synchronous reset could
       clear some AXI flops and not others at one edge.
     - serious
     - Each synchronizer is followed by plain flops (two or more) whose
       output is the synchronous reset.
     - four-state simulation after each reset, bench run test=axi_reset. A
       timing check cannot show it, so the structure is the fix.
   * - S5
     - A router sends its last flit and credit pulse three cycles after a
       neighbour's link-reset code starts. A neighbour that takes inputs from
       the last cycle of its own code then sees that flit and credit after a
       code shorter than five cycles, in buffers and counters it has just
       cleared.
     - serious
     - After its reset or a link down, a router ignores arriving flits until
       its recount, and after its reset it ignores credit pulses for eight
       cycles but still sees the code. Every link partner keeps the same
       rule, ignoring flits up to cycle *r* + 5 and credit pulses up to
       *r* + 6, where *r* is the last cycle of its code.
     - bench run test=core_reset (the router's own resets of 1, 30 and 100
       cycles), and bench run test=link_reset, which opens with neighbour
       codes of 1, 2, 3 and 4 cycles mid-traffic on the west and east links.
       The neighbours keep the partner rule and ignored 1 to 3 of the
       router's flits and credit pulses after each of these resets. After
       every code the router sends nothing from *c* + 4 until credits from
       the recount arrive. After a reset it returns its last credit in
       *c* + 3 and the next no earlier than *e* + 13. A one-cycle code is a
       resync request, so the link stays up and no packet is cut. A partner
       reset of one cycle is not specified (a partner's code lasts at least
       two cycles) and is not run.
   * - E1
     - Every output's down flag leaves a core reset at 0, so a neighbour
       released one edge after the router still shows the code on
       ``tx_credit`` in cycle 6, the flag rises in cycle 8 and a
       ``LINK_EVENT`` bit would be set in cycle 9. The first read after a
       reset would then return a bit where the interface promises reset
       values.
     - serious
     - Rises are recorded from cycle 9 after the router's core reset, held
       off by a four-bit shift register that fills with ones. A neighbour
       released at the same edge or later sets no bit, and one held in reset
       longer shows in ``LINK`` (specification, section Resets).
     - bench run test=link_event on the patched sources: neighbour codes up
       to cycles 5, 6 and 11 of the router's reset (released 0, 1 and 6
       edges after it), codes that start in cycles 5 and 6, and the first
       access after each reset, reading ``LINK`` or ``LINK_EVENT``. The bad
       inputs that record from cycle 8 or 10 are caught.
   * - E2
     - Copying the cones of the changed read-data and error registers would
       add some hundreds of cells through the table multiplexers and the
       counter readback, and leave the old logic live beside the copy.
     - serious
     - The ECO patches the D pins of ``rdata_q[4:0]`` and ``error_q`` with
       one gate each (and two for ``error_q``), keeping the logic of 1.1 and
       gating the new term in, and builds only the new registers' cones. The
       spine's reset reaches them through a buffer and an inverter of their
       own, so that the start's reset tree gains one load.
     - the ECO's goal on cells added (at most 80) and the equivalence check
       of its sign-off against the patched RTL's synthesis
   * - E3
     - Removing gates that become dead would remove start cells, which the
       frozen placement counts.
     - serious
     - The D-pin patch removes and moves no start cell. The new flops are
       listed under ``except`` in the frozen clock tree, with their reason.
     - the ECO sign-off's ``frozen`` check and its goals on cells removed
       and moved (0 each)
   * - E4
     - A rise between firmware's read and the clear is merged into the bit
       and cleared with it. The registered clear adds five flops to the
       first estimate. Reusing the spine's registered down flags as the
       flags of the cycle before was planned, but the equivalence of the RTL
       with the patched netlist matches registers one by one and finds no
       partner for a shared one. The same-edge rule for a write and a read
       needed restating for a write-1-to-clear register.
     - minor
     - The interface document states the merge and the order read, clear,
       then read ``LINK``. The configuration block keeps its own copy of the
       five flags (five flops), and the specification states the write and
       read rule for ``LINK_EVENT``. The partition's views are compared
       whole by the top's ``levels`` check and by the hand-off.
     - bench run test=link_event (the rise between read and clear, the write
       and read at one edge), the ECO sign-off's ``equiv`` and ``rtl``
       checks, ``make handoff``
   * - G1
     - The read gate opens on the request, not on the read. When several
       VCs of one input hold flits, all of them request and one is granted,
       and the others' read clocks still run. With four flits waiting at an
       input over its VCs, each VC requests in about 68% of cycles and a
       partition would draw about 33 mW of its own, over its goal.
     - serious
     - The duty of each VC's ``arrive``, ``req``, writes and reads was
       measured in the release 1.2 workload before the gates were written.
       Every VC requested in exactly the cycles in which it was read (0.19
       to 0.23), so the registered request stays the read gate's enable.
       Under contention the read clock runs well above the reads (section
       Register-file clock gating), which no power goal covers.
     - the duties in the run record "Release 2.0: register-file clock
       gating" (``make gate-duty``), the ``power`` check and power goals of
       both levels
   * - G2
     - A read of a packet's last flits and a credited discard on the same VC
       free two entries in one cycle, and holding credits back could raise
       all four credit wires.
     - not a fault
     - The released design keeps an owed count per VC and, when all four
       are owed, holds the one under a rotating pointer for a cycle, so the
       code never appears outside reset (specification, section Credit
       return). Release 2.0 does not change it.
     - the protocol model of the messages and the bench runs
       test=discard, test=errors and test=link_reset
   * - G3
     - After gating, the Liberty gives a register file about 1.2 mW on the
       workload, less in quiet VCs, so the drop would be judged below the
       requirements' estimate of 1.2 mW per macro.
     - serious
     - The limits of release 2.0 add 1.2 mW to each register file again,
       and the power goals hold that addition (72 mW at the top, 14.4 mW in
       a partition).
     - the ``ir`` and ``power`` checks and the power goals of both levels
   * - G4
     - If the local port wrote its buffers one stage before RC, a write gate
       taken from RC would open one edge late and a single flit into an idle
       VC would be lost.
     - minor
     - The write gate takes the VC's own ``arrive``, the same-cycle term of
       its write enable, at every port, and the specification names the
       registers that drive ``wdata_in`` and ``arrive``
       (``u_link_rx.flit``, ``flit_valid`` and ``flit_vc``).
     - the gate check's rule that every write ends with a write clock edge,
       in all 12 bench runs, the local port's four VCs included (runs
       test=selfaddr and test=random send single flits into idle VCs there)
   * - G5
     - Ports and registers do not change, so an enable tied high passes
       every run of the bench.
     - minor
     - The gating is specified, and the gate check binds a checker into
       every input VC that holds each gated clock to the VC's ``req`` and
       ``arrive`` and to the macros' reads and writes.
     - ``make gate-check`` (12 runs) and ``make check-gate-cases`` (a read
       or write enable tied high, the read enable held low, two VCs' write
       enables swapped: 4 of 4 caught)
   * - G6
     - The registers that take a partition's read data are in the spine and
       the other copies, outside the partition's balancing list.
     - minor
     - A partition balances its gated pins against its own registers that
       write and read them, and the ``xb_src_*`` budget covers the rest.
     - the clock-tree report of gated register files of both levels
       (``4_cts_gated_register_files.rpt``) and ``make flat-timing``
   * - G7
     - A read gate fed by the request register itself would load the loop's
       launch net, since the request registers sit by the ``sa_`` pins and
       the gates by the macros.
     - minor
     - The gate takes a copy of the request register, which the clock-tree
       step places beside the gate, and the loop is timed again after the
       first clock tree.
     - the clock-tree stage reports of both levels and the flat timing of
       the loop's 30 pairs (``make flat-timing``)
   * - G8
     - The plan gave 3.5 W/mm2 and partitions of about 100 x 68 um.
     - minor
     - Restated from release 1.1's measured power and the outline fixed at
       RTL freeze.
     - none needed
   * - C1
     - The WNS target for the correlation was met already in x1 by chance:
       the global route's estimate read -23.5 ps and the routed wire
       -26.3 ps, while per endpoint the estimate was a median of 17 to 18 ps
       low at the copies' pins and TNS read -1,944 ps against -27.5 ps.
     - serious
     - Slack is compared per endpoint on one netlist, over every endpoint,
       over the partition pins and over the loop's 30 pairs, each median held
       within 3 ps. The worst optimistic difference at endpoints with less
       than 50 ps of extracted slack is the setup margin of the repair after
       global route.
     - ``make endpoint-slacks-LEVEL`` on x1 (fails), p21 and t23, and on
       the 2.1 layouts p28 and t29 (run record "Release 2.1: timing margin and an
       estimate correlated with extraction")
   * - C2
     - Scaling per layer does not reach the placement estimate, which the
       main repair, the gate placement and the clock balance read.
     - serious
     - Three fits: the placement estimate's signal values, the global
       route's per-layer values and the clock value, each reported with its
       median error per net. The router prices clock nets by the layer
       values and the signal value, so the clock value reaches no estimate
       there.
     - ``make wire-correlation-LEVEL`` on p21 and t23 with the platform's
       values and on the 2.1 layouts with the fitted ones; ``make
       wire-fit-LEVEL``
   * - C3
     - The margin was judged on the timer that is optimistic at the
       partition's worst port: at ``sa_last[1]`` the router read -3.4 ps and
       OpenSTA +20.6 ps on the delivered SDC.
     - serious
     - +10 ps of setup in sign-off and in the router, from the constraints
       and from every delivered SDC, at every level, mode and corner. The
       request fields are held inverted beside their pins, the partition's
       tree is SLVT and every repair keeps 12 ps.
     - the locked goal on ``setup_slack_ns``; the hand-off SDC check, which
       fails below +10 ps in the router (bad input
       ``handoff.margin.period_1230``)
   * - C4
     - "Minimum port delays stay at 0 ps" contradicted the constraints, whose
       link inputs have -30 ps.
     - minor
     - Every port delay stays as in release 2.0, the -30 ps included.
     - the constraints, unchanged since release 2.0, and the delivered SDC
       (``make handoff``)
   * - C5
     - A cell-area cap at release 2.0's figure lies inside the spread
       between runs of one netlist (3,990.8 to 4,017.4 um2 at the top).
     - minor
     - The cap is release 2.0's area plus 1%, and the area that each stage
       adds is tabled for p21, t23, x1 and the 2.1 layouts.
     - the locked goals on ``cell_area_um2``; ``make stage-cells-LEVEL``
   * - C6
     - The flow's repair margins (0 ps after placement, 5 ps after the tree,
       0 ps in the routed hold repair) are below the 10 ps target.
     - minor
     - Every repair keeps 12 ps of setup, and the routed hold repair keeps
       the same. The partition's hold margin is 8 ps, so that the read
       enables keep their setup.
     - the partition's final report and its sign-off (p28s)
   * - M1
     - Spare flops off the scan chains fail the floorplan check and the
       scan-shift tracer, which want every scan flop on exactly one chain, and
       a register that a later ECO takes from the spares would be unscanned.
     - serious
     - Spare flops are stitched by location into chains of their own clock
       domain, D tied and SI and SE on the chain, every chain at most 400
       flops (partition 377 and 378, top 215 and 216, AXI 103).
     - the floorplan check in CI (``make ci-floorplan``) and ``make
       scan-shift-rtr_port scan-shift-hutchel_rtr`` on p32 and t35, which
       shift through the spares
   * - M2
     - ``dont_touch`` on a spare flop stops the tree builder (ODB-0370) and
       hold repair on its SI net, and without it buffer removal takes an
       unloaded spare.
     - serious
     - Combinational spares, their ties and tie nets are ``dont_touch`` and
       FIXED from creation; spare flops are FIXED without it. After every
       layout stage from the taps on, the spare list is compared with the
       taps stage's and the stage fails on a difference.
     - the comparison in every stage of p32 and t35, and the bad inputs
       ``spares.removed.tcl`` and ``spares.resized.tcl``, both caught (CI's
       bad inputs)
   * - M3
     - The 12 um reach cannot be met at the top outside the fences: a strip
       cell is at least 90.6 um from a cluster across a copy, and a cell at
       the allocator band's mid-height 14.1 um from one outside it.
     - serious
     - Clusters are laid inside the allocator band and the crossbar fences as
       members of their groups, and each strip gets seven strip clusters
       (buffers, inverters, NAND2, NOR2, tie) at most 19.44 um apart. Reach is
       measured over every top-level cell, fenced ones included.
     - ``make spare-report-hutchel_rtr`` on t35 (reach per level, per clock
       domain and per fence)
   * - M4
     - The spine's north end offers only AXI flops where core-clock ECOs
       land: release 1.2's ``LINK_EVENT`` took 19 core-clock flops and 58
       gates within 9.5 um of the configuration's read-data registers.
     - serious
     - The read-data registers are held in a box under the AXI slave's box,
       with four clusters of four core-clock flops in it; AXI spare flops
       stand only in the AXI slave's box. The top's spares take 2.6% of its
       cell area (105.5 um2), within the goal of 4,134 um2.
     - ``make spare-report-hutchel_rtr`` on t35 (the configuration block's
       count and the reach per clock domain)
   * - M5
     - A partition ECO never reached the top: the top read the partition's
       views and GDS from the base, routing every net moved 351 untouched
       nets in release 1.2, and a moved cell fails ``placement`` before
       ``base_layers`` shows anything.
     - serious
     - A two-level stage: the partition's ECO variant, and a top variant on
       its views and GDS with ``[frozen]`` on the released top; untouched
       nets held as special wires and rerouted nets counted; flat timing and
       loop skew on the pair. Bad patches swap a cell's threshold voltage in
       place and add a cell, each failing ``base_layers``.
     - the trial ECO through both levels and its two bad patches (``make
       eco-trial check-eco-cases``; run record "Release 2.2: spare cells
       for metal-only ECOs")
