Hutchel-RTR specification
=========================

Hutchel-RTR is the five-port mesh router in every tile of the wafer-scale
processor, built in ASAP7 for 800 MHz. Each of its four mesh links and its
local port takes and forwards one 138-bit flit per cycle. On the way through,
the router corrects single-bit link errors, translates logical destinations
past the rows and columns that wafer repair has mapped out, and routes around
dead links with logic-based routing and escape channels. A 512-bit weight bus
of the tile's memory block crosses the outline in exactly two cycles.

We harden one port partition and place it four times around a spine. The
spine holds the switch allocator, the crossbar, the local port, the weight-bus
stages and the configuration behind an AXI4-Lite slave. Ports and registers
are listed in the Hutchel-RTR interface document, and the notes for the tile
owner are in the Hutchel-RTR integration notes.

Levels and names
----------------

=========  ===============  ==================================================
level      module           instances
=========  ===============  ==================================================
top        ``hutchel_rtr``  one, with the spine and the local port (``u_local``)
partition  ``rtr_port``     ``u_port_north`` (NW, MX), ``u_port_east`` (NE,
                            R180), ``u_port_south`` (SE, MY), ``u_port_west``
                            (SW, R0)
=========  ===============  ==================================================

Both levels are signed off under their module names. The four partitions share
one RTL with no parameter override. The top ties the 2-bit strap ``port_id``
of each copy, and the port logic inside takes a 3-bit ``port_index`` built
from it. The local port uses the same port logic (``rtr_port_logic``) with
index 4.

===========  =====  ===========================
port         index  link pins on
===========  =====  ===========================
north        0      west edge, upper
east         1      east edge, upper
south        2      east edge, lower
west         3      west edge, lower
local        4      south edge
===========  =====  ===========================

The modes are ``func`` and ``shift``, and the clocks are ``core_clk`` and
``axi_clk``. The one size that can change is ``REPAIR_ENTRIES``, the number of
repair-table entries per dimension (legal 8 to 32). It is a constant of the
package ``rtr_sizes_pkg``, now 32, which both levels read. ``rtr_port`` takes
it as its parameter default, and the top never overrides it.

Flit and link
-------------

A flit is 138 bits wide, with data in ``[127:0]``, the SEC-DED check bits in
``[136:128]`` and the head bit, 1 on the first flit of a packet, in ``[137]``.

A head flit carries the logical destination x in data ``[9:0]``, the logical
destination y in ``[19:10]`` and the length in ``[24:20]``. The length is the
number of body flits that follow (0 to 31). Bits ``[127:25]`` of a head are
payload and are not interpreted. A packet keeps its VC on a link from head to
last flit.

VC 0 and VC 1 are the normal and escape channels of message class 0, and VC 2
and VC 3 those of class 1. The class is ``vc[1]`` and never changes in the
router. Each link direction carries ``valid``, ``vc[1:0]`` and
``flit[137:0]`` forward and ``credit[3:0]`` backward. A credit wire gives a
one-cycle pulse for each freed buffer entry of its VC. Every VC buffer is 32
flits deep, and a sender sends on VC *v* only while it holds a credit for *v*.

On idle cycles a sender drives ``valid`` 0, ``vc`` 0 and a flit with head 0,
data 0 and check ``9'h003``. This is not a codeword (its syndrome has weight
two), so a ``valid`` that is raised by a fault decodes as uncorrectable.

A cut packet is closed with poisoned filler flits. A filler has head 0, data 0
and check ``encode(0, 0, vc) ^ 9'h003``, where ``vc`` is the VC it is written
into, so it decodes as uncorrectable wherever it goes.

SEC-DED code
------------

The nine check bits protect 131 bits, so a single-bit error on the data, the
head bit or either ``vc`` wire is corrected. The protected positions *j* are
numbered as follows:

* *j* = 0 to 127 is ``data[j]``
* *j* = 128 is ``head``
* *j* = 129 is ``vc[0]`` and *j* = 130 is ``vc[1]``

The code is a Hsiao code with odd-weight columns. Let W3 be every 9-bit value
with exactly three ones in increasing numeric order (84 values), and W5 every
9-bit value with exactly five ones in increasing numeric order (126 values, of
which the first 47 are used). The column of position *j* is

* h(*j*) = W3[*j*] for *j* < 84
* h(*j*) = W5[*j* - 84] for 84 <= *j* < 131

For reference, h(0) = ``0x007``, h(1) = ``0x00B``, h(83) = ``0x1C0``,
h(84) = ``0x01F``, h(127) = ``0x0D9``, h(128) = ``0x0DA``,
h(129) = ``0x0DC`` and h(130) = ``0x0E3``. Check bit *k* is the XOR over all
*j* of bit *j* AND bit *k* of h(*j*). The check bits themselves have the unit
columns.

The receiver computes the syndrome *s* as the received check bits XOR the
encoding of the received data, head and ``vc``.

==========================  ======================================  ==============
syndrome                    action                                  counted as
==========================  ======================================  ==============
*s* = 0                     none                                    clean
one bit set                 check bit is corrected                  corrected
*s* = h(*j*)                bit *j* (data, head or vc) is flipped   corrected
anything else               flit is kept exactly as received        uncorrectable
==========================  ======================================  ==============

The corrected ``vc`` selects the buffer. A corrected flit is stored with the
corrected data, head and check bits, which form a codeword for its input VC.
An uncorrectable flit is stored as received, in the buffer that its received
``vc`` selects.

When a flit leaves on output VC *ov* from input VC *iv*, the output port XORs
h(129) into the check bits if ``iv[0]`` and ``ov[0]`` differ, and h(130) if
``iv[1]`` and ``ov[1]`` differ. This is done for every flit, so the syndrome
seen downstream is the one the flit had on arrival, whether clean, corrected or
uncorrectable. Since the class never changes, only the h(129) term is ever
used.

Pipeline
--------

A head that meets no contention takes five cycles from pin to pin.

.. list-table::
   :header-rows: 1
   :widths: 9 8 83

   * - cycle
     - stage
     - work
   * - *t*
     - RX
     - flit, ``vc`` and ``valid`` on the ``rx`` pins, captured by the link
       input register at the end of the cycle
   * - *t* + 1
     - DC
     - syndrome, correction and detection, the threshold compares on the
       corrected destination and its distances to the own coordinate,
       results in the DC register
   * - *t* + 2
     - RC
     - the end of repair translation, route compute, framing and the error
       counters, from the DC register. At the end of the cycle the flit is
       written to its VC buffer, a head's route is pushed on the route queue
       and the request register is set
   * - *t* + 3
     - SA
     - the request crosses into the spine, the allocator grants, and the grant
       sets the winner's macro read enable (address from its read pointer)
       and the destination's credit counter and ownership
   * - *t* + 4
     - ST
     - macro read data (218 ps) through the source VC multiplexer, the
       crossbar and the check fix-up into the output register
   * - *t* + 5
     -
     - flit on the ``tx`` pins

The head leaves in cycle *t* + 5, one cycle inside the six that the
requirements allow. Body flits follow one per cycle. A flit written at the end
of cycle *k* can be requested in cycle *k* + 1 and read at the end of it, so an
entry is never read at the edge that writes it. The request registers are
loaded from the buffer and queue contents as they will be after the edge,
including that edge's write, push, grant and pop. A VC that wins can therefore
win again in the next cycle, and every port can forward a flit every cycle.

Link receiver and framing
-------------------------

The link receiver holds the RX and DC registers and three 16-bit saturating
counters per port. The corrected and uncorrectable counters count every flit
taken with ``valid`` that decodes as such (fillers and ignored flits
excluded). The discarded counter counts every flit dropped on the write side
or the read side. A write-side discard is counted one cycle late, so this
counter can rise by two in one cycle. The counters are cleared by a core reset
and by the clear bit of ``CTRL``, and a clear wins over every event of the
same cycle.

SEC-DED cannot tell which bits a double error hit, so framing never trusts an
uncorrectable flit's fields. It follows the write-side state of the VC, which
is either idle or mid-packet with a count of the body flits still expected.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - VC state
     - arriving flit
     - result
   * - idle
     - clean or corrected head with at least one legal candidate
     - written, route pushed, state becomes mid-packet with count = length
       (stays idle when the length is 0)
   * - idle
     - clean or corrected head with no legal candidate
     - discarded, credit returned
   * - idle
     - clean or corrected body flit
     - discarded, credit returned
   * - idle
     - uncorrectable flit
     - discarded, no credit returned, resync started
   * - mid-packet
     - clean or corrected flit, whatever its head bit
     - written as a body flit, count decremented, idle at zero
   * - mid-packet
     - uncorrectable flit
     - written as a body flit, count decremented, resync started
   * - either, buffer full
     - any flit (the sender broke the credit rule)
     - discarded and counted, no credit returned, VC state unchanged

