..
   ------------------------------------------------------------------
   05_route_hold.rst
   Hold at the SRAM read ports after routing
   ------------------------------------------------------------------

=======================================
Hold at the SRAM read ports
=======================================

The first routed layout (flow of commit ebfcc4f, RTL of 6ef8fc7) met
setup by 3.9 ps and missed hold at the fast corner on the grant paths
into the buffer SRAMs' read address and read enable pins. The whole
sign-off run on it read as follows.

::

    FAIL  slack        32 of 36 items passed, 383 s
        fail hold/func/TT: -0.009163 ns (at least 0), sa1_gnt_vc[0] to u_port1.u_buffer.u_slice1.u_macro/raddr_in[2]; 8 of 40539 endpoints miss
        fail hold/func/FF: -0.024433 ns (at least 0), sa1_gnt_vc[0] to u_port1.u_buffer.u_slice1.u_macro/raddr_in[2]; 79 of 40539 endpoints miss

Cause
=====

The grant port's budget is 370 ps late and 0 ps early, measured from
the registers' mean clock arrival, and the SRAM asks 55 ps of hold with
the typical-view derate. On one such pin the fast-corner hold path and
the slow-corner setup path read as follows (trial layout, sign-off's
extraction).

=================================== ============ ============
Quantity                            FF (hold)    SS (setup)
=================================== ============ ============
Reference register clock arrival    160.4 ps     294.0 ps
SRAM clock arrival                  201.1 ps     269.5 ps
SRAM clock minus reference          +40.7 ps     -24.5 ps
Data path, grant pin to SRAM pin    83 ps        218 ps
Slack                               -20.8 ps     +51.1 ps
=================================== ============ ============

The SRAM clock branch runs through the upper levels of the tree to the
macro columns on long wires, whose delay is the same at both corners,
while the reference register sits behind a clock gate in the south
strip, where cells set the delay. The SRAM is therefore clocked late
at the fast corner and early at the slow one, and the window between
hold and setup closes. A delay cell at the SRAM pin costs more setup
at the slow corner than it gives hold at the fast one. Measured at
these pins, an RVT delay cell added 34 ps of hold for 91 ps of setup,
an RVT BUFx2 23 ps for 57 ps, and an SLVT BUFx2 14 ps for 33 ps.
The flow's hold repair, which buffers the shared net ahead of the four
SRAMs of a port, spent the setup slack of all four and left the worst
pin short.

Fix
===

A stage after detailed routing (``flow/route_eco.tcl``) extracts the
routed wires, reads them at both corners, reads the constraints again
so that the port budgets follow the extracted tree, and then works on
each SRAM input that misses hold by more than the margin. It follows
the input's shortest path back from the pin and puts an SLVT buffer at
the input pin with the most setup slack on it, often where the branch
of one grant bit joins the others, so that the longest path does not
pass through it. A buffer that leaves that pin or the SRAM input short
of setup is replaced by a stronger one, and is taken out if none fits.
The flow's hold repair then handles the remaining endpoints, and only
the new cells are placed and routed. The SRAM clock taps were also
limited to tree nets within 10 um of the nearest one, which shortened
their wires without changing the window much.

The trial layouts below were built from the working tree between the
commits named, and cannot be rebuilt from a commit. Each was judged
by ``signoff run --only slack``.

=========== ================================================ =========== ========= ========= =========
Layout      Change                                           Hold FF ps  Endpoints Hold TT   Setup ps
=========== ================================================ =========== ========= ========= =========
first       no stage after routing                           -24.4       79        -9.2      +3.9
trial 4     repair on extracted wires, margins 8 and 10 ps   -15.7       42        met       +7.0
trial 7     repair, then pads at the SRAM pins, 4 and 2 ps   -20.8       93        -4.6      +0.1
trial 9     pads at the SRAM pins first                      -18.4       116       -1.0      -0.8
trial 10    SRAM taps near, pads first, RVT cells            -26.1       118       -8.8      +5.6
trial 12    SLVT pads at the SRAM pins, 4 and 5 ps           -21.4       103       -8.2      +8.4
trial 13    SLVT pads on the shortest path's best pin        -14.9       50        met       +8.6
=========== ================================================ =========== ========= ========= =========

The layouts differ in more than the stage (the grid and the taps
changed between them), so each row is only a comparison with its
neighbours. The committed stage is that of trial 13 with margins of
3 ps for hold and setup and a stronger buffer tried where a pad
breaks setup. Its figures on the final layout are in the sign-off run
record.

Open
====

Pins whose shortest path has no pin with the setup slack for one more
buffer keep their hold miss. Moving those SRAMs' clocks earlier was
named here as the next step, with a setup cost of about 1.35 ps per ps
of hold estimated from the ratio of cell delays at SS and FF. No trial
measured that cost. The next round changed the SRAM clock paths
instead, as the run record "SRAM clock paths and hold at FF" gives.
