Protocol models
===============

The credit and VC protocol, the packet framing and the link-reset code are checked with two
Murphi models before their RTL is trusted. ``formal/link.m`` models the messages on one link
between two routers. ``formal/pipeline.m`` models the SA and ST stages of one input port cycle
by cycle. Both are run with rumur. The models found five faults in the first version of the
link rules. The rules below are the corrected ones, and the specification takes them from
here.

Link rules as checked
---------------------

Framing follows the VC state as planned. The model checks the following rules for credits,
resync and the link-reset code. Rules 2, 6, 7, 8 and 9 differ from the first version, and
the counterexamples below show why.

1. An input owes a credit for every entry freed on the read side and for every flit discarded
   on the write side, except an uncorrectable flit on an idle VC. It returns each as a
   one-cycle pulse on the VC's ``rx_credit`` wire. When every VC is owed, the VC picked by a
   rotating pointer waits, so the wires are never all high outside the code.
2. A flit that finds its VC buffer full is not written and changes no VC state. It is counted
   as discarded, returns no credit, and starts a resync if it is uncorrectable. Only a flit
   that the sender holds no credit for can find the buffer full: a false ``valid``, or a real
   flit whose entry a false one took before the resync.
3. An uncorrectable flit starts a resync. The input drives the code (every ``rx_credit`` wire
   high) for one cycle and then no pulse for QUIET (8) cycles, with its owed counters held at
   0 and frees not counted. It then loads every owed counter with 32 minus the VC's
   occupancy. An uncorrectable flit in the quiet period restarts it without a new code.
4. While in reset a router drives the code on every ``rx_credit`` and takes no flit. Its logic
   stays in reset for two cycles at least.
5. An output's credit counters reset to 0. In the first cycle that its ``tx_credit`` pin
   register shows the code, a grant may still use a counter, and every counter is 0 at the
   end of that cycle.
6. A second consecutive code cycle takes the link down. The output VCs become free, the
   counters stay 0, and every input VC whose current packet holds that output is marked cut.
   A cut VC makes no further request for the packet and drops its remaining flits as they
   arrive, one a cycle, until the last one, whatever the down flag does meanwhile.
7. From link down the input side of the same port is quiet (owed counters cleared, frees not
   counted). When the code ends it closes every busy VC with poisoned fillers, one a cycle per
   VC while the VC has room, then stays quiet for QUIET more cycles and recounts as in rule 3.
8. After its own reset a router's inputs are quiet for QUIET cycles and then recount, and its
   outputs count no credit pulses for the same QUIET cycles. The outputs still watch
   ``tx_credit`` for the code.
9. From its own reset, and from link down on the same port, until the recount, the input
   drops every arriving flit. The flit is not counted, is not written, returns no credit and
   starts no resync. Only flits sent before the sender saw the code, and false
   ones, can arrive then, because the sender gets no credit until the recount.

Link model
----------

Router A sends to router B. Both routers step together, one clock cycle at a time, with the
pipeline as the router has it:

* A grant in SA puts the flit in the ST register, then in the output register on the pins.
* B's RX register takes it one cycle later, the DC register one cycle after that, and RC
  writes it into the VC buffer at the end of that cycle.
* ``rx_credit`` is driven from a register and ``tx_credit`` is taken into one pin register.
  The output's counters and its code detection work from that register.

A holds two sources (input VCs of A) that compete for the normal and the escape VC of B's
input, with a credit counter, ownership and link-reset detection per output VC. B holds the
RX and DC stages, a buffer per VC, the framing state, owed credits, the quiet counter, the
closing of cut packets and the detection of A's code. Every cycle may bring a new head or a
missing body flit at either source, a free on B's read side, a head that has no legal output,
an uncorrectable flit, a false ``valid`` on an idle cycle, and a reset of either router.

Each flit carries ghost fields (its kind, and the body flits left in its packet) that the
checks use.

+-------------------+-------------------------------------------------------------+
| size              | value                                                       |
+===================+=============================================================+
| VCs               | 2 (the normal and escape VC of one class, for all four)     |
+-------------------+-------------------------------------------------------------+
| buffer depth      | 2 entries per VC (32 in the router)                         |
+-------------------+-------------------------------------------------------------+
| packets           | 1 or 2 flits                                                |
+-------------------+-------------------------------------------------------------+
| QUIET             | 8 cycles, as in the router                                  |
+-------------------+-------------------------------------------------------------+
| shortest reset    | 2 cycles of the logic                                       |
+-------------------+-------------------------------------------------------------+
| faults            | 2 resets, resyncs or link errors between settled states     |
+-------------------+-------------------------------------------------------------+