An uncorrectable flit in an idle VC may be a false ``valid``, so it returns no
credit. The resync that follows restores the count. A flit written as a body
flit is stored and forwarded unchanged, head bit included, so a router
downstream frames it by the same count.

From a core reset, or from a link down at the same port's output, until the
recount that follows (see Credits, resync and link reset), arriving flits are
ignored as in reset. They are not written, return no credit, start no resync
and are not counted. Fillers are the only flits taken in that time.

Repair translation
------------------

Every port logic holds a shadow copy of both repair tables. Each table has
``REPAIR_ENTRIES`` entries of a 10-bit threshold and a valid bit. Entry *i*
holds the logical index of the *i*-th repaired physical row or column, so the
order of entries is free. The physical coordinate is

   physical = logical + (number of valid entries with threshold <= logical)

taken modulo 1024, per dimension. A dead physical column 3 gives threshold 3,
so logical 2 stays 2 and logical 3 becomes 4. Two adjacent dead columns 3 and 4
give two entries of threshold 3, and logical 3 becomes 5. Only the
destination is translated. The router's own coordinate is written by software
as a physical one.

The translation is split over DC and RC, so that RC needs no 10-bit adder. With
L the corrected logical destination, M the own coordinate and C the count of
valid entries at or below L, DC compares every threshold with L and takes the
distances M - L and M - L + 1024 and the room ~L left before L + C wraps. C is
at most 32, so each distance is clamped to 6 bits. RC sums C and compares it
with the distances. Without wrap (C <= ~L) the destination lies beyond M when
C > M - L or L > M, and short of M when C < M - L. With wrap the same compares
use M - L + 1024. The wrap at 1024 is therefore exact. Translation hands the
four desired directions to route compute.

Route compute
-------------

Route compute is logic, following logic-based distributed routing (LBDR) as
described in "A Survey on Design Approaches to Circumvent Permanent Faults in
Networks-on-Chip" (Werner, Navaridas and Luján, ACM Computing Surveys 48(4),
2016), section 3.4.3 "Reducing the Impact of Routing Tables", with escape
channels and turn restrictions for deadlock avoidance as in section 3.1.1
"Deadlock Avoidance Techniques". Software writes a connectivity bit per mesh
output (``cfg_connect``, bit order N, E, S, W) and eight routing bits
(``cfg_turn``).

From the translated destination and the own coordinate, the desired
directions are E (dst_x > my_x), W (dst_x < my_x), N (dst_y > my_y) and
S (dst_y < my_y), with unsigned compares. x grows eastward and y northward. A
mesh output *d* is allowed when ``connect[d]`` is 1 and *d* is not the input
port. The local output is always allowed, from every input including the local
one, so a tile can send to itself.

When the destination equals the own coordinate, both candidates are the local
port. Otherwise each head gets two candidates, as Duato's condition for escape
channels needs.

* The normal candidate (heads on a normal VC only) is the first allowed of the
  desired E or W, then the desired N or S. It uses output VC ``{class, 0}``.
* The escape candidate (every head) is the first allowed of E', W', N', S' in
  that order, from the LBDR terms below. It uses output VC ``{class, 1}``.

::

   N' = N & !E & !W  |  N & E & Rne  |  N & W & Rnw
   E' = E & !N & !S  |  E & N & Ren  |  E & S & Res
   W' = W & !N & !S  |  W & N & Rwn  |  W & S & Rws
   S' = S & !E & !W  |  S & E & Rse  |  S & W & Rsw

A candidate with no allowed output is invalid. A head on an escape VC has only
its escape candidate, so a packet in an escape channel stays in escape
channels. A head with neither candidate valid has no legal output and is
discarded. With Ren = Res = Rwn = Rws = 1 and the other bits 0, the escape
route is XY routing. The candidates are computed once, in RC, and kept in the
route queue, so a later configuration write does not change a packet that has
already been routed.

Input VCs and route queues
--------------------------

Each port has four input VCs. A VC holds its buffer (three macros), write and
read pointers, an occupancy count (0 to 32), the write-side framing state, the
read-side state and a route queue.

A VC buffer can hold the tail of one packet and the heads of several more, so
routes are queued per packet. Each queue entry holds the port of the normal
candidate, the port of the escape candidate and the length, 11 bits in all,
with port 7 standing for a missing candidate. The queue is 32 entries deep, one
per possible head in the buffer, so it never overflows. The front entry has a
register of its own, which drives the request fields directly, and the other
31 form a ring. An entry is pushed in RC and popped when the packet's last
flit is granted or discarded. Push and pop can happen in the same cycle.

The read side is idle (a head is next), active (the head has been granted and
holds an output VC) or discarding. The request register is set as follows:

* An idle VC with a head in the buffer sets ``req`` and ``head``, gives the
  queue front's candidates as ``n_valid``/``n_port`` and
  ``e_valid``/``e_port``, and sets ``last`` when the length is 0.
* An active VC with a body flit in the buffer sets ``req`` with ``head`` 0,
  gives the held output as ``n_valid``/``n_port`` (held normal VC) or
  ``e_valid``/``e_port`` (held escape VC), with the other valid bit 0, and
  sets ``last`` on the final body flit.
* A VC that is discarding, or has nothing to send, does not request.

The grant of a head records the held output port and whether the escape VC was
granted (``sa_grant_esc``). The grant of the last flit pops the queue and
returns the read side to idle.

When the held output of the current packet goes down (see Credits, resync and
link reset), the VC enters the discarding state. It drops one flit per cycle
from the front of the buffer, flits of the same packet arriving later included,
until the packet's last flit. Each dropped flit is counted as discarded and its
credit is returned. The state is latched, so the VC stays in it until the last
flit even if the link comes up again meanwhile, and then the next packet
proceeds. The down flags are registered as ``sa_down`` enters the port. For
``sa_down`` rising in cycle *k*, the cut VC requests no more from cycle *k* + 2
and drops its first flit in *k* + 3 at the earliest. The other VCs of the port
request normally in *k* + 2.

A port frees at most one entry per cycle on the read side. A cycle in which a
VC of the port can discard belongs to the discard. All four request registers
of the port are held low for it, and the lowest-numbered discarding VC drops
its flit. A discard therefore never depends on the grant, which arrives late
in the cycle.

Switch allocator and crossbar
-----------------------------

The allocator sits at the spine's centre and is combinational between
registers. Each output port registers, per output VC, ``out_free`` (not owned)
and ``out_credit`` (count above zero), computed from the values after the
edge.

* A head request is eligible on its normal candidate when ``n_valid`` and
  ``out_free`` and ``out_credit`` of (``n_port``, ``{class, 0}``) hold,
  otherwise on its escape candidate when ``e_valid`` and ``out_free`` and
  ``out_credit`` of (``e_port``, ``{class, 1}``) hold. The normal candidate
  wins when both are eligible.
* A body request is eligible when ``out_credit`` of its held output VC holds.
* The input stage picks one eligible VC per input port, round robin.
* The output stage picks one input per output port, round robin, among the
  inputs whose chosen VC targets it.
* An input's pointer moves past its winner only when the output stage grants
  that input. An output's pointer moves on every grant it makes.

The source receives a one-hot ``sa_grant`` and ``sa_grant_esc``. On a body
flit ``sa_grant_esc`` repeats the escape bit of the held output, and the
partition ignores it. The destination receives ``sa_dst_grant``,
``sa_dst_vc``, ``sa_dst_claim`` (a head that is not last, the VC becomes
owned) and ``sa_dst_release`` (any last flit, a single-flit head included, the
VC becomes free). A single-flit packet needs a free VC but neither claims nor
keeps it. The allocator is separable, so under contention it does not always
find the largest matching.

The crossbar is five 5:1 multiplexers of 140 bits (flit and input VC), each
placed beside the output it feeds. Its selects, held in registers inside the
crossbar, and the source's 4:1 VC multiplexer select are registered at the
SA/ST edge.

Output port
-----------

The output port registers ``tx_valid``, ``tx_vc`` and ``tx_flit`` at the pins.
``tx_flit`` comes from the crossbar with the check fix-up, and ``tx_valid`` and
``tx_vc`` come from the port's own registered copy of the grant. Without a
grant, and during reset, the port drives the idle pattern.

Per output VC the port keeps an ownership flag and a credit counter (0 to 32).
``tx_credit`` is registered at the pins, so a pulse on the pins in cycle *c*
is added at the end of cycle *c* + 1. The counter follows
``next = count + pulse - grant``, and the credit rules below keep it at or
below 32.

