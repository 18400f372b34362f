Link bit order for identical tiles
==================================

Release 1.0 placed each link's ``rx_*`` and ``tx_*`` pins in name order from
mid-height outward. The copies are the R0 view turned R180, MX and MY, so a
link met the same pins of an identical neighbour nearly reversed: 10,411 to
10,420 of the 10,440 pairs of routes in each bundle had to cross (pin order of
t13). The tile would have had to reverse every 145-wire bundle in its channel
or mirror alternate tiles.

The condition for an ordered bundle is derived in the specification, section
Link bit order: the transmit pins must run along the link edge in the reverse
bit order of the receive pins. Two changes give it.

* The partition places ``tx_*`` in reverse name order below ``rx_*``
  (``flow/scripts/pins.tcl``). The slots are the same as before, so only the
  transmit pins changed places.
* The top took each link port to the nearest free slot of its pin's layer,
  which let a port pass its neighbour where a strap covered the level slot.
  That left 20 to 29 pairs of each bundle out of order. Link ports now go from
  the top down, each to the nearest free slot at least one keep-out below the
  port above it, and a change of layer counts as 0.1 um
  (``flow/scripts/top_pins.tcl``). Every link port lies within 0.064 um of its
  partition pin. The bus ports are placed as before, and their positions are
  unchanged.

Both levels were then routed again from their pin placement, p13 at commit
7a2243e and t14 on p13's views. ``doc/images/link_bit_order.svg`` (``make
doc/images/link_bit_order.svg``) draws the bundles between our east edge and
an identical neighbour's west edge, with release 1.0's transmit order beside
the one as built.

.. image:: ../doc/images/link_bit_order.svg
   :width: 500
   :alt: Routes of both bundles of the east link to an identical neighbour, crossing in release 1.0 and parallel as built

Before and after
----------------

.. code-block:: text

                                        release 1.0 (p12, t13)   as built (p13, t14)
   crossing pairs, north_tx to south_rx 10,411 of 10,440         0
   crossing pairs, east_tx to west_rx   10,411 of 10,440         0
   crossing pairs, south_tx to north_rx 10,420 of 10,440         0
   crossing pairs, west_tx to east_rx   10,420 of 10,440         0
   partition setup / hold, sign-off     +14.2 / +3.9 ps          +6.8 / +0.5 ps
   top setup / hold, sign-off (func)    +56.0 / +8.2 ps          +54.1 / +10.1 ps
   flat timing setup / hold             +41.1 / +8.6 ps          +33.2 / +8.9 ps
   loop registers' skew (30 ps target)  9.7 ps                   20.2 ps
   wire, partition (detailed route)     166,412 um               164,196 um
   wire, top (detailed route)           390,980 um               401,475 um
   global route overflow, partition     5 tracks                 7 tracks
   global route overflow, top           421 tracks               246 tracks
   congested tiles after repair         4 and 266                8 and 299
   detailed route violations            0 and 0                  0 and 0
   cells, partition and top             16,502 and 27,505        16,776 and 28,411

The sign-off figures of p13 and t14 are from the timing group of the sign-off
command alone (``--only timing``); the whole sign-off follows in the release
run. Flat timing is ``make flat-timing`` on t14 and p13, where every
partition pin class stays within its budget in all four placements and all 30
loop pairs meet. Overflow is the router's total after its first global route,
before repair. After repair the edges over the router's adjusted capacity all
have free tracks at both levels.

The partition's worst paths are the same kind as before: the setup path runs
from ``sa_grant[0]`` to a send-select register and the hold path from
``sa_grant[2]`` to a register file's read enable, both against their budgets.
The partition's wire fell by 1.3% and the top's grew by 2.7%. The top's
cells grew by 906, of which 532 are hold buffers and 412 repair buffers. The
link ports run straight across the strips as before, and we did not trace
where the new buffers stand.

What was not checked
--------------------

The crossing pairs assume a neighbour in the same orientation and a bundle
that leaves our edge and enters the neighbour's without passing round another
edge, as the integration notes describe. The channel's own routing between two
tiles is the tile's and was not built.