The model checks, as errors raised where they happen:

* No flit is written into a full buffer and no credit counter or owed counter exceeds the
  depth.
* A body flit leaves only on an output VC that its packet owns, and a head only on a free one.
* Every flit written into a busy VC is the next body of the packet whose head started it, a
  filler, or an uncorrectable flit. A head is never written as a body.
* A filler and an arriving flit never need the same write port.
* The output takes the link down only when the neighbour really is in reset.

It also holds two invariants. The sender's credits, the pulses on their way, the owed credits,
the flits in flight and the buffered flits never add up to more than the depth (except while
a false flit holds an entry, until the next recount). In every state where the link has gone
quiet, every credit is home (the sender's count plus the buffered flits equals the depth), no
output VC is owned without a packet in progress, and no input VC waits for a body that no
packet will send. Such a state can be reached from every state by stalling the sources and
letting the timers run out, so this invariant stands for deadlock freedom. We tried rumur's
own liveness check, and at this size it proves a few hundred states a second out of millions.

The model leaves out data from B to A, which mirrors data from A to B. A's input appears
only through the codes it drives. A one-cycle resync code from A is allowed only in the cycle
before A's reset, which is the one place where it changes what B sees. Errors that lose a
flit (on ``valid``, or on the ``vc`` wires of a real flit, which turns it into a lost flit and
a false one) and errors on the credit wires are outside what the code covers, and so outside
the model. Single-bit errors are corrected and do not touch the protocol. An earlier version
without the limit of two faults had explored 17 million states when we stopped it after 30
minutes.

Pipeline model
--------------

One input port with a normal and an escape VC is modelled against one output port with its
normal and escape VC. The input VCs hold the buffer with read and write pointers and
occupancy, the route queue, the write-side framing, the read-side state (waiting for a head,
sending a packet on its held output, or cut) and the request registers. The output holds a
credit counter and an owner per VC and its link-reset detection. The allocator is the
separable one of the router. Another input may win the output for a cycle and claim or release
its VCs, a credit may return in any cycle, and the output may see the link-reset code.

+-------------------+-----------------------------------+
| size              | value                             |
+===================+===================================+
| input VCs         | 2                                 |
+-------------------+-----------------------------------+
| buffer depth      | 3 entries per VC                  |
+-------------------+-----------------------------------+
| route queue       | 3 entries per VC                  |
+-------------------+-----------------------------------+
| packets           | 1 or 2 flits                      |
+-------------------+-----------------------------------+
| output credits    | 2 per output VC                   |
+-------------------+-----------------------------------+

The model checks that no flit is read before it is written, that every head grant reads a
head whose own route equals the route queue's front entry (a ghost tag per packet catches
two packets with the same route), that the queue never overflows and always holds one entry
per buffered or sending packet, that a body reads the next flit of its packet, that a
counter never goes below zero or above the depth with a grant and a returned credit in the
same cycle, and that ownership follows the packets. A VC that wins and has another flit
buffered must request in the next cycle, and one that wins a body and still has a credit
must be eligible again, which is the back-to-back rule.

It leaves out a second output port, since two ports with the same environment ran past the
limit (more than 56 million states after ten minutes). It also leaves out the credits used by
other inputs and more than one returned credit per cycle. Write-side discards, resync and
the core reset are covered by the link model.

Running them
------------

``make model`` runs ``make -C formal``, which generates the verifiers with
``rumur --threads 4 --deadlock-detection off --set-capacity 1073741824``, compiles them with
``cc -O2 -mcx16 ... -lpthread`` into ``build/formal/`` and runs both. Each passes only when the
verifier exits with 0 and reports no error. ``make -C formal failures`` edits one rule at a
time and expects each model to fail with a named error.

The run times are for 4 threads on the 15-core build machine. With generation and
compilation, ``make -C formal`` takes about 3 minutes.

+-----------------------+------------+-----------+-------------+
| model                 | states     | run time  | result      |
+=======================+============+===========+=============+
| ``link.m``            | 5,235,958  | 134 s     | no error    |
+-----------------------+------------+-----------+-------------+
| ``pipeline.m``        | 2,269,341  | 34 s      | no error    |
+-----------------------+------------+-----------+-------------+

Two larger pipeline configurations were run once by hand and also found no error: packets
of up to 3 flits (14,637,600 states, 216 s), and two output ports with a 2-entry buffer and
one credit per output VC, with the other input and the code on one port only (8,897,968
states, 148 s).