Credits, resync and link reset
------------------------------

Credit return
~~~~~~~~~~~~~

Every input VC keeps an owed count (0 to 32). It rises by one for each freed
entry (a read-side grant or discard, or a write-side discard that returns a
credit) and falls by one for each pulse sent on ``rx_credit``. A write-side
discard reaches the owed count one cycle late, which keeps route compute off
the counter's path. Every VC with an owed credit pulses its wire in each
cycle, except that the four wires are never high together outside the
link-reset code. When all four are owed, the VC picked by a rotating pointer
waits for a cycle, and the pointer moves on only in such cycles. An input
frees at most two entries per cycle, so three wires always suffice.

The link-reset code is all four credit wires high. One cycle of the code is a
resync request, and two or more cycles are a link reset. A core reset is at
least two cycles long on the pins (see Resets), so it is never taken for a
resync.

Below, cycle *c* is the first cycle of a code on the pins, and cycle *r* is
the first cycle after this router's own core reset. The code is still on
``rx_credit`` in cycle *r*, its last cycle.

Receiver side
~~~~~~~~~~~~~

* During a core reset ``rx_credit`` shows the code, up to and including cycle
  *r*.
* For a resync, an uncorrectable flit (see framing) puts the code on
  ``rx_credit`` for exactly one cycle *c*, which is cycle *t* + 3 for a flit
  on the pins in cycle *t*. The link is then quiet for QUIET = 8 cycles
  (*c* + 1 to *c* + 8). While quiet, the owed counts are held at 0 and frees
  are not counted. The recount takes owed[*v*] = 32 - occupancy[*v*] from the
  occupancy at the end of cycle *c* + 7, including that cycle's write and
  free, and returned credits may appear from cycle *c* + 9. The late credit
  of a write-side discard in cycle *c* + 7 is not added, since the recount
  covers it. Arriving flits follow the framing rules throughout. A further
  uncorrectable flit whose cycle *t* + 3 falls in *c* + 1 to *c* + 8 restarts
  the quiet period without a new code, and one whose cycle *t* + 3 is
  *c* + 9 starts a new resync.
* After this router's own reset the code is followed by the same quiet period
  (*r* + 1 to *r* + 8) and recount, and credits may appear from cycle
  *r* + 9. Until the recount, arriving flits are ignored as in reset, which
  covers flits on the pins up to cycle *r* + 5.
* From the cycle after the output of the same port takes the link down (the
  neighbour is in reset), no credits are returned and the owed counts are
  held at 0. For a code that starts on ``tx_credit`` in cycle *c*, the last
  pulse leaves on the pins in cycle *c* + 3. Arriving flits are ignored from
  then until the recount, which covers flits on the pins from cycle *c* + 2.
  An uncorrectable flit on the pins in cycle *c* + 1 drives no resync code,
  since the link is down by its cycle *t* + 3. The recount after the link
  comes up covers it.
* When that link reset ends, every VC that is mid-packet is closed with
  poisoned fillers until its count reaches zero. Let *e* be the first cycle
  without the code on ``tx_credit``. The closing starts in cycle *e* + 3. In
  each cycle one filler enters the port at the link input register, for the
  lowest-numbered VC that RC shows mid-packet with room, and goes through DC
  and RC like an arriving flit. RC shows each filler two cycles after it
  enters, so a VC can be sent up to two fillers more than it needs, and RC
  drops those without counting them. Fillers are written as body flits, are
  not counted by this router and start no resync. The quiet period and the
  recount follow as above, once RC shows no VC mid-packet. With no packet to
  close, the recount falls in cycle *e* + 11 and credits may appear from
  *e* + 13. With *F* fillers for one VC that has room, credits may appear
  from *e* + 15 + *F*.

Sender side
~~~~~~~~~~~

* Output credit counters reset to 0, never to 32, because a neighbour's
  buffers may still hold flits from before the reset.
* The code seen for one cycle sets all four counters of the port to 0. That
  cycle adds no credit and the code wins over a grant's decrement.
* The code seen for a second consecutive cycle takes the link down. All four
  output VCs become free, the counters stay 0 and the port's down flag is set.
  Input VCs whose current packet holds this output discard its rest. Heads
  waiting for this output wait.
* The first cycle without the code brings the link up. Credits then arrive as
  pulses from the neighbour's recount.
* For the first eight cycles after its own reset the output ignores credit
  pulses, which covers pulses on the pins up to cycle *r* + 6. The code is
  always seen.

With ``tx_credit`` registered, a code that starts on the pins in cycle *c*
zeroes the counters at the end of *c* + 1 and, when it lasts, takes the link
down at the end of *c* + 2. The last grant can happen in *c* + 1, so the last
flit leaves on the pins in cycle *c* + 3, the same cycle as the last credit
pulse on the reverse direction.

Link partners
~~~~~~~~~~~~~

Every link partner, a neighbouring router or the tile's local units, keeps the
rules below, and Hutchel-RTR keeps them at each of its ports. For a code that
starts on the partner's credit input in cycle *c*:

* It puts no flit on the link later than cycle *c* + 5 until it has new
  credits. A flit on the pins in cycle *c* + 5 is written at the end of
  *c* + 7 and is therefore in the recount. Hutchel-RTR stops at *c* + 3.
* When the code lasts a second cycle, it returns no credit on the reverse
  direction after cycle *c* + 6, and ignores every flit that arrives on that
  link from cycle *c* + 2 until its recount. Hutchel-RTR sends its last pulse
  in *c* + 3.

For its own reset, with *r* the last cycle of its code:

* The code lasts at least two cycles.
* It ignores every flit that arrives up to cycle *r* + 5 and every credit pulse
  up to cycle *r* + 6, and acts on the code from cycle *r*.
* It keeps its credit wires at 0 from *r* + 1 to *r* + 8 and returns credits
  from *r* + 9 at the earliest.

A partner that took inputs from cycle *r* on would see the last flit and
credit that the other end sent in *c* + 3 whenever its code is shorter than
five cycles.

After a core reset the recount returns 32 credits on each of four VCs at
three per cycle, which takes 43 cycles.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - two inputs request one output VC in one cycle
     - the output stage grants one input. The other sees the VC owned in the
       next cycle (unless the winner was a single-flit packet) and may then
       take its escape candidate
   * - a grant and a credit pulse on one counter in one cycle
     - both apply, the count is unchanged
   * - the link-reset code during a grant
     - the granted flit is sent, the counter becomes 0, a claimed VC is owned
       until the link goes down in the next cycle, which frees it
   * - a read-side discard and requests at one input port
     - the discard takes the cycle. All four request registers of the port
       are held low for it, so no VC of that port is granted
   * - a read-side free and a write-side discard at one port
     - both are owed, two credits in one cycle
   * - an arriving flit while fillers are written
     - the filler takes the link input register. Arriving flits are ignored
       from the link down to the recount in any case, and a neighbour holds
       no credits then
   * - a repair-table write while a head is translated
     - a head in DC or RC in the cycle that ends with the shadow write uses
       the old entry, and a head that reaches DC later uses the new one
   * - a ``COORD`` or ``ROUTE`` write while heads are routed
     - the coordinate is used in DC and the ``ROUTE`` bits in RC, neither
       registered again. A head in DC from the cycle after a ``COORD`` write
       uses the new coordinate, and a head in RC from the cycle after a
       ``ROUTE`` write the new bits. Queued candidates are kept
   * - a counter event and a ``CTRL`` clear in one cycle
     - the clear wins and the event is lost. A write-side discard is counted
       a cycle after it happens, so one in the cycle before the clear is lost
       too
   * - an AXI write and read of one register
     - done one at a time in the order accepted, so a read accepted after a
       write returns the new value
   * - AW and AR accepted on the same edge
     - the write is done first, and the read returns the written value if both
       name one register. For ``LINK_EVENT`` it returns the bits left after the
       clear and every rise recorded since
   * - a down-flag rise and a ``LINK_EVENT`` clear of its bit in one cycle
     - the rise wins and the bit stays set. A rise in an earlier cycle, one
       after software read the bit included, is cleared with it
   * - a core reset during an AXI transaction
     - the transaction ends with SLVERR and read data 0 (see the interface
       document, section Resets)

Configuration and AXI
---------------------

