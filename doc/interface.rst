Hutchel-RTR interface
=====================

The router ``hutchel_rtr`` has five flit ports (four mesh links and the local
port), a 512-bit weight-bus feedthrough, an AXI4-Lite slave for configuration
and status, two clocks, two resets and scan. Everything except AXI4-Lite runs
on ``core_clk`` (800 MHz). AXI4-Lite runs on ``axi_clk`` (400 MHz), which is
``core_clk`` divided by two. The hardened partition ``rtr_port`` is placed
four times, and its ports are listed after the top's. ``REPAIR_ENTRIES``, the
number of repair-table entries per dimension, is a constant of the package
``rtr_sizes_pkg`` (32, legal 8 to 32).

Top-level ports
---------------

In the table *p* stands for each of ``north``, ``east``, ``south``, ``west``
and ``local``, so every flit port has the same eight signals. ``rx`` is the
direction into the router and ``tx`` the direction out of it.

.. list-table::
   :header-rows: 1
   :widths: 26 8 7 11 48

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.25 ns
   * - ``axi_clk``
     - 1
     - in
     -
     - ``core_clk`` divided by two, rising edges on every other
       ``core_clk`` rising edge
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low, asserted asynchronously
   * - ``axi_rst_n``
     - 1
     - in
     - async
     - AXI reset, active low, asserted asynchronously
   * - *p*\ ``_rx_valid``
     - 1
     - in
     - core
     - a flit is on *p*\ ``_rx_flit`` in this cycle
   * - *p*\ ``_rx_vc``
     - 2
     - in
     - core
     - VC of the flit
   * - *p*\ ``_rx_flit``
     - 138
     - in
     - core
     - flit (data ``[127:0]``, check ``[136:128]``, head ``[137]``)
   * - *p*\ ``_rx_credit``
     - 4
     - out
     - core
     - one pulse per freed input buffer entry, one wire per VC, and the
       link-reset code
   * - *p*\ ``_tx_valid``
     - 1
     - out
     - core
     - a flit is on *p*\ ``_tx_flit`` in this cycle
   * - *p*\ ``_tx_vc``
     - 2
     - out
     - core
     - VC of the flit
   * - *p*\ ``_tx_flit``
     - 138
     - out
     - core
     - flit
   * - *p*\ ``_tx_credit``
     - 4
     - in
     - core
     - credits and the link-reset code from the receiver
   * - ``wbus_in``
     - 512
     - in
     - core
     - weight bus from the tile's memory block
   * - ``wbus_out``
     - 512
     - out
     - core
     - ``wbus_in`` two cycles later
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - 1, 1
     - in, out
     - axi
     - write address handshake
   * - ``s_axi_awaddr``
     - 12
     - in
     - axi
     - write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - 1, 1
     - in, out
     - axi
     - write data handshake
   * - ``s_axi_wdata``
     - 32
     - in
     - axi
     - write data
   * - ``s_axi_wstrb``
     - 4
     - in
     - axi
     - byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - 1, 1
     - out, in
     - axi
     - write response handshake
   * - ``s_axi_bresp``
     - 2
     - out
     - axi
     - ``2'b00`` OKAY or ``2'b10`` SLVERR
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - 1, 1
     - in, out
     - axi
     - read address handshake
   * - ``s_axi_araddr``
     - 12
     - in
     - axi
     - read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - 1, 1
     - out, in
     - axi
     - read data handshake
   * - ``s_axi_rdata``
     - 32
     - out
     - axi
     - read data
   * - ``s_axi_rresp``
     - 2
     - out
     - axi
     - ``2'b00`` OKAY or ``2'b10`` SLVERR
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     -
     - opens every clock gate, 0 in functional mode
   * - ``scan_in``
     - 56
     - in
     - shift
     - chain inputs, ``[8p+7:8p]`` for partition *p* (0 north to 3 west),
       ``[54:32]`` the top's core chains, ``[55]`` the top's ``axi_clk``
       chain
   * - ``scan_out``
     - 56
     - out
     - shift
     - chain outputs, numbered as ``scan_in``