Decisions in the models
-----------------------

The rules left some points of timing open. We took the following, and the specification
states them.

* A grant in the first code cycle (rule 5) is the worst case, since the counter register
  still holds its value.
* A ``core_rst_n`` pulse between two clock edges holds the logic in reset for two cycles
  through the two-flop synchronizer, which rule 4 needs. With a one-cycle reset the code looks
  like a resync and credits are lost (``make -C formal failures`` runs that case).
* QUIET must cover a flit granted in the first code cycle, which B writes at the end of the
  fifth cycle after the code. The model passes with QUIET at 6 and fails at 5, so 8 keeps two
  cycles of margin.
* Closing writes one filler a cycle into each busy VC that has room, since every VC has its
  own write port. The router writes one filler a cycle per port (see the specification,
  section Credits, resync and link reset), so its recount comes later than the model's. That
  later recount is not modelled.
* An uncorrectable flit stays on the VC it arrived on and the framing treats it by that VC's
  state.
* The pulse register of the credit return is loaded before the link-down decision of the same
  cycle. Gating it with that decision is allowed, but the rules above do not need it.
* The request registers are loaded from the state after the cycle's grant, discard, write and
  pop. This includes the flit written in RC in the same cycle, which is the only bypass and
  gives the five-cycle head latency.
* ``out_free`` and ``out_credit`` come from the owner and counter registers, so a grant is seen
  by the allocator in the next cycle.
* The route queue needs no more entries than the buffer. A packet whose last flit is still
  to be granted keeps its entry and at least one buffered flit, so the model's assertion that
  the queue never overflows holds.
* A read-side discard waits for a cycle without a grant on the port.

Counterexamples and rule changes
--------------------------------

Each counterexample below was found with the earlier rule and is gone with the change. The
model keeps each change as a constant, so setting it back reproduces the failure. The traces
come from single-thread runs, which give the shortest ones, and their lengths count the clock
cycles after both routers leave reset.

**Full buffer (``FULL_BUFFER_DISCARD``).** A sends a one-flit packet and then the head of a
two-flit packet on VC 1, which fill both entries of B's VC 1 and leave it mid-packet. In the
next idle cycle of the link an error sets ``valid`` on VC 1. B decodes the idle pattern as
uncorrectable and, the VC being mid-packet, writes it as a body flit into the full buffer
(18 cycles, "flit written into a full buffer").

Rule 2 removes it. The flit is dropped, and the resync that it starts restores the credits.

**Down flag (``LATCHED_CUT``).** B is reset for two cycles. In the first cycle that A sees the
code, its counter still holds a credit and A grants the head of a two-flit packet on VC 1.
The second code cycle takes the link down and frees VC 1. The body has not yet reached A's
input VC and the down flag is set for one cycle only, so nothing is discarded. After B's
recount the body arrives, requests its held output and leaves on VC 1, which the packet no
longer owns (23 cycles, "body flit sent on an output VC that its packet does not own").

Rule 6 removes it. The first version discarded while the down flag was set, which can be a
single cycle.

**Quiet after the closing (``QUIET_FROM_LINK_DOWN``).** A sends a one-flit packet and the head
of a two-flit packet on VC 1, which fill B's VC 1, and is then reset for two cycles. When the
code ends B must close VC 1 with a filler but has no room. B's read side frees an entry,
which B, still counting, owes. In the next cycle the filler takes the entry and the pulse
leaves for A, which counts it because its hold has just run out. A holds a credit for a full
buffer, and B's recount later adds the free entries again (23 cycles, credit invariant).

Rule 7 removes it. The first version was quiet only after the closing.

**Arriving flits while the link is re-established (``LINK_QUIET_DISCARD``).** Two traces:

* A is reset while the head of its two-flit packet on VC 1 is on the link. B writes the head
  and VC 1 is mid-packet. As the code ends B starts to close VC 1, and in the same cycle a
  false ``valid`` on VC 1 reaches RC, so the filler and the flit need the same write port
  (19 cycles, "flit arrives on a VC that is being closed with fillers").
* With false ``valid`` left out, B is reset for two cycles. A grants a two-flit packet's head
  on VC 1 in the first code cycle, then takes the link down and drops the body. The head
  reaches B after its reset and is written, so VC 1 waits for a body that no packet will
  send. A's next head on VC 1 would be taken as that body (24 cycles, the
  quiet-link invariant).

Rule 9 removes both. The first version framed these flits as usual.