The configuration registers, the master copies of the repair tables and the
counter readback run on ``core_clk`` in the spine's north end. The AXI4-Lite
engine runs on ``axi_clk`` beside them and does one transaction at a time. The
two exchange a four-phase request and acknowledge. The engine raises the
request with write enable, address, data and strobes. The configuration block
performs the access in its next core cycle and raises the acknowledge with
read data and error one cycle later. The request drops, then the acknowledge.
The clocks are synchronous, so the handshake needs no synchronizer. After a
core reset the configuration block takes a request only once it has seen the
request low, so a request withdrawn by the engine never lands in the cleared
registers.

``COORD`` and ``ROUTE`` are written at the edge that ends the access cycle,
and ``cfg_my_x``, ``cfg_my_y``, ``cfg_connect`` and ``cfg_turn`` come straight
from them. A repair-table write loads the broadcast registers (``cfg_tbl_*``)
at that edge, with ``cfg_tbl_we`` high for one cycle, and the master copy and
all five shadow copies are written together at the next one. The clear bit of
``CTRL`` gives a one-cycle ``cfg_stat_clear`` pulse in the cycle after the
write. Registers, fields and responses are listed in the interface document.

``LINK_EVENT`` keeps one bit per output port, set by a rise of the port's down
flag (``sa_out_down``, the signal that ``LINK`` reads). The configuration block
keeps a copy of the five flags from the cycle before and sets a bit at the end
of a cycle in which the flag is 1 and its copy is 0. A write of 1 loads a clear
mask at the edge that ends the access cycle, and the mask acts at the next
edge, as the ``CTRL`` clear does. Unlike the ``CTRL`` clear it loses to a rise
in the same cycle, because software clears only what it has read and a rise in
that cycle cannot have been read yet. A four-bit shift register that fills
with ones after the reset holds the recording off up to cycle 8 (see Resets).

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain. The synchronizer's output
is asserted asynchronously, so used directly as a synchronous reset it could
clear some flops and not others at one edge. Each synchronizer is therefore
followed by plain flops, and their output is the synchronous reset of the
domain, timed like any other path in both directions. In the core domain two
plain flops at the top feed the four partitions and the local port, whose port
logic registers the reset once more (``rtr_reset_pipe`` with one stage). A
third flop at the top feeds the allocator, the crossbar and the configuration,
so every part leaves reset in the same cycle. In the AXI domain one pipe of
three plain flops feeds the engine, the same depth. However short a reset
pulse is, provided it meets the synchronizer flops' minimum pulse width, the
logic behind it stays in reset for at least two cycles.

The AXI synchronizer's output gates only the engine's five ready and valid
outputs, so that they fall as soon as ``axi_rst_n`` is asserted. Inside the
engine one plain flop (``open_q``) samples it at every edge. The flop is 0 from
the first edge after the fall until an edge at which the engine's own reset
acts, and it holds off every capture, every request to the core and the
response handshake. No other register of the engine takes its D input or
enable from the synchronizer's output. A fall close to an edge therefore
cannot take one part of a transfer and not another, and a pulse that ends
before the engine's reset has acted lets no transfer in. In the core domain
the synchronizer's output feeds only the first flop of its pipe.

Every register has a synchronous reset, except the synchronizer flops, the
reset pipes, ``open_q`` (which the synchronizer's output clears at the next
edge) and the weight-bus stages. Every functional flop can then be a scan
flop.

* A core reset alone empties every buffer, frees every VC, sets the output
  credit counters to 0, clears the counters and the configuration, and drives
  the link-reset code on all five ``rx_credit`` outputs. Flits that arrive are
  not accepted. The weight bus keeps running. After the reset the receivers go
  quiet and recount, and the configuration must be written again, since with
  all connectivity bits 0 every head for another tile is discarded.
* The AXI engine follows the core domain's reset, which it samples from the
  spine's reset register through one ``axi_clk`` flop, as an ordinary
  synchronous signal. While the core is in reset every ready is 0. A transfer
  that is held, or whose request to the core is raised, is answered with
  SLVERR and read data 0 and does not reach the core. A write with one half
  accepted before the reset has its other half accepted afterwards and ends
  with SLVERR. A write that the core performed just before the reset is
  cleared with the rest of the configuration.
* An AXI reset alone clears the AXI engine. A transaction in flight is
  abandoned with no response. A request that has already been raised is always
  performed by the core. A transaction whose handshakes all completed before
  the fall, and whose request was not yet raised, is raised at the next edge
  as usual and performed, since ``open_q`` still held the value sampled before
  the fall. Configuration and traffic are not affected.

``LINK_EVENT`` must not report the neighbours that were in reset with the
router, since their link resets follow from the shared reset. The output
registers ``tx_credit`` at the pins and takes the link down at the
end of cycle *c* + 2 for a code that starts on the pins in cycle *c* (see
Sender side), so the flag reads 1 from cycle *c* + 3. After a core reset the
credit input register holds its reset value up to and including edge 5 and
takes the pins first at edge 6, so the earliest code it sees is the one on the
pins in cycle 5 (the interface document gives the code as seen from cycle 5).

* A neighbour released at the same edge as the router drives the code for the
  last time in cycle 5 (interface document, section Resets). The register
  holds it for one cycle only, which is a resync, and the flag stays 0.
* A neighbour released one edge later drives the code in cycles 5 and 6, and
  the flag rises in cycle 8. A neighbour released later still gives the same
  cycle 8, since the code is seen from cycle 6 either way.
* A release inside a synchronizer flop's setup window adds one edge, so a
  neighbour released at the same edge can also raise the flag in cycle 8.

The latest rise for a neighbour released 0 or 1 edges after the router is
therefore in cycle 8, and rises are recorded from cycle 9. A rise in cycle 9
or later needs a code that starts on the pins in cycle 6 or later, which only a
new reset of the neighbour gives. The table gives the flag's cycles as
simulated, and run ``test=link_event`` checks ``LINK`` and ``LINK_EVENT`` in
each case.

===================================  ======================  ==============
neighbour's code on ``tx_credit``    down flag (``LINK``)    ``LINK_EVENT``
===================================  ======================  ==============
up to cycle 5 (released together)    stays 0                 0
up to cycle 6 (one edge later)       1 in cycle 8            0
up to cycle 11 (six edges later)     1 in cycles 8 to 13     0
from cycle 5                         1 from cycle 8          0
from cycle 6                         1 from cycle 9          1 from cycle 10
===================================  ======================  ==============

An AXI reset alone does not touch ``LINK_EVENT``, which goes on recording
while the engine is in reset.

The cycle-by-cycle view at the ports is given in the interface document,
section Resets.

Memories
--------

Every VC buffer is three ``fakeregfile_32x46`` macros side by side
(3 x 46 = 138 bits, 32 entries). Each partition holds 12 macros and the local
port 12, so the design has 60. The macro is instantiated only in the wrapper
``rtr_sram_32x46``, and ``rtr_vc_buffer`` holds the three. The write mask is
tied to all ones, the write enable comes from RC and the read enable from the
grant. Read data holds while the read enable is low. The write enable does not
wait for route compute, so a clean or corrected flit that framing discards in
an idle VC is written too. The write pointer does not move for it, and the
entry stays free.

Register-file clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty of the macro charges every edge of ``rclk`` and ``wclk``, whether
or not the macro reads or writes. Each ``rtr_vc_buffer`` therefore clocks its
three macros through two clock gates (``rtr_clock_gate``), one for the three
``rclk`` pins and one for the three ``wclk`` pins, 8 gates in each partition
and 8 in the local port. The macros' ``ren_in`` and ``wen_in`` are the enables
described above, unchanged.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - why it covers every access
   * - ``u_read_gate``
     - ``read_clock_enable`` of ``rtr_input_vc``, a register with the same
       next state as the request register ``req``
     - the allocator grants only a requesting VC, and the grant is ``ren_in``
   * - ``u_write_gate``
     - ``arrive`` of the VC, the same-cycle term of its write enable, decoded
       from ``u_link_rx.flit_valid`` and ``flit_vc``, the registers that hold
       the flit in RC at every port (the local port included), beside
       ``u_link_rx.flit``, which drives ``wdata_in``
     - every buffer write is a cycle with ``arrive`` high (discarded flits
       included)

The rules, which the gate check holds in every bench run:

* A rising edge of a VC's gated read clock ends only a cycle in which its
  ``req`` is high, and one of its gated write clock only a cycle in which its
  ``arrive`` is high.
* Every cycle in which the macros read (``ren_in``) or write (``wen_in``) ends
  with a rising edge of the matching gated clock.
* With ``test_mode`` at 1 every gate is open, so in test the macros are clocked
  on every edge. The macros are not on scan chains.

