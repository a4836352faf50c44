..
   ------------------------------------------------------------------
   13_eco_layout.rst
   Release 1.1 layout ECO on the 1.0 layout
   ------------------------------------------------------------------

==========================
Release 1.1 layout ECO
==========================

The ECO of release 1.1 starts from release 1.0's final database, which
the 1.0 flow rebuilds from the same commit with its final DEF identical
to the byte (MD5 f3ada7c53e0a732dec975cd46f1cd742, the release run's).
``make eco-layout`` applies the patches in ``eco/`` to a copy of the
sources, synthesizes the copy with the frozen synthesis script on 1.0's
floorplan, and lists the fan-in cones of the changed registers
(``eco/cone_copy.py``). The ECO script (``eco/eco_layout.tcl``) then
reads the 1.0 database, removes fill, starts incremental global
routing, copies the cones, sweeps the dead gates, adds the 42 new flops
to the clock leaves and scan chains of their neighbours, places the new
cells, repairs the touched paths, routes the changed nets and hands over
to the flow's fill, final views and GDS steps.

Trial and first layouts
=======================

A trial with the 1.0 netlist in place of the patched one copied the
1.0 cones of the 265 error-count and interrupt registers (1,158 cells)
and removed the old ones. Sign-off's frozen check failed only on the
1,189 removed cells, which the generated ``[frozen]`` list now names,
and its slack check gave +6.7 ps of setup at SS and +2.3 ps of hold at
FF, so the copying, sweep and routing steps were sound.

The patched netlist has 2,446 cells in the cones of 262 changed and 42
added registers. Synthesis rebuilt the whole design, so 15,778 other
registers differ in structure from the 1.0 netlist although their
function is the same; only the registers that the RTL change touches
are copied, and equivalence decides the rest.

The first placement put each new cell at the mean of the pins it
connects to and legalized it among the locked 1.0 cells. The error
counts then missed the clock by 680 ps at SS (capture_wdata to
error_counts through two chains of full adders, the cells spread over
25 x 22 um), and repair reached -394 ps, or -258 ps with the router's
high-effort repair. The new cells were then spread by the global
placer among the locked cells at a bin density of 0.9. Before repair
the worst slack was -114 ps and after it +5.0 ps, so the cause was the
placement and not the logic depth. A rewrite of the count update with
log-depth subtractors (9 cell levels instead of 21) was prepared and
not used, because it would add 32 flops.

=============================== ========= ========= ========= ==========
Placement of the new cells      Copy      Repair    Repair,   Kept
                                (ps)      (ps)      high (ps)
=============================== ========= ========= ========= ==========
Mean of pins, legalized         -680      -394      -258      no
Global placer among locked      -114      \-        +5.0      yes
=============================== ========= ========= ========= ==========

Hold
====

The router's hold repair pads every endpoint that meets hold by little,
and on the ECO it padded 1,087 unchanged 1.0 endpoints, so the ECO
repairs hold only at the endpoints of the nets it touched, one buffer
at a pin, each kept only if setup keeps its margin there. With a margin
of 10 ps, sign-off still read -1.5 ps at FF on two new write-data
inputs (``csr_wdata[18]`` to ``request_wdata[18]``). The flow's
constraints count an input delay from the mean clock arrival of the
port's registers and sign-off from one register's clock pin, 11 to 13
ps apart on ``reg_clk``. With a margin of 20 ps the ECO put 25 hold
buffers in and sign-off passed. No later hold round was needed.

Repair also shifts neighbours of its buffers by a site or two during
legalization; the ECO puts the 432 unchanged cells it found shifted
back in place before the last legalization of the new cells, and
stops if any unchanged cell is resized or moved.

Inputs read without their buffer
================================

A sign-off run of the ECO level's other layout and netlist checks
(``--only drc,lvs,gatesim,electrical,power,ir,equiv,rtl,size,crossings,corners``)
on the layout above, in a clean checkout of b7e838a, passed all but the
electrical check: ``port_buffers: 3 ports meet logic with no
buffer or pad between: csr_req, reg_rst_n, rst_n``. The copied cones
read these inputs, and the ECO tied the copied cells to the port nets
beside 1.0's input buffers instead of behind them, since it looked for
the buffers that it adds itself and not for the flow's (``input*``
cells of ``BUF`` and ``HB`` masters). Sign-off's frozen, routing and
slack checks had passed on that layout, and the release 1.0 run did not
meet the fault, which only the ECO made. The ECO now reads every port
whose only load is a buffer behind that buffer. A first fix matched
``BUF`` masters only and left ``csr_req`` (behind an ``HB1xp67``) in the
same fault; the second matches both.

Result
======

The layout below is the one of the release 1.1 runs, made by the ECO
at commit f1c0af0 (final DEF MD5 0c357319183e7a48db95f5f341b994ab).
The layout before the input buffer fix had come out identical to the
byte from two ECO runs, one of them in a clean checkout. Sign-off's
frozen, electrical and slack checks on it (``--only
frozen,electrical,slack,placement``, in the working build) read as
follows.

::

    PASS  placement    4 of 4 items passed, 32 s
    PASS  frozen       7 of 7 items passed, 157 s
    PASS  electrical   13 of 13 items passed, 241 s
    PASS  slack        36 of 36 items passed, 242 s
    cells_added=3228 cells_removed=1165 cells_resized=0 cells_moved=0 nets_rerouted=5020

The cells added are the 2,446 cone cells, the 42 flops, 20 port buffers
for the write-data inputs that 1.0 left unread, 695 repair buffers (693
for setup, one for slew and one for hold) and 25 hold buffers. The
removed cells are 1.0's old cones of the changed registers with their
hold buffers. Timing before and after is given in the following table,
from sign-off's slack check on each layout.

=========================== ============= ============= ==============
Figure                      Release 1.0   ECO layout    Change
=========================== ============= ============= ==============
Setup, ``func`` SS          +7.9 ps       +10.7 ps      +2.8 ps
Setup, ``shift`` SS         +0.53 ns      +0.53 ns      0
Hold, FF (both modes)       +3.0 ps       +2.5 ps       -0.4 ps
Hold, TT                    +16.3 ps      +16.3 ps      0
Hold, SS                    +26.2 ps      +26.2 ps      0
=========================== ============= ============= ==============

The worst setup and hold paths of both layouts are grant inputs into
buffer SRAM read ports, which the ECO did not touch; their few
picoseconds of change come from rerouted neighbours. The ECO cost
2,063 instances net (90,665 against 88,602) and the router's time for
5,020 nets. Its incremental global route reported an overflow of 15
gcell edges before its reroute passes and gave no figure after them;
the detailed route ended with 0 violations.

The picture ``runs/eco1_final.png`` is drawn by ``make eco-picture``
(``eco/eco_picture.py``) from this layout: macros green, kept 1.0
cells grey, copied cone cells red, new flops blue, repair, port and
hold buffers orange.

.. image:: eco1_final.png

The ECO netlist is equivalent to the patched RTL (``make
eco-equivalence``: EQUIVALENT), and the project's checks and the whole
sign-off run of the ECO layout are in the run record "Release 1.1
sign-off run".