**Stale credit pulses after a reset (``CREDIT_HOLD``).** A is reset for two cycles just as B's
own quiet period ends. B recounts, and in the cycle its output takes the link down it still
sends a pulse on VC 1. A is already out of reset and counts it. B's recount after the link
comes up returns the full count again, so A holds three credits for two entries (19 cycles,
credit invariant).

Rule 8 removes it. The model passes with a hold of 4 cycles and fails with 3. We take QUIET so
that one timer serves both sides of a router after its reset.

The pipeline model found no fault in the allocation loop as specified.

Failing on purpose
------------------

``make -C formal failures`` runs ten edited copies on one thread (17 minutes), and every one
fails with the expected error. The first case of each model is a deliberately broken rule.

* ``link.m`` with the output counters reset to the buffer size instead of 0. A grants a
  one-flit head in the first cycle after reset and is reset again while the head is on the
  link, so it holds a full buffer's credits with the head still to be written::

    invariant "credits never exceed the free entries" failed
    1678 states, 2458 rules fired in 0s.

* ``pipeline.m`` with the counter dropping a returned credit when a grant uses the same
  counter in that cycle. Two one-flit packets on VC 0 leave back to back, the credit of the
  first returns with the grant of the second, and the counter reaches 0 with one flit
  outstanding::

    invariant "every output credit is counted or on its way back" failed
    1239 states, 1860 rules fired in 0s.

* ``pipeline.m`` with the route queue popped at the head grant instead of the last flit. The
  first two-flit packet leaves the queue one entry short while its body is still to be
  granted ("route queue holds one entry per buffered or sending packet" fails after two
  cycles).

The other cases restore each rule change above, set QUIET to 5 and set the shortest reset
to one cycle.

Tests for the bench
-------------------

Each counterexample becomes a test in a bench run. The neighbour models of the bench follow
the corrected rules, including a grant in the first code cycle.

+--------------------------+---------------------+-----------------------------------------------+
| counterexample           | bench run           | test                                          |
+==========================+=====================+===============================================+
| full buffer              | ``+test=errors``    | A false ``valid`` on a VC that is mid-packet  |
|                          |                     | with a full buffer (its output blocked). No   |
|                          |                     | overflow, later packets intact, credits back  |
|                          |                     | to 32.                                        |
+--------------------------+---------------------+-----------------------------------------------+
| down flag                | ``+test=link_reset``| The neighbour drives the code for two cycles  |
|                          |                     | after a head to it was granted, with the body |
|                          |                     | held back upstream until the code has ended.  |
|                          |                     | The body is dropped, and the VC is claimed by |
|                          |                     | another packet afterwards.                    |
+--------------------------+---------------------+-----------------------------------------------+
| quiet after the closing  | ``+test=link_reset``| The neighbour is reset while one of our input |
|                          |                     | VCs from it is full and mid-packet and its    |
|                          |                     | output drains slowly. No pulse on             |
|                          |                     | ``rx_credit`` from the second code cycle to   |
|                          |                     | the recount, then exactly 32 minus occupancy. |
+--------------------------+---------------------+-----------------------------------------------+
| filler and false flit    | ``+test=errors``    | A false ``valid`` on the VC being closed in   |
|                          |                     | the first cycles after a neighbour's reset.   |
+--------------------------+---------------------+-----------------------------------------------+
| stale head after reset   | ``+test=core_reset``| ``core_rst_n`` for one cycle while the        |
|                          |                     | neighbour grants a head in its first code     |
|                          |                     | cycle. The head is dropped and the            |
|                          |                     | neighbour's next packet on that VC arrives    |
|                          |                     | intact.                                       |
+--------------------------+---------------------+-----------------------------------------------+
| stale credit pulses      | ``+test=core_reset``| ``core_rst_n`` for one cycle while the        |
|                          |                     | neighbour returns credits until it sees link  |
|                          |                     | down. Our counters toward it never exceed 32  |
|                          |                     | and are 32 at idle.                           |
+--------------------------+---------------------+-----------------------------------------------+
| QUIET margin             | ``+test=link_reset``| A resync from an uncorrectable head while the |
|                          |                     | neighbour grants a flit in its first code     |
|                          |                     | cycle. Credits at idle are 32.                |
+--------------------------+---------------------+-----------------------------------------------+
| pipeline broken rules    | ``+test=workload``, | Back-to-back flits with a credit returning in |
|                          | ``+test=contention``| the grant cycle, and back-to-back packets on  |
|                          |                     | one VC to different outputs with the first    |
|                          |                     | held.                                         |
+--------------------------+---------------------+-----------------------------------------------+