The request register stands by the allocator's pins for the loop, so the read
gate takes its own copy, placed beside the gate by the macros, and the loop's
launch net gains no load. Both enables are 0 in reset, so the gates' latches
hold 0 once ``core_clk`` has had a low phase in reset. In zero-delay
simulation the gated clocks follow ``core_clk`` by a few delta cycles, and the
macro model still takes the values from before the edge.

In the release 1.2 workload every VC requested in exactly the cycles in which
it was read (duty 0.19 to 0.23), so the registered request is a tight read
enable there. Under contention a waiting VC requests while another VC of its
input is granted, and its read clock runs without a read (run
``test=contention``: read clock 0.415 of the cycles summed over VCs against
0.057 reads).

The kit's behavioural model does not match the LEF, so we use our own model in
``sim/``, written from the LEF pins and the Liberty timing (read data 218 ps
after the clock, input setup and hold 50 ps). The Liberty exists only in a
typical view, so every timing figure through the macros is an estimate. The
macro is 6.08 x 16.8 um and all 152 signal pins are on its left edge on M4.
It blocks M1 to M4, and M5 and M6 pass over it.

Clocks
------

============  ======================================  =======  =====
clock         source                                  period   mode
============  ======================================  =======  =====
``core_clk``  port, north edge                        1.25 ns  func
``axi_clk``   port, north edge, core clock divided    2.5 ns   func
              by two in the tile's clock unit
both          tester                                  10 ns    shift
============  ======================================  =======  =====

The constraints declare ``axi_clk`` as generated from ``core_clk``, so the
paths between the AXI engine and the configuration are timed as synchronous,
and the AXI ports are timed against ``axi_clk`` at the boundary. The design
works with either phase of the division.

Each clock has its own tree from the spine's centre line. The core tree feeds
the spine's sinks and one pin per partition on its inner edge. Mirroring puts
the four partition roots at the same distance from the spine's centre. The
``axi_clk`` tree is small (the engine only) and is built to the core tree's
insertion delay at the configuration registers, because the tree builder does
not balance the two.

Clock gates (``rtr_clock_gate``) gate the register files (section Memories)
and registers that change on a configuration write. There is one per entry of
each shadow table and of the master tables, and one each for ``COORD`` and
``ROUTE``. The register-file gates' enables are 0 in reset, and the other
gates' enables are open during reset, so the synchronous reset reaches the
gated registers and the tables clear on a core reset. The test enable of
every gate is ``test_mode``.

Floorplan
---------

The outline is a rectangle with the spine vertical at its centre, meant to be
about twice as wide as tall. Its width is two partitions, the spine and a strip
of top-level port buffers on the west and east edges. Its height is two
partitions and the channel between them.

::

    north edge: AXI4-Lite, clocks, resets, scan (over the spine)
   +---+----------------+------------+----------------+---+
   | s | NW u_port_north| AXI, cfg   | NE u_port_east | s |
   | t | north link     | xbar N, E  | east link      | t |
   | r | bus [255:0] => | stage 1  2 | => bus [255:0] | r |
   | i |  (MX)   sa pins| allocator  |sa pins  (R180) | i |  mid-height band
   | p |  (R0)   sa pins|            |sa pins  (MY)   | p |
   |   | bus [511:256]=>| stage 1  2 |=> bus [511:256]|   |
   |   | west link      | xbar S, W  | south link     |   |
   |   | SW u_port_west | local port | SE u_port_south|   |
   +---+----------------+------------+----------------+---+
    south edge: local port (under the spine)

Outline
~~~~~~~

The outline is fixed at RTL freeze from the synthesized areas, with the top's
core holding the cells and macros of all levels at 52% utilization. The
synthesized cells and macros take 2,860 + 1,226 um2 at the top and
4 x (1,808 + 1,226) um2 in the copies, 16,222 um2 in all, so the core is
16,222 / 0.52 = 31,196 um2. The strips, the channel and the partitions' pin
margins hold no cells, so the partition runs at 59.4% inside its own core and
the spine at 51.9%. The spine keeps the more room, since global routing beside
the local port's buffers needs it (run record "Outline at 52% over all
levels"). The partition's outline is set in its flow
configuration, and the top's is worked out from the partition's abstract and
the top's own netlist when its floorplan starts.

The partition's core height holds the two macro rows (33.6 um), the
feedthrough pins of one vertical edge (18.6 um for 512 pins) and the allocator
band (6 um) one above the other, so that no feedthrough crosses a macro, and
1.08 um around the core holds the pins. Its width is what the spine leaves.

=================  ================================  ====================
partition          derivation                        value
=================  ================================  ====================
cells and macros   synthesized cells + 12 macros     1,808 + 1,226 um2
core height        macro rows + feedthrough pins +   214 rows, 57.78 um
                   band, in rows of 0.27 um
core width         in sites of 0.054 um              1,638 sites, 88.45 um
utilization        (cells + macros) / core           59.4%
outline            core + 1.08 um on every side      90.61 x 59.94 um
=================  ================================  ====================

The top has no margin at the north and south edges, so the copies stand on
rows that start at the die's edge. The north copies are mirrored, so their pins
land on the M4 and M6 tracks only when twice the partition height plus the
channel is a whole number of tracks from their own offsets. With the partition
at 222 rows that holds for a channel of 16 rows. The spine holds the top's own
cells, the local port's macros and the allocator band.

=================  ================================  ====================
top                derivation                        value
=================  ================================  ====================
channel            whole rows from 4 to 10 um, the   4.32 um
                   fewest north-copy pins off their
                   tracks
height             2 x partition height + channel    124.2 um
core width         16,222 / 0.52 / height            251.17 um
strip              fixed                             3.24 um
spine              core width - 2 x strip -          63.40 um, 51.9% of
                   2 x partition width, in pairs of  it taken by the top's
                   sites                             own cells and macros
width              2 x 1.08 + core width             253.26 um
outline            width x height                    253.26 x 124.2 um,
                                                     31,455 um2, 2.04:1
=================  ================================  ====================

A first shape with a partition of 92.77 um and a spine of 59.08 um, and a
second with these sizes, failed global routing beside the local port's
buffers until the north and east crossbar multiplexers were fenced beside
their copies (run record "Outline at 52% over all levels"). The strips hold the buffers of 1,092
ports per edge (two links of 290 pins and 512 bus pins).

Placements
~~~~~~~~~~

The partition's R0 view is the south-west copy. Its west edge is the link
edge, its east edge faces the spine and its north edge faces the channel at
mid-height. The partitions abut the spine, and the channel separates the north
copies from the south copies.

=================  ======  ==========  =================
instance           orient  corner      mid-height edge
=================  ======  ==========  =================
``u_port_west``    R0      south-west  north
``u_port_north``   MX      north-west  south
``u_port_east``    R180    north-east  south
``u_port_south``   MY      south-east  north
=================  ======  ==========  =================

Macros
~~~~~~

All signal pins of the macro are on one edge, so a row of abutted macros
would leave pin edges facing the next macro's body. Macros are therefore
placed in mirrored pairs (MY on the left, R0 on the right, pin edges facing)
that share a pin channel of 6.48 um. The channel carries the write data of the
pair's slice and both read words, and placement keeps logic out of it. In a
partition the 12 macros stand in two abutted rows of three abutted pairs,
about 56 x 33.6 um, with a halo of 1 um. A pair holds one slice of two VCs,
VC 2 and 3 in the row at the edge away from mid-height and VC 0 and 1 above
it. The block keeps 10 um of logic on the spine side and leaves the rest, on
the outer side, to the link receiver. The local port's 12 macros stand at the
spine's south end in three rows of two mirrored pairs, each column holding the
three slices of two VCs (VC 0 and 1 to the west). Their pin channels are
4.32 um, so that the spine keeps 15 um beside them on each side for the
crossbar's inputs and the weight bus. The multiplexers of the north and east
crossbar outputs are fenced beside their copies' ``xb_dst_`` pins, since
placement otherwise takes all five towards the local port's buffers. The
orientation of each macro
follows from its copy's orientation, so the floorplan script finds the macros
by query and the CI floorplan check reads their orientation.

Pins
~~~~

Pins on the partition's vertical edges use every M4 track and every second
M6 track, leaving out M6 slots that would meet a supply strap. M6 tracks start
0.020 um up at both levels, so that the pins of the mirrored north copies land
on the top's tracks (twice the offset equals twice the partition height plus
the channel, modulo the 0.064 um pitch). Each group is spread
evenly over its slots, in name order from mid-height outward, except the
transmit pins (see Link bit order below). In the R0 view, from the north
(mid-height) corner down:

* The inner edge starts with the 68 ``sa_*`` request, status and grant pins,
  which take about 4 um and lie inside the band.