The AXI4-Lite slave has no ``AWPROT`` or ``ARPROT``. ``scan_out`` is 0 in the
RTL, and synthesis inserts the chains.

Partition ports
---------------

``rtr_port`` takes ``REPAIR_ENTRIES`` from ``rtr_sizes_pkg`` as its parameter
default, and the top never overrides it. Every port is on ``core_clk`` except
the combinational feedthroughs. Port numbers in ``sa_*`` fields are 3 bits
(north 0, east 1, south 2, west 3, local 4).

.. list-table::
   :header-rows: 1
   :widths: 26 8 7 59

   * - name
     - width
     - dir
     - meaning
   * - ``core_clk``
     - 1
     - in
     - core clock
   * - ``core_rst_n``
     - 1
     - in
     - synchronous reset from the top's reset pipe, active low
   * - ``port_id``
     - 2
     - in
     - strap tied by the top (north 0, east 1, south 2, west 3)
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - as at the top
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - the partition's eight chains
   * - ``rx_valid``, ``rx_vc``, ``rx_flit``
     - 1, 2, 138
     - in
     - link input, as *p*\ ``_rx_*`` at the top
   * - ``rx_credit``
     - 4
     - out
     - credits and link-reset code toward the neighbour
   * - ``tx_valid``, ``tx_vc``, ``tx_flit``
     - 1, 2, 138
     - out
     - link output
   * - ``tx_credit``
     - 4
     - in
     - credits and link-reset code from the neighbour
   * - ``sa_req``, ``sa_head``, ``sa_last``
     - 4 each
     - out
     - per input VC, request, head flit, last flit of the packet
   * - ``sa_n_valid``, ``sa_n_port``
     - 4, 12
     - out
     - per input VC, normal candidate valid and port (``[3v+2:3v]`` for VC
       *v*), or the held output when it is a normal VC. A head without this
       candidate shows port 7. A body request on a held escape VC has this
       valid bit 0
   * - ``sa_e_valid``, ``sa_e_port``
     - 4, 12
     - out
     - per input VC, escape candidate valid and port, or the held output when
       it is an escape VC. A head without this candidate shows port 7. A body
       request on a held normal VC has this valid bit 0
   * - ``sa_out_free``, ``sa_out_credit``
     - 4, 4
     - out
     - per output VC of this port, not owned, and credit count above zero
   * - ``sa_out_down``
     - 1
     - out
     - this port's output link is down
   * - ``sa_grant``, ``sa_grant_esc``
     - 4, 1
     - in
     - one-hot grant to an input VC, and 1 when a head was granted its
       escape candidate. On a body flit ``sa_grant_esc`` repeats the held
       escape bit and is ignored
   * - ``sa_dst_grant``, ``sa_dst_vc``
     - 1, 2
     - in
     - this port's output sends a flit next cycle, on this output VC
   * - ``sa_dst_claim``, ``sa_dst_release``
     - 1, 1
     - in
     - the output VC becomes owned (head that is not last), or free (any
       last flit, a single-flit head included)
   * - ``sa_down``
     - 5
     - in
     - down flags of all five outputs, bit *n* for port *n*, registered on
       entry
   * - ``xb_src_flit``, ``xb_src_vc``
     - 138, 2
     - out
     - read data of the granted input VC and its VC number, to the crossbar
   * - ``xb_dst_flit``, ``xb_dst_vc``
     - 138, 2
     - in
     - crossbar output for this port and the input VC it came from
   * - ``cfg_my_x``, ``cfg_my_y``
     - 10, 10
     - in
     - own physical coordinate
   * - ``cfg_connect``
     - 4
     - in
     - connectivity bits, ``[0]`` N, ``[1]`` E, ``[2]`` S, ``[3]`` W
   * - ``cfg_turn``
     - 8
     - in
     - routing bits, ``[0]`` Rne, ``[1]`` Rnw, ``[2]`` Ren, ``[3]`` Res,
       ``[4]`` Rse, ``[5]`` Rsw, ``[6]`` Rwn, ``[7]`` Rws
   * - ``cfg_stat_clear``
     - 1
     - in
     - one-cycle pulse that clears the three counters
   * - ``cfg_tbl_we``, ``cfg_tbl_dim``, ``cfg_tbl_index``
     - 1, 1, 5
     - in
     - repair-table write, dimension (0 x, 1 y) and entry index
   * - ``cfg_tbl_valid``, ``cfg_tbl_threshold``
     - 1, 10
     - in
     - entry contents
   * - ``stat_corrected``, ``stat_uncorrectable``, ``stat_discarded``
     - 16 each
     - out
     - the port's counters
   * - ``ft_outer_in``, ``ft_inner_out``
     - 256, 256
     - in, out
     - feedthrough from the outer edge to the inner edge (west copies)
   * - ``ft_inner_in``, ``ft_outer_out``
     - 256, 256
     - in, out
     - feedthrough from the inner edge to the outer edge (east copies)

