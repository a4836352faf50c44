..
   ------------------------------------------------------------------
   release-1.3.rst
   Release note of Palmas-RTR 1.3
   ------------------------------------------------------------------

==========================
Palmas-RTR release 1.3
==========================

1 Contents
==========

Release 1.3 is a physical ECO on release 1.1's routed layout, the level
``palmas_rtr_eco2``. Its function, RTL, benches, pins, outline,
placement and clock tree are release 1.1's, and ``ID`` reads 0x13. The
ECO gives every hold check of both modes at every corner at least 6 ps
of slack, with the 8 ps hold uncertainty still applied, and adds spare
cells so that a later fix can change metal and via layers only
(specification, section 13).

Releases 1.0, 1.1 and 1.2 stay as they are, and their final DEFs and
GDS rebuild to the byte. Release 1.3 holds the following.

* The ECO scripts (``eco/eco2_layout.tcl``, ``eco/eco2_route.tcl``, the
  island plan ``eco/spare_islands.py``), which run on a copy of release
  1.1's final database after a slack check of sign-off on it (run
  record "Release 1.3 ECO rounds").
* 25 Vt swaps of the same footprint and five ``BUFx2`` hold buffers on
  the grant paths into the buffer SRAMs' read ports.
* 62 islands of 14 RVT cells (868 cells): two each of ``INVx2``,
  ``BUFx2``, ``NAND2x1``, ``NOR2x1`` and ``SDFHx1``, one each of
  ``AOI21x1``, ``OAI21x1`` and ``XOR2x1``, and a ``TIELOx1`` that holds
  every input of its island low. Every standard cell lies within
  25.5 um of an island.
* The sign-off configuration ``signoff/palmas_rtr_eco2.toml``, with the
  locked limits of the level (those of ``palmas_rtr``), the frozen
  layout of release 1.1 with ``spare_*`` as its exception, and the
  ECO's goals.
* The island check and the island list, and the project's flop-counting
  checks, which leave out the spare flops by name.
* The hand-off views, with the abstract and the timing models of both
  modes committed in ``views/eco2/``.

2 Views
=======

``make eco2-views`` builds the views of release 1.3 into
``build/eco2/handoff`` with the files and checks of the other
revisions: the routed database, the DEF and the GDS, the abstract LEF,
the gate and physical netlists, the SPEF at each corner, the
stand-alone constraints of both modes, the technology script, the pin
order and the track report. The timing models cover mode ``shift`` as
well as ``func`` at SS, TT and FF (``palmas_rtr_shift_*.lib``), each
written in a session of its own with one corner, and each within
1.77 ps of flat timing of the routed block with the top's 5% derate.
The hand-off adds the island list, ``palmas_rtr_islands.txt``, which
gives every island's place and cells and, for each spare flop, the
nearest ungated leaf buffer of ``clk`` and of ``reg_clk`` with its
latency and free load (integration notes, section 11.3).

3 Figures
=========

The figures come from ``signoff run signoff/palmas_rtr_eco2.toml
--record`` at commit 02b2839 in the working build folder, which ended
``SIGNOFF PASS`` with 30 checks passed and nothing pending, and from the
project's own checks of the level on the same layout (run record
"Release 1.3 ECO rounds"). Release 1.1's figures are those of its
release run with the seven-layer rules.

============================== ==================================== ====================================
Figure                         Release 1.1 (``palmas_rtr_eco1``)    Release 1.3 (``palmas_rtr_eco2``)
============================== ==================================== ====================================
Verdict                        ``SIGNOFF PASS``, release run, 31    ``SIGNOFF PASS``, recorded run, 30
                               checks                               checks
Setup, worst                   +9.3 ps (``func``, SS); +0.53 ns in  +4.8 ps (``func``, SS); +0.53 ns in
                               ``shift``                            ``shift``
Hold, worst                    +3.3 ps (FF), +16.4 ps (TT), +26.1   +7.5 ps (FF), +16.4 ps (TT), +26.1
                               ps (SS)                              ps (SS)
Port throughput                345.6 Gb/s (343.8 under pressure)    345.6 Gb/s (343.8 under pressure)
Route latency                  4 cycles                             4 cycles
Instances after routing        90,665                               91,538
Cell area                      13,100.7 um2                         13,212.3 um2
Wire length                    771,562 um                           772,140 um
Clock slew, worst              52.9 ps (limit 60)                   52.9 ps (limit 60)
``clk`` insertion, skew (SS)   307.2 ps, 35.8 ps                    307.2 ps, 35.8 ps
Static drop (estimate)         2.19% worst rail                     2.19% worst rail
Power, TT workload             128.5 mW                             128.5 mW (leakage 0.20 mW)
SLVT share                     19.5% of instances                   19.3% of instances
DRC, LVS, router violations    pass, pass, 0                        pass, pass, 0
Coverage, mutants              100%, 100%; 100%, 95%                100%, 100%; 100%, 95%
Equivalence                    EQUIVALENT                           EQUIVALENT with release 1.1's
                                                                    synthesized netlist
ECO figures                    \-                                   873 added, 0 removed, 25 resized, 0
                                                                    moved, 193 nets rerouted (goals 900,
                                                                    0, 60, 0, 200)
============================== ==================================== ====================================

The final DEF has MD5 35bd58386afe14a329a4cac18d2c2d7f and the GDS the
undated digest f186f73ed9d04b0d2e0a1ca4234034e5; a second build of the
ECO gave the same DEF.

4 What the ECO cost
===================

Hold at FF rose from +3.3 to +7.5 ps, and setup at SS fell from +9.3 to
+4.8 ps, because the hold paths into the SRAM read ports share their
gates with the setup paths of sibling pins. The ECO added 873 cells
(868 spares and five hold buffers), resized 25 and moved none. It
routed 69 nets anew, and the router moved the wires of 124 others out
of its way, four of them clock leaf nets behind clock gates. Power and
drop did not change at the figures' precision. The spares leak 0.06 uW
at TT by the kit's mean leakage of each cell, and the swapped cells
leak less, so the leakage fell by 0.2 uW.

5 Known limits
==============

* Release 1.3 is signed off by a recorded run in the working build
  folder, and a release run there at commit fa72cdd passed the release
  bars (31 checks, record 18/18). Its clean ``make signoff`` with the
  other three levels and the release run on that build have not been
  made, so it is not released.
* The block was not timed flat inside a top. Hold at FF is met by
  7.5 ps, above the 4 to 6 ps by which the sign-off command's closing
  notes saw a top read another block's hold worse.
* The SRAMs are the kit's fake macros with typical views only, and
  every slack at an SRAM pin and every drop figure is an estimate.
* The held-wire route that the plan preferred did not work with this
  router; the router's own mode moved 124 nets (run record "Release 1.3
  ECO rounds", section 3).
* No fix has yet been made with the spare cells.