* Below them both edges carry the feedthroughs over the same span of about
  18.6 um, which ends above the macro rows. Bit *i* enters on one edge and leaves on the other at the same
  height, so every net runs straight. ``ft_outer_in`` and ``ft_outer_out``
  alternate on the outer edge, and ``ft_inner_out`` and ``ft_inner_in`` on
  the inner edge.
* Below the feedthroughs the outer edge carries ``rx_*`` in name order and
  then ``tx_*`` in reverse name order, so that ``tx_credit[0]`` is the lowest
  pin. The inner edge carries ``xb_src_*``, ``xb_dst_*``, ``cfg_*``,
  ``stat_*``, and then ``core_clk``, ``core_rst_n``, ``port_id``,
  ``test_mode`` and scan.

The top's pins on the west and east edges lie straight across the strips from
the partition pins they serve, in the same order. A link pin goes to the
nearest free slot below the pin above it, and may change layer where a strap
covers the level slot. The bus pins keep their layer, in any order. On the
north edge the AXI4-Lite, clock, reset and scan pins sit over the spine on M5
and M7, with the clocks and resets at the middle between the AXI4-Lite inputs
and outputs, and scan at both ends. The local port's pins lie on the spine's
south edge on M5 and M7, inputs on the west half and outputs on the east half.
The integration notes list the top pin order.

Link bit order
~~~~~~~~~~~~~~

The tiles are stepped without mirroring, so each link joins our router to an
identical neighbour. Let *H* be the partition's height, *c* the channel, and
*y_tx(i)* and *y_rx(i)* the heights of ``tx`` and ``rx`` pin *i* in the R0
view. The east link's copy is the R0 view turned R180, so our ``east_tx`` bit
*i* stands at *2H + c - y_tx(i)*. The neighbour's ``west_rx`` bit *i* comes
from its R0 copy and stands at *y_rx(i)*. The routes between the two edges
cross no other route of the bundle when both pin columns run in the same bit
order, that is when *y_tx* falls wherever *y_rx* rises. The transmit pins
therefore run along the link edge in the reverse bit order of the receive
pins. The north and south copies are the MX and MY views, whose heights are
*2H + c - y* and *y*, so the same order serves all four links.

Each bundle pairs ``tx_X`` with the neighbour's ``rx_X`` (flit, ``valid``,
``vc``, and the credits, which run the other way). The two bundles of a link
keep their own bands, so they stay apart as well. The pin order lists the
crossing pairs of every bundle from the top's DEF.

Mid-height band and allocation loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A band of 8 um either side of mid-height is kept for the allocator and for
the request and grant pins of the four partitions. The pins sit at the inner
edges next to mid-height, so all four are the same distance from the allocator
at the spine's centre. The allocator's cells are found in the netlist as those
between the copies' request pins and their grant pins, together with the
registers whose next state follows the requests (its round-robin pointers and
the local port's request and credit registers). They are fenced into the band,
which no other cell may enter. The strips are fenced in the same way for the
port buffers of the west and east edges and the ties of the copies' unused
outer inputs.

Weight bus
~~~~~~~~~~

The 512-bit bus cannot pass a 10 um channel, so it runs through the
partitions as unregistered, buffered feedthroughs. A feedthrough's direction
is fixed by its ports, and mirroring turns the west copies' outer-to-inner
direction into the east copies' inner-to-outer one. Each partition therefore
carries two 256-bit feedthroughs, ``ft_outer_in`` to ``ft_inner_out`` (used by
the west copies) and ``ft_inner_in`` to ``ft_outer_out`` (used by the east
copies). The top ties the unused inputs low and leaves the unused outputs open.

``wbus_in[255:0]`` passes ``u_port_north`` and ``wbus_in[511:256]`` passes
``u_port_west``, so one half runs above the band and the other below it. Stage
1 stands at the spine's west side and stage 2 at its east side, each half
beside its own copies. Stage 2 drives ``wbus_out[255:0]`` through
``u_port_east`` and ``wbus_out[511:256]`` through ``u_port_south``. Each
256-bit half routes on M4 and M6, which needs about 14 um of height at half
track use, and its pins span about 30 um.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only. A partition's grid has M1 and M2 rails and M5 and M6 straps, with
its pins on M6 and the macros' M4 rails tied through M5. The top grid runs M8
and M9 over the whole outline and drops through M7 to the partitions' M6
straps and to the spine's own grid. The straps above the macro rows are
denser, because the 60 macros draw 72 mW of the design's estimated 140 mW.

Budgets
-------

Timing is judged at SS, 0.63 V, 100 C with 5% OCV, 40 ps setup and 10 ps hold
uncertainty, and hold also at FF. A core cycle leaves 1,250 - 40 = 1,210 ps.

Allocation loop
~~~~~~~~~~~~~~~

The loop runs from a request register in one partition through the spine's
allocator to the read enable and address pins of a macro, or a credit counter
or ownership flag, in a partition, in one cycle.

=======================================  ========
part                                     budget
=======================================  ========
source partition, register to pin        140 ps
spine, pin to pin                        700 ps
destination partition, pin to register   295 ps
kept                                     75 ps
total                                    1,210 ps
=======================================  ========

The 75 ps are kept for the skew between the loop's registers in different
partitions and for the derate on the unshared parts of their trees. Sign-off
allows 30 ps either side of the mean at port registers, which would use 60 ps,
and 5% of about 300 ps of unshared insertion delay is 15 ps. The loop's
registers get a tighter target of 15 ps either side, so the margin is not
spent in practice. Without the 75 ps, both levels would pass alone while flat
timing fails.

Partition ports
~~~~~~~~~~~~~~~

One partition constraint file holds every port to a budget that holds in all
four placements. The delay set at a pin is 1,210 ps less the time left inside
the partition.

=================================  =========================================  ======  ========
ports                              path inside the partition                  inside  at pin
=================================  =========================================  ======  ========
``rx_*`` in, ``tx_credit``         pin to link or credit input register       450 ps  760 ps
``tx_*`` out, ``rx_credit``        register to pin                            450 ps  760 ps
``sa_*`` outputs                   request or status register to pin          140 ps  1,070 ps
``sa_grant*``, ``sa_dst_*``        pin to macro read pins, counters, owners   295 ps  915 ps
``sa_down``                        pin to its input register                  500 ps  710 ps
``xb_src_*``                       macro read data through the multiplexer    460 ps  750 ps
``xb_dst_*``                       pin through the fix-up to the output       275 ps  935 ps
``cfg_*``, ``core_rst_n``,         pin to tables, DC distances, route         810 ps  400 ps
``port_id``                        compute, reset stage
``stat_*``                         counter register to pin                    410 ps  800 ps
``ft_outer_in``, ``ft_outer_out``  feedthrough, outer end                             640 ps
``ft_inner_in``, ``ft_inner_out``  feedthrough, inner end                             320 ps
``scan_*``, ``test_mode``          scan ports in ``func``                     335 ps  875 ps
=================================  =========================================  ======  ========

Each feedthrough has 1,210 - 640 - 320 = 250 ps inside. The link budgets and
the feedthroughs' outer ends leave 80 ps at the top for the strip, beyond the
680 ps (links) and 560 ps (bus) that the requirements give outside the pins.
The crossbar path is split 460 ps in the source partition, 400 ps in the spine
and 275 ps in the destination, with the same 75 ps kept as the loop. In shift
mode every port has 50% of the 10 ns period, and ``scan_en`` and
``test_mode`` are held at 0 in ``func``.

Weight bus
~~~~~~~~~~

From ``wbus_in`` a path has 1,210 - 560 = 650 ps to stage 1. The strip takes
80 ps, the west copy's feedthrough 250 ps, and the spine 320 ps to stage 1
with setup. From stage 2 the register and the spine take 320 ps, the east
copy's feedthrough 250 ps and the strip 80 ps, which leaves the 560 ps
outside. Flat timing across both
levels with extracted parasitics must agree with these budgets on every
boundary path, for every pair of ports.

Timing margin
~~~~~~~~~~~~~

Both levels keep at least 10 ps of setup slack in every mode and corner, in
sign-off and in the router, read from the constraints and from every delivered
SDC, so that a tile integrator who times the hand-off reads no negative slack.
Hold stays positive. The budgets, uncertainty, derates and port delays above
are unchanged; the margin comes from the layout and the flow:

* A port path is timed from the reference register's early clock to its own
  register's late one, so it loses about a sixth of the clock tree beyond their
  common buffer. The partition's tree is built of SLVT buffers, which took its
  insertion delay from about 190 to 175 ps at the slow corner.
* The allocator's request outputs (``sa_req``, ``sa_head``, ``sa_last``,
  ``sa_n_valid``, ``sa_e_valid``) and the route queue's front ports
  (``sa_n_port``, ``sa_e_port``) are stored inverted in their registers, so
  that the scan flop's inverted output drives the pin's buffer without an
  inverter. The function at every port is that of release 2.0, cycle for
  cycle.