A repair-table write reaches the shadow copy at the clock edge that ends the
cycle in which ``cfg_tbl_we`` is 1 (a one-cycle pulse). A head in DC or RC in
that cycle uses the old entry. ``cfg_my_x`` and ``cfg_my_y`` are used in DC,
``cfg_connect`` and ``cfg_turn`` in RC, and none of them is registered again
in the partition.

Link protocol
-------------

Every flit port, the local port included, follows the same protocol in both
directions. The router keeps it at each of its ports, and every link partner
(a neighbouring router or the tile's local units) must keep it too.

Forward direction
~~~~~~~~~~~~~~~~~

* A flit is sampled at every ``core_clk`` rising edge at which ``valid`` is 1.
  A sender sends on VC *v* only while it holds a credit for *v*, and holds 32
  per VC when the receiver's buffers are empty.
* A packet is a head flit (``flit[137]`` = 1) and the number of body flits
  given by its length field, all on one VC. Packets on different VCs may
  interleave flit by flit.
* The head carries destination x in ``[9:0]``, destination y in ``[19:10]``
  (logical coordinates) and the length in ``[24:20]``.
* The check bits are the SEC-DED code over data, head and ``vc`` that the
  specification defines.
* In a cycle without a flit the sender drives ``valid`` 0, ``vc`` 0, and a
  flit with head 0, data 0 and check ``9'h003``.

Credits and the link-reset code
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A credit is a one-cycle pulse on the wire of its VC. A credit is returned
  no earlier than the cycle after the entry is freed, and each VC returns its
  owed credits one per cycle.
* All four wires high is the link-reset code, which normal credit return never
  shows. One cycle of it asks for a resync, and two or more cycles mean that
  the receiver is in reset.
* When the code starts in cycle *c*, the sender drops all its credits for that
  link and puts no flit on it later than cycle *c* + 5 until new credits
  arrive. The router's own output stops at *c* + 3.
* After a one-cycle code the receiver keeps ``credit`` at 0 for cycles
  *c* + 1 to *c* + 8 and then returns one credit per free entry, from cycle
  *c* + 9 at the earliest.
* The router drives the one-cycle code in cycle *t* + 3 when the flit on its
  ``rx`` pins in cycle *t* is uncorrectable. A further uncorrectable flit
  whose cycle *t* + 3 falls in *c* + 1 to *c* + 8 extends the quiet period to
  eight cycles after that flit's own cycle *t* + 3, without a new code.
* When the code lasts two cycles or more, the sender also frees its output VCs
  on that link, drops the rest of any packet it was sending there, returns no
  credits on the reverse direction after cycle *c* + 6 (the router stops at
  *c* + 3), and ignores every flit that arrives on that link from cycle
  *c* + 2 until its recount. When the code ends, the sender closes any packet
  cut on its input from that link with poisoned filler flits (head 0, data 0,
  check bits of the all-zero flit on that VC XOR ``9'h003``), then keeps its
  credit wires at 0 for eight cycles and returns one credit per free entry.
* A unit in reset drives the code for at least two cycles. With *r* the last
  cycle of its code, it keeps its credit wires at 0 in cycles *r* + 1 to
  *r* + 8 and returns one credit per free entry from cycle *r* + 9 at the
  earliest. It ignores every flit that arrives up to cycle *r* + 5 and every
  credit pulse up to cycle *r* + 6, and acts on the code from cycle *r*. A
  unit that took inputs from cycle *r* on would see the last flit and credit
  that the router sends in *c* + 3 whenever its code is shorter than five
  cycles.

The router counts every corrected and uncorrectable flit that it takes and
every discarded flit per port (see the registers). The rules for which flits
are discarded are given in the specification, section Link receiver and
framing.

Weight bus
----------

``wbus_out`` in cycle *t* + 2 equals ``wbus_in`` in cycle *t*, in every cycle,
during either reset and after it. There is no valid, no handshake and no
reset value, so ``wbus_out`` is unknown for the first two cycles after the
clock starts.

AXI4-Lite
---------

Transfers
~~~~~~~~~

The slave takes 32-bit data and byte addresses, and ignores the two low
address bits. It does one transaction at a time.

* ``AWREADY``, ``WREADY`` and ``ARREADY`` are driven from registers only, with
  no path from any ``VALID`` input. All three are 0 while either domain is in
  reset (see Resets).
* ``ARREADY`` is 1 only while nothing is held and no transaction is in
  progress.
* ``AWREADY`` is 1 while no transaction is in progress, no write address is
  held, and no read address is held unless write data is held too.
  ``WREADY`` is 1 under the same rule with address and data swapped. AW and W
  are taken in either order.
* AW, W and AR can therefore all be accepted at the same edge.
* When a write and a read are both held, the write is done first. The read
  waits until the write response has been accepted.
* ``BVALID`` (or ``RVALID``) rises at the third ``axi_clk`` edge after the
  edge at which the transaction's last handshake completed, or after the
  write response that it waited for was accepted. It stays 1 until ``BREADY``
  (or ``RREADY``) is seen.
* After the response handshake the slave is idle, and a new transaction can be
  accepted at the next edge.

Responses
~~~~~~~~~

* OKAY is ``2'b00`` and SLVERR ``2'b10``.
* An unmapped address, or a write to a read-only register, gives SLVERR and has
  no effect, whatever the strobes. A read that gives SLVERR returns data 0.
* A byte whose strobe is 0 keeps its value. A write with every strobe 0 to a
  writable register gives OKAY and changes nothing.
* Bits that no field uses read 0, and writes to them are ignored.
* A transaction that has been accepted in part or in whole, and not yet
  acknowledged by the core, when the core domain enters reset ends with SLVERR
  (see Resets).

Registers
~~~~~~~~~

Every field except those of ``INFO`` is 0 after a core reset. *i* runs from 0 to
``REPAIR_ENTRIES`` - 1, and *p* is the port number (0 north, 1 east, 2 south,
3 west, 4 local).

.. list-table::
   :header-rows: 1
   :widths: 13 20 8 12 47

   * - offset
     - name
     - access
     - bits
     - field
   * - ``0x000``
     - ``INFO``
     - RO
     - ``[7:0]``
     - ``REPAIR_ENTRIES``
   * -
     -
     -
     - ``[15:8]``
     - number of ports, 5
   * -
     -
     -
     - ``[23:16]``
     - flits per VC, 32 (``INFO`` reads ``0x00200520``)
   * - ``0x004``
     - ``CTRL``
     - WO
     - ``[0]``
     - writing 1 clears every counter of every port. A write with
       ``wstrb[0]`` low gives OKAY and no clear. Reads return 0 with OKAY.
   * - ``0x008``
     - ``COORD``
     - RW
     - ``[9:0]``
     - own physical x
   * -
     -
     -
     - ``[25:16]``
     - own physical y
   * - ``0x00C``
     - ``ROUTE``
     - RW
     - ``[3:0]``
     - connectivity of the mesh outputs, bit 0 N, 1 E, 2 S, 3 W
   * -
     -
     -
     - ``[15:8]``
     - routing bits, ``[8]`` Rne, ``[9]`` Rnw, ``[10]`` Ren, ``[11]`` Res,
       ``[12]`` Rse, ``[13]`` Rsw, ``[14]`` Rwn, ``[15]`` Rws
   * - ``0x010``
     - ``LINK``
     - RO
     - ``[4:0]``
     - bit *p* is 1 while output port *p* sees a link reset
   * - ``0x014``
     - ``LINK_EVENT``
     - RW1C
     - ``[4:0]``
     - bit *p* is set when ``LINK`` bit *p* rises, and cleared by writing 1
       to it (from release 1.2; unmapped in 1.1)
   * - ``0x100`` + 4\ *i*
     - ``REPAIR_X[i]``
     - RW
     - ``[9:0]``
     - threshold, the logical column at which the shift starts
   * -
     -
     -
     - ``[31]``
     - entry valid
   * - ``0x200`` + 4\ *i*
     - ``REPAIR_Y[i]``
     - RW
     - ``[9:0]``, ``[31]``
     - as ``REPAIR_X``, for rows
   * - ``0x300`` + 16\ *p*
     - ``CORRECTED[p]``
     - RO
     - ``[15:0]``
     - corrected flits, saturating at ``0xFFFF``
   * - ``0x304`` + 16\ *p*
     - ``UNCORRECTABLE[p]``
     - RO
     - ``[15:0]``
     - uncorrectable flits, saturating
   * - ``0x308`` + 16\ *p*
     - ``DISCARDED[p]``
     - RO
     - ``[15:0]``
     - discarded flits, saturating

Every other address is unmapped, including ``REPAIR_X`` and ``REPAIR_Y``
entries at or above ``REPAIR_ENTRIES``, ``0x30C`` + 16\ *p*, and the counters
of ports 5 to 7 (``0x350`` to ``0x37C``). A read of a table entry returns the
master copy. A write to ``COORD`` takes effect for heads that reach the DC
stage in the cycle after the write, and a write to ``ROUTE`` for heads in the
RC stage in that cycle. A table write reaches the master copy and the five
shadow copies together, one core cycle after the write. A ``CTRL`` clear takes
effect one core cycle after the write, and wins over every count in the same
cycle.

The core performs an access in cycle *h* + 3, where *h* is the edge at which
the transaction's last handshake completed (or at which the write response that
it waited for was accepted). ``LINK_EVENT`` bit *p* is set at the end of every
core cycle in which ``LINK`` bit *p* reads 1 after reading 0 in the cycle
before, and stays set until it is cleared. A write with ``wstrb[0]`` high
clears each bit written as 1 at the end of cycle *h* + 4, one core cycle after
the write. A rise in that cycle leaves the bit set, and a rise in an earlier
cycle is cleared with it. Bits written as 0 keep their value, and a write with
``wstrb[0]`` low changes nothing. A rise between a read and the clear that
follows it merges into the bit that was read and is cleared with it, so
software reads ``LINK_EVENT``, clears the bits it found, and then reads
``LINK`` to see which links are still down.

The rule for a write and a read held together applies to ``LINK_EVENT`` too. The
clear is done first, and the read returns the bits left after it together with
every rise recorded before the read is performed.

Resets
------

Edges below are ``core_clk`` (or ``axi_clk``) rising edges counted from the
first one after the reset input changes, and cycle *n* is the cycle that
starts at edge *n*. A release that falls inside a synchronizer flop's setup
window can add one edge.

Core reset alone
~~~~~~~~~~~~~~~~

* Up to edge 3 after ``core_rst_n`` falls, the router works normally.
* From edge 4 every *p*\ ``_rx_credit`` shows the code ``4'b1111``, every
  *p*\ ``_tx_*`` shows the idle pattern, buffers are empty, counters and
  configuration are 0, and flits and credits at the inputs are ignored. The
  shortest reset pulse keeps this for at least two cycles.
* The AXI slave sees the core reset at the first ``axi_clk`` edge after core
  edge 3. From then ``AWREADY``, ``WREADY`` and ``ARREADY`` are 0 until the
  core leaves reset. A transaction accepted in part or in whole and not yet
  acknowledged gets ``BVALID`` or ``RVALID`` with SLVERR (read data 0) no
  later than the second ``axi_clk`` edge after core edge 3. A write with only
  one half accepted gets its SLVERR after the other half has been accepted,
  once the core has left reset. A write that the core performed just before
  the reset is cleared with the rest of the configuration. A handshake at the
  ``axi_clk`` edge at which the slave first sees the core reset belongs to a
  transaction that ends with SLVERR.
* ``wbus_out`` keeps following ``wbus_in``.
* After ``core_rst_n`` rises, registers keep their reset values up to and
  including edge 5, and edge 6 is the first normal update. Cycle 5 is the
  first cycle after the reset.
* ``rx_credit`` shows the code for the last time in cycle 5, is 0 in cycles 6
  to 13, and from cycle 14 at the earliest returns 32 credits per VC (43
  cycles at three per cycle).
* Flits on the *p*\ ``_rx_*`` pins are ignored up to cycle 10 and taken from
  cycle 11. Credit pulses on *p*\ ``_tx_credit`` are ignored up to cycle 11
  and counted from cycle 12, and the code is seen from cycle 5.
* Every output credit count starts at 0, so *p*\ ``_tx_valid`` stays 0 until
  the neighbour returns credits.
* ``AWREADY``, ``WREADY`` and ``ARREADY`` return at the first ``axi_clk`` edge
  after core edge 5, and an access then returns the reset values. The first
  access is taken at edge 8 or 9 and performed in cycle 11 or 12.
* ``LINK_EVENT`` is 0 from edge 4, and records rises from cycle 9 after the
  release. The output's credit input holds its reset value up to cycle 5, so
  a neighbour that was in reset with the router and still shows the code in
  cycle 6 raises its ``LINK`` bit in cycle 8 and sets no event bit. While that
  neighbour stays in reset, only ``LINK`` shows it. A code that starts on the
  pins in cycle *c* of 6 or later is a new reset of the neighbour, and its bit
  reads 1 from cycle *c* + 4. The first access reads ``LINK_EVENT`` as 0, except that it
  can already show a code that started in cycles 6 to 8. A code that starts in
  cycle 5 raises ``LINK`` in cycle 8 and is not recorded.
* A write to ``LINK_EVENT`` in flight when the core domain enters reset ends
  with SLVERR and clears nothing. This holds for a write whose data is
  accepted after the release too, when bits have been recorded since.
* Until software writes ``COORD``, ``ROUTE`` and the tables again, every head
  for another tile is discarded and counted.

AXI reset alone
~~~~~~~~~~~~~~~

* As soon as ``axi_rst_n`` falls, ``AWREADY``, ``WREADY``, ``ARREADY``,
  ``BVALID`` and ``RVALID`` are 0, and a transaction in flight is abandoned
  with no response. From ``axi_clk`` edge 4 the slave is cleared and
  ``BRESP``, ``RRESP`` and ``RDATA`` are 0.
* A write that had reached the core is still performed. So is a transaction
  whose handshakes all completed before the fall and whose request to the core
  was not yet raised: the request is raised at the next edge as usual. Neither
  gets a response. Configuration, counters, ``LINK_EVENT``, the flit ports and
  the weight bus are not affected, and ``LINK_EVENT`` records rises during the
  AXI reset.
* Nothing is accepted from the fall until the slave is out of reset, also
  after a pulse that holds no ``axi_clk`` edge, and a response that was
  waiting when ``axi_rst_n`` fell is not shown again.
* After ``axi_rst_n`` rises, the slave keeps its reset values up to and
  including edge 5, so cycle 5 is the first cycle after the reset. It samples
  the core's reset state at edge 6, and the ready outputs are first 1 in
  cycle 6 (when the core is not in reset). An access presented in cycle 5 is
  accepted at edge 7.

Power-up
~~~~~~~~

Both resets must be asserted while the clocks start. They can be released in
either order, since the slave accepts nothing until both domains are out of
reset. In a four-state simulation every control output is known from edge 4
of the core reset, and the AXI ready and valid outputs from the assertion of
the AXI reset. ``wbus_out`` is the only output that is unknown for two cycles
after the clock starts.
