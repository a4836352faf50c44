..
   ------------------------------------------------------------------
   10_global_route.rst
   Global route overflow beside the port 0 SRAM column
   ------------------------------------------------------------------

==============================
Global route overflow
==============================

At 1971377 global routing ended with one gcell edge one track over the
adjusted capacity, and detailed routing was started from it. The
congestion report of that run and of every later run with an edge over
capacity names the same place:

::

    violation type: Vertical congestion
        comment: capacity:10 usage:11 congestion:1
        bbox = (19.9500, 55.2900) - (20.5200, 55.8600) on Layer -

Cause
=====

The port 0 SRAM column stands at x = 12.04 um, mirrored so that its M4
pins face east at x = 20.40 um. Slice 0 ends at y = 53.86 um and slice 1
starts at y = 55.92 um, so the gap between them is 2.06 um (the
floorplan's 2 um macro gap). The gcell at (19.95, 55.29) lies mostly over
the macro, where M1 to M4 are blocked and the M5 straps over the macro
take part of M5, so only 10 vertical tracks are left, and it is the
corner where the read data and address nets of both slices and a clock
leaf net turn along the pin edge. The edges at the same corner of the
port 7 column (x = 248 to 250 um) come next in the router's iterations.

Result
======

The layouts of this round change the clock tree, the scan enable tree
and the hold buffers in those channels. In each layout built in this
round, the router's iterations pass that edge once more (one to four
edges over at the 10th iteration) and end with none: the
final congestion report of global routing shows no overflow on any
layer, and no congestion report is written after repair. Detailed
routing therefore now starts with no overflow.

======================== ================ ================= =============
Layout                   Edges over, 5th  Edges over, 10th  At the end
======================== ================ ================= =============
1971377                  \-               \-                1
d9453f8 trial            8                4                 0
fb5ea2b                  3                1                 0
======================== ================ ================= =============

No change was made to the flow for this class. The cause above is a
property of the floorplan: an SRAM gap of 2 um at the pin edge leaves
the gcells at the column corners short of vertical tracks. A wider gap
at the pin edge, or a routing margin at those corners, was not tried in
this round, so the edge can come back with another placement.