* The register that drives an ``sa_*`` output, directly or through buffers
  and inverters, is placed beside its pin before global placement and held
  there in an SLVT ``SDFHx4`` flop.
* Every repair keeps 12 ps of setup in hand, the routed hold repair
  included. In the partition the repair after global route keeps the worst
  amount by which the global route's estimate read an endpoint better than its
  routed wire, among the endpoints with less than 50 ps of extracted slack.
  The partition's hold margin is 8 ps, because the grants reach the read
  enables within 240 ps at the slow corner and the macros need 50 ps of hold
  at the fast one.
* The top's flow times the copies by a budget view whose arcs stand the top's
  setup margin below their budgets, since the partition keeps its own margin
  inside them. The top's share of a boundary path is repaired to its budget,
  and the spine's own paths to the margin.

The flow's estimates of wire resistance and capacitance are fitted to each
level's extraction (``flow/LEVEL/wire_rc.tcl``, written by ``make
wire-fit-LEVEL`` from the routed layouts of release 2.0). The placement
estimate's capacitance has a median error per net of 0%, and its resistance
is fitted on the sum over the nets, since short nets on M2 and M3 have several
times the resistance per micron of long ones. The global route's layer values
aim at a median error of -2.5% per net, because per-net errors grow with
length and a median of 0% left endpoint slack 3 to 4 ps pessimistic at the
median. The router prices clock nets by the layer values and the signal value,
so the fitted clock value has no effect there. Sign-off's extraction is never
changed.

IR drop
~~~~~~~

Static IR drop is within 3% per rail in total. The drops of the two levels
add, so the top has 2% (from its M9 pins to the partition pins and the spine's
cells) and each partition 1% (from its M6 pins to its cells, fed where the
top's M7 straps reach them). The requirements estimate 1.2 mW per SRAM macro.
With its clocks gated, a register file's own Liberty gives about 1.0 to
1.1 mW on the workload, less in quiet VCs, so the 1.2 mW of the estimate is
added to each register file's Liberty power, about 2.25 mW a macro in all, and
every power and drop figure holds that addition. The macro's model is typical
only, so every drop figure is an estimate.

Size
----

The counts below are those of the first synthesis with 32 repair-table
entries. Cell areas are the standard cells alone, and the macros count at
their LEF size (6.08 x 16.8 um).

====================  ========  ======  ====================
level                 cells     macros  cells, macros (um2)
====================  ========  ======  ====================
``rtr_port``          12,603    12      1,805 + 1,226
``hutchel_rtr`` own   18,812    12      2,860 + 1,226
total                 69,224    60      10,080 + 6,129
====================  ========  ======  ====================

The top's own cells are the local input port, the bus stages, the crossbar,
the allocator, AXI and the configuration. At 16 entries a partition had 11,742
cells, 861 fewer. ``REPAIR_ENTRIES`` is 32, the largest legal value, because
that comes nearest the planned count. Even so the design stays well below the
requirements' 96,000 cells and the plan's 105,000. The plan's estimate of
20,000 cells per partition in 2,700 um2 assumed more and smaller cells than
synthesis gives. The function is not padded to reach the count.

Test
----

Functional flops are scan flops. ASAP7 has no scan flop with an asynchronous
reset, which is why the resets are synchronous. The two synchronizer flops per
domain are left out of the chains, and the tester holds both raw resets high
in shift mode.

Chains hold at most 400 flops each, and the core and AXI domains never share a
chain. Each partition has eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``, which reach the top's ``scan_in[8p+7:8p]`` and
``scan_out[8p+7:8p]`` for port *p*. The top has 24 chains of its own on bits
55 to 32, of which bit 55 is the ``axi_clk`` chain. A partition's chains hold
3,018 flops, 31 of them spares, in chains of 377 and 378, within the 3,200 that
eight chains hold. The top's 23 core chains hold 215 or
216 flops and its AXI chain 103, spares included. The RTL has the scan ports
only, and the layout flow stitches the chains by location after global
placement.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a fix found after
the masks are made can be made in the metal layers alone (section Metal-only
ECOs). A spare cell is placed, tied and unused. Its name is
``spare_rRRR_cCCCC_FUNCTION_N``, where ``RRR`` and ``CCCC`` are the row and
site column of its cluster's lower left corner counted from the core's, so one
pattern finds every spare and its cluster.

Cells are laid in clusters, each with its own ``TIELOx1`` whose net
(``spare_rRRR_cCCCC_tie_lo``) ties every spare input of the cluster. Outputs
are unloaded. The mix follows what the netlists use and what a fix needs. A
fix is most often a gate in a cone or a register. NAND2, NOR2 and the inverter
build any function. AOI21, OAI21, AOI22 and OAI22 with an inverter stand in
for the AND-OR forms that synthesis uses most (``AO32`` 1,970 times in a
partition, ``AO21``, ``AO221``), XOR2 serves compares and parity, and the
buffer drives a long net. The flop is the design's own register, ``SDFHx1``
in RVT with a synchronous reset built in logic, so a spare flop can replace a
functional one. Every spare is RVT.

=========  =====================================================  ========
kind       cells                                                  area
=========  =====================================================  ========
full       1 ``SDFHx1`` on ``core_clk``, ``TIELOx1``, 2            1.50 um2
           ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``,
           ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``,
           ``BUFx4f``
config     as full with 4 ``SDFHx1`` on ``core_clk`` and two       2.77 um2
           each of ``NAND2x1`` and ``NOR2x1``
axi        as full with 2 ``SDFHx1`` on ``axi_clk`` and two        2.04 um2
           each of ``NAND2x1`` and ``NOR2x1``
strip      ``TIELOx1``, 2 ``INVx2``, ``NAND2x1``, ``NOR2x1``,       0.57 um2
           2 ``BUFx4f``
=========  =====================================================  ========

Placement
~~~~~~~~~

Every standard cell of a level, fenced ones included, must lie within 12 um
(Manhattan, from the cell's centre to the cluster's outline) of a cluster that
holds the functions it may need. A strip cell needs only a strip cluster.
Clusters are laid by the floorplan step right after the taps, before any logic
is placed, on free sites found by query from the rows, the taps, the macros'
blockages and the fences. A cluster lies wholly inside one fence, as a member
of its group and counted in its density, or outside all of them.

- A staggered lattice with row pitch *P* and column pitch 2\ *P*, alternate
  rows offset by *P*, brings every point within *P* of a lattice point. The
  rows are sampled every 0.54 um, and a sample counts as reached within
  11.4 um of a cluster's outline (12 um less the samples' spacing and half a
  cell). With the two-row clusters (0.54 um tall) that gives *P* = 11.61 um
  (43 rows) and columns 23.22 um apart, about one cluster for every 270 um2 of
  rows. Of 36 shifts of the lattice, the one that lands most points on rows
  and leaves the fewest samples open is used.
