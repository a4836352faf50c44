..
   ------------------------------------------------------------------
   19_vc2_congestion.rst
   Global route congestion map of the derivative
   ------------------------------------------------------------------

==================================
Congestion map of the derivative
==================================

The derivative's floorplan was first judged from the router's
congestion reports alone (run record "Two-VC derivative, first full
pass"). This record draws the first global route of the derivative and
of its two macro-gap trials as maps of gcell usage over capacity, and
reads them against each other.

The maps were made at commit 413d5a5 with ``make
vc2-congestion-compared`` (four threads, 20 s) from the layouts of run
record 17 (flow files of bb86d7d), and made again at 3f8cc76 with the
same picture to the byte (MD5 4f1f2b64). The map generator repeats the
flow's first global route on a copy of each layout's clock-tree
database, with the flow's own load script, pre-route hook (M6 kept
whole, M7 at 0.15, M2 to M5 at the platform's 0.25) and route options,
and reads the router's per-gcell track map. Capacity is the gcell's
tracks less those that blockages and the layer adjustment take, found
from a second route with no nets. The picture shows the horizontal
layers (M2, M4, M6) and the vertical ones (M3, M5, M7) apart, with the
SRAMs outlined.

.. image:: vc2_congestion.png

1 Match with the flow
=====================

The repeated route gives the routing lines of each layout's
``5_1_grt.log`` line for line: the 15 overflow lines of the planned
layout (7 and 8 of the trials), the resource table and the final
report. Usage per layer equals the final report on M2, M3, M5, M6 and
M7 at all three layouts (85,970 and 280,756 tracks on M2 and M3 of the
planned layout). On M4 the empty route finds up to four more tracks
blocked at the SRAM pins than the real one, so the map's M4 capacity
(595,594) and usage (200,084) read about 1% under the report's 601,907
and 206,397; a gcell over capacity is still counted exactly. The last
edge over capacity in the log, vertical at (16.53, 51.30) um with a
capacity of 26, reads 26 of 26 in the map. The router's "tightest area
124% of what detailed routing can fill" at (28.5, 83.2) um is a measure
of its own and was not reproduced: the map reads 34% over all layers
in that window.

2 Reading
=========

The following table gives, per direction, the worst gcell and the
number of gcells at 90% and at 100% of their capacity. No gcell of any
layout is over capacity on any layer.

=============== ============= ======== ========= ============= ======== =========
Layout          Horizontal    >= 90%   >= 100%   Vertical      >= 90%   >= 100%
=============== ============= ======== ========= ============= ======== =========
2 um gaps, plan 17 of 17      377      116       28 of 28      280      22
3 um gaps       20 of 20      199      93        22 of 22      144      8
4 um gaps       13 of 13      154      99        21 of 21      149      4
=============== ============= ======== ========= ============= ======== =========

On the horizontal layers every layout shows the same band: the middle
SRAM row (y of 52 to 85 um) of ports 0, 1, 6 and 7 at 70 to 95%. There
M6 is the only horizontal layer, and the link buses of ports 1 to 3
and 4 to 6 cross their neighbours' columns on it. In the planned layout a row of full gcells
runs along the top edge of that row (y of about 85 um) over port 0's
east column, port 1, and ports 6 and 7; the router's tightest area
lies on it. The vertical layers are busiest in the channels between
the macro columns, with full gcells in the channels of ports 0 and 1
over the two lower SRAM rows; the planned layout's worst vertical gcell
is 1.6 um east of port 0's west column at its pin edge, the place of
the log's last edge.

Wider gaps lower the count of gcells at 90% by about half (377 and
280 to 199 and 144 at 3 um) and of full vertical gcells from 22 to 8
and 4, but they move no hot area and remove none: the channel and M6
bands stay where they are. The 4 um trial shows a warm patch in the
north strip over port 0. The planned 2 um gaps therefore stand, with
no gcell over capacity after the first route and 0 overflow at the end
of the router's iterations, as the first pass found.

3 Not checked
=============

The maps show the first global route, before the flow's repair at
global routing. The route saved after that repair was not drawn. The
maps were not made for releases 1.0 and 1.1.
