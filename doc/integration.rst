..
   ------------------------------------------------------------------
   integration.rst
   Notes for chip integration of Palmas-RTR
   ------------------------------------------------------------------

===============================
Palmas-RTR integration notes
===============================

1 Block
=======

Palmas-RTR is delivered as one hardened block, ``palmas_rtr``, with
its routed database, GDS, LEF, Liberty timing views, the technology
set-up script, the pin order and a per-layer track-usage report. It
uses metal up to M7 only. Its behaviour at the ports is given in the
Palmas-RTR interface specification.

2 Pins
======

The pins are placed as the following table shows. Positions run from
the south-west corner for the west edge, from the south-east corner for
the east edge, and from west to east on the south and north edges.

========== ============================================= ===========
Edge       Pins, in order                                Layers
========== ============================================= ===========
West       Link ports 0, 1, 2, 3 from south to north     M4, M6
East       Link ports 7, 6, 5, 4 from south to north     M4, M6
South      Ports 0 to 7 from west to east, each port's   M5, M7
           flit, request and grant pins together, and
           ``clk`` at the centre
North      Register port, ``reg_clk``, ``rst_n``,        M5, M7
           ``reg_rst_n``, scan pins
========== ============================================= ===========

With this order the link paths of neighbouring ports are nested and
never cross. The exact pin coordinates are written by the floorplan
script and can be read from the LEF.

3 Clock and reset
=================

``clk`` is the root of the block's tree at the centre of the south
edge. The block's insertion delay from that pin to every flop and
SRAM clock pin is at most 380 ps at the slow corner, so the link layer
and crossbar on the same root can be balanced to it. ``reg_clk`` is
asynchronous to ``clk``. Both resets are asynchronous at the pins, are
synchronized inside, and must be held low for at least 20 ns.

4 Power
=======

The M7 straps are the block's supply pins. The drop analysis assumes
chip bumps of 16 um on a 40 um pitch for each rail, with VDD and VSS
offset by 20 um in both directions, and feeds each rail only where its
M7 straps pass under its bumps. The bump array is centred on the die,
with the VDD centres 10 um below and left of a 40 um grid through the
die's centre and the VSS centres 10 um above and right of it, so that
each rail has 28 bumps and neither is far from an edge. Each strap
under a bump is fed at points 2 um apart over the bump's height, since
the bump joins it over that whole length. The points are written into
the sign-off configuration by ``flow/bump_sources.py`` from the routed
DEF, and ``make sources-check`` fails when the committed list no longer
matches the layout. The block's share of the static drop is 3% of the
supply on each rail. Where the chip adds its own drop above the block,
the shares add.

5 Link layer
============

The link layer drives ``lnk{p}_idle`` high when it has stopped its
partner at a packet boundary of every VC and no flit is on the link,
and holds it until a new partner is connected. While it is high the
port returns no credits and any credit held by the old partner is
void. When it falls, the new partner starts with no credits and the
port returns one credit for each free slot of each VC, one pulse per
VC a cycle.

Two rules bind the link layer, both found by the protocol models.

* It must drop every credit pulse in a cycle in which it drives
  ``lnk{p}_idle`` at 1. The port sees idle one cycle late, so a pulse
  for a flit that left just before can still appear.
* On a link that ``REPATCH`` names, it must hold ``lnk{p}_idle`` at 1
  from the stop until the swap (``STATUS`` bit 9). A link that gets its
  new partner and lowers idle before the drain has seen it quiesced is
  never quiesced again, and the drain does not end.

6 Allocator
===========

The request outputs are registered and the allocator samples them at
the end of a cycle. It may grant a VC in the next cycle when its
``sa{p}_req`` bit was set, and in two consecutive cycles only when the
request sampled before the second grant had ``sa{p}_req_more`` set.
The grant must arrive no later than 370 ps into its cycle, and the
flit appears on ``xb{p}_*`` in the following cycle. A grant that breaks
the rule is ignored and counted.