- Samples that the lattice leaves open (beside macros, in the pin channels,
  at the core's edges) get further clusters, each where it reaches the most
  open samples.
- Clusters stay 4 um clear of the request pins (``sa_*``) of a level and of
  its copies, whose registers stand beside them.
- At the top, each strip gets strip clusters centred in it and spread evenly
  along it at most 19.44 um apart (7 a strip). The AXI slave and its reset
  registers are held in a box under the AXI pins (34.56 x 4.32 um), with two
  axi clusters in it, and these are the only AXI-clock spare flops. An axi
  cluster holds no core-clock flop, so it counts for no row in the cover. The
  configuration's read-data registers are held in a box 12.96 um wide under
  its centre, with five config clusters, so that a core-clock fix beside them
  (release 1.2's ``LINK_EVENT`` took 19 flops and 58 gates within 9.5 um)
  finds at least that many within 12 um. Both boxes keep no other cell out.

Each partition copy is the same hardened block, so all four mirrored copies
hold the same spares at the same places of their own view.

===============  ========  =====  =====  =========  =======================
level            clusters  cells  flops  area       share of 2.1's cell area
===============  ========  =====  =====  =========  =======================
``rtr_port``     31        372    31     46.6 um2   1.9% of 2,397.3 um2
``hutchel_rtr``  74        849    77     105.5 um2  2.6% of 3,996.0 um2
===============  ========  =====  =====  =========  =======================

At the top 53 clusters are full, 14 strip, 5 config and 2 axi.

Keeping them
~~~~~~~~~~~~

Combinational spares, their tie cells and tie nets are ``dont_touch`` and
FIXED from creation, so no buffer removal, sizing or repair touches them.
Spare flops are FIXED but not ``dont_touch``, because the tree builder and the
scan stitch must connect them. Each is a sink of its domain's clock on an
ungated branch, and the stitch takes it into a chain of its own domain with D
tied and SI and SE on the chain. An ECO that uses one rewires D and QN only,
and keeps its clock and chain. After every layout stage from the taps on, the
flow lists each spare's name, cell, location, orientation, placement status,
``dont_touch`` and tied pins, and fails the stage, removing its result, when
the list differs from the one the taps stage laid.

Protocol models
---------------

The credit, resync and link-reset rules and the write-side framing are
model-checked with two small Murphi models run by ``make model`` outside CI.
One covers the messages between two routers on one link, the other the input
VC pipeline cycle by cycle. Both pass (5.2 million and 2.3 million states).
The link model found five faults in the first statement of the rules, each now
part of the rules above: a flit that finds its buffer full is not written, a
packet cut by a link down is latched and dropped to its last flit, the input
is quiet from link down through the closing, every flit arriving before the
recount is dropped, and an output counts no credit pulse for the quiet period
after its own reset. The quiet period passes at 6 cycles and fails at 5, so 8
leaves two cycles of margin, and the logic must stay in reset for at least two
cycles. The note Protocol models gives the sizes, what each model
leaves out, the counterexamples and the bench runs that cover them.

Verification
------------

The bench drives the five links and the AXI port from neighbour models and
checks every flit, credit pulse, counter and register read against the
reference model. Its runs must stay within 40 s together, since sign-off's
netlist simulations and mutants repeat them. Run ``test=link_event`` starts
neighbour codes on the cycle around each ``LINK_EVENT`` clear and around core
resets, and checks the register against the model's rule for the flag's rise.
Run ``test=errors`` ends with a stream that flips one wire in every flit, each
input at full rate on an output of its own, until every input has more than
16,400 corrected flits. Bit 14 of the corrected counters is set nowhere else.

Ports and registers do not show the register-file clock gating, so an enable
tied high passes every run of the bench. The gate check (``make gate-check``)
therefore builds the bench with a checker bound into every ``rtr_input_vc``,
runs its 12 runs and holds every gated clock to the rules of section
Register-file clock gating, judged at the falling edge of ``core_clk`` after
each cycle. It also prints each VC's duty of ``arrive``, ``req``, writes, reads
and gated edges (``make gate-duty``). Bad inputs that tie a read or write
enable high, hold the read enable low, or swap two VCs' write enables are
caught (``make check-gate-cases``).

A zero-delay simulation gives every register the same view of a reset that
falls at an edge, so it cannot show a capture split by the fall. The AXI reset
edge test (``make axi-reset-edge``) runs the slave alone behind its
synchronizer and pipe, and lets ``axi_rst_n`` fall 10 ps before and 10 ps after
the edge at which AW with W, W with a held AW, or AR is offered. Every engine
register but ``open_q`` must hold the same values after the edge in both
runs, every request raised must carry exactly the offered transfer (none after
a fall before the edge, one at the next edge after a fall after it), and the
five outputs must stay 0 from the fall until the engine's reset. Its bad
inputs put the synchronizer's output back into the capture gate, raise a
request without ``open_q`` and gate the outputs without the synchronizer's
output (``make check-axi-reset-edge-cases``).

Sign-off draws mutants at both levels. The mutants below survive every run.
Each was applied by hand to a copy of the RTL and simulated, and by reading
the RTL we found no input sequence that changes an output of the design, for
the reasons given. Sign-off's own proof did not finish for them. ``make
mutant-proofs`` applies three of them to the RTL
(``tests/cases/mutant.*``) and tries to prove the unit that holds each equal
to the unedited RTL. The unit is synthesized with the edit and proved equal
both to the edited RTL and to this RTL, from reset, with every input free.
``rtr_port`` 95 is proved unseen at the output port's own ports, and so in
every instance. The other two are not proved. The proofs at their module's
ports end with a difference, at the route queue's ``follow`` (108) and at the
link receiver's decoded destination (4). The argument in the table is that
nothing reads these values while their valid flag is low, and a proof at the
module's ports cannot use that. In the port logic, the proof compares the
register files at their pins, and there mutant 4 changes a write-data pin. Every
mutant except 95 rests on argument alone, and all of them, 95 included, stay
counted as misses in sign-off. The bad inputs ``tests/cases/mutant_bad.*`` are
edits that change an output, and ``make check-mutant-proof-cases`` requires
that they are not proved. The numbers are those of the default draw.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no output changes
   * - ``rtr_port`` 27
     - the test enable of VC 0's read gate inverted at its ``SE`` pin
     - Outside test mode the gate is then always open, so VC 0's register
       files are clocked on every edge. They read only when the grant sets
       ``ren_in``, so no output changes, only power. The gate check catches
       this edit (``gate_check.read_test_enable_inverted``), but sign-off does
       not count that check's runs.
   * - ``rtr_port`` 28
     - ``n_valid`` of VC 1 stuck at 0 in the cycles without a grant, at the
       inverter in front of its register, which holds it inverted
     - VC 1 is the escape channel of class 0, and a head on an escape VC has
       only its escape candidate, so ``n_valid`` is 0 there in every cycle.
   * - ``rtr_port`` 95
     - bit 1 of ``hold_left - 1`` in ``rtr_output_port`` inverted
     - From its reset value of 8 the count runs 8, 5, 6, 7, 4, 1, 2, 3, 0,
       again eight cycles before it reaches 0, and only ``hold_left != 0`` is
       used. Proved: ``rtr_output_port`` with the edit is equal to the
       unedited module at its ports (``make mutant-proofs``).
   * - ``rtr_port`` 100, ``hutchel_rtr`` 94
     - ``buffer_write`` in ``rtr_input_vc`` also true for a filler or
       uncorrectable flit outside a packet
     - The extra write goes to the entry at the write pointer, which does not
       move. That entry is free whenever the buffer has room, and the read
       pointer reaches it only after a real write has replaced it. Discarded
       heads are written in the same way by design.
   * - ``hutchel_rtr`` 1
     - head flag of the south input's VC 2 stuck at 0 in ``normal_ready``
       for the south output
     - The flag matters only for a request from the south input to the south
       output. Route compute never sends a packet back through the mesh port
       it came in on, so that request never occurs.
   * - ``hutchel_rtr`` 4
     - ``~rst_n`` stuck at 0 in ``take_fill`` of the local port's link
       receiver
     - Reset then loads the flit and VC on the local link, with valid low, in
       place of the filler pattern. The receive register takes such a flit in
       every idle cycle anyway, and no output depends on a flit without valid.
   * - ``hutchel_rtr`` 108
     - ``~rst_n`` stuck at 1 in ``load`` of the route queue of the south
       input's VC 1
     - Reset then leaves the queue's 31 entries as they were. Only entries
       from the read index up to the write index are read, and both indexes
       are reset, so every entry read was written after the reset.

Known limitations
-----------------

* ``valid`` and the credit wires are outside the code. A false ``valid``
  starts a resync, but a lost ``valid`` loses a flit, and a flipped credit
  wire gains or loses a credit until the next resync.
* A false ``valid`` on VC 0 while VC 0 is mid-packet is taken as a body flit,
  so that packet carries a poisoned flit and its real last flit is discarded.
  The resync restores the credits.
* An uncorrectable flit in a mid-packet VC is forwarded with its check bits.
  The consumer at the local port must decode every flit.
* Three or more bit errors in one flit can be miscorrected.
* A core reset loses the packets in the router. Packets cut on a neighbour's
  link are closed with fillers, and every router that the fillers pass counts
  them as uncorrectable and resyncs once.
* After a core reset the configuration is 0 and must be written again.
* A neighbour reset whose code reaches the pins in cycle 5 after a core reset
  of the router is not recorded in ``LINK_EVENT``, since it cannot be told
  from a neighbour that was released with the router. ``LINK`` shows it while
  it lasts.
* LBDR does not cover every fault pattern. Software must choose routing bits
  that give connected, deadlock-free escape routes, and heads without a legal
  output are discarded and counted.
* The separable allocator does not always find the largest matching under
  contention.
* While a VC discards the rest of a cut packet, no VC of its input port is
  granted, one cycle for each dropped flit.
* Translation wraps at 1024 per dimension.
* Timing through the macros rests on a typical-only Liberty view.
