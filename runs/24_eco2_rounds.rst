..
   ------------------------------------------------------------------
   24_eco2_rounds.rst
   Release 1.3 ECO rounds on the 1.1 layout
   ------------------------------------------------------------------

==========================
Release 1.3 ECO rounds
==========================

Release 1.3 is a physical ECO on release 1.1's routed layout, level
``palmas_rtr_eco2`` (specification, section 13). ``make eco2-layout``
runs a slack check of sign-off on release 1.1 for its extraction and
per-endpoint slack, then ``eco/eco2_layout.tcl`` (Vt steps, hold
buffers and spare islands on a copy of 1.1's final database) and
``eco/eco2_route.tcl`` (detailed route of the changed nets), and hands
over to the flow's fill, final views and GDS. The whole ECO takes
about 10 minutes. Every round was judged by
``signoff run signoff/palmas_rtr_eco2.toml --only slack`` on its routed
result.

1 Rounds
========

The following table gives each round's settings, what the script chose
and what sign-off read. Slack is the worst over both modes, hold at FF
and setup at SS, in ps. Release 1.1 reads +3.3 ps of hold and +9.3 ps
of setup.

===== ================================== ======= ======= ======= ======= ======= =======
Round Settings                           Swaps   Hold    Chosen  Chosen  Sign-   Sign-
                                                 buffers hold    setup   off     off
                                                                         hold    setup
===== ================================== ======= ======= ======= ======= ======= =======
1     ECO's own timing, target 7.0,      34      2       6.7     7.2     4.3     2.4
      setup margin 7, 58 islands
2     Prediction from sign-off's slack,  25      0       7.1     4.3     5.2     4.1
      target 7.0, margin 4, 62 islands
3     As 2, incremental global route     25      0       7.1     4.3     7.9     2.7
      started after the swaps
4     Target 6.8, margin 6               25      0       \-      \-      \-      \-
5     As 4, route stage fixed            25      2       5.5     6.0     5.5     4.4
6     As 5, buffer may cost siblings     25      5       6.8     6.0     7.5     4.8
      6 ps of hold, own pin 4 ps setup
===== ================================== ======= ======= ======= ======= ======= =======

Round 1 chose its changes on the ECO's own timing, which reads sign-off's
extraction for the unchanged nets but times both corners in one session
and takes another reference register for the port budgets. It read hold
1.2 ps low and setup 2.1 ps high against sign-off on the worst pins, and
its buffers put on setup 6.6 ps more than it estimated. From round 2 on,
each pin's slack is predicted as sign-off's slack of release 1.1 plus
the change of the ECO's own slack, on the 156 endpoints below 12 ps of
hold and the endpoints below 20 ps (round 2) or 25 ps (from round 4) of
setup.

In round 2 the prediction missed by up to 3.3 ps on pins that the ECO
had not touched, such as ``u_port6.u_buffer.u_slice3.u_macro/raddr_in[2]``
(7.7 ps predicted, 5.7 ps read). Its path was unchanged, but the AO222
driving it had 2.5 fF less load, and the SPEF showed that a neighbour,
``net9123``, had lost 4.55 fF of coupling to it. ``net9123`` feeds a
hold buffer that took a slower Vt, and under incremental global routing
the swap made the router take the swapped cell's nets as changed and
route them anew. From round 3 on, incremental global routing starts
after the swaps, and the route stage stops if an unchanged net has lost
its wires. The prediction then read hold 0.05 ps high to 0.9 ps low on
all 156 watched endpoints.

Round 3 met hold (+7.9 ps) with the setup margin at 4 ps, but sign-off
read setup down to +2.7 ps on the siblings of the swapped paths, where
the prediction kept 4 ps. Rounds 4 to 6 keep 6 ps of setup. Round 4
stopped in the route stage: a buffer that was tried and taken out again
had left its net without wires, and the stage found two such nets.
Those nets now count as changed. Round 5 left one pin short,
``u_port0.u_buffer.u_slice1.u_macro/ren_in`` (+5.5 ps predicted and
read), whose hold path runs straight from a ``BUFx12f`` that drives the
enables of all four SRAMs of port 0. Steps on the shared path were
stopped by the third SRAM's enable, which its own hold buffer leaves
at +5.6 ps of setup. A buffer at the short pin gave it +19.7 ps of hold,
but the lighter load sped the ``BUFx12f`` and cost the fourth SRAM's
enable 5.1 ps of hold (9.0 to 3.9 ps). Round 6 lets a buffer cost its
siblings up to 6 ps of hold and lets the next pass of steps on the
shared path win it back, which the faster driver's setup allows, and
needs 4 ps of predicted setup at the buffered pin itself. A buffered
pin's estimated wires read setup low (8.0 ps predicted, 11.8 ps read on
``u_port0.u_buffer.u_slice2.u_macro/raddr_in[2]`` in round 5). Port 0's
enables of the first, second and fourth SRAMs and its read address bit
2 of the first and third then took buffers, and every pin reached its
target. Round 6 is the layout of release 1.3. Every pin reached 6 ps,
so no pin stays open under the specification's rule of three attempts.

The following table compares, for round 6, the prediction with what
sign-off read on the watched hold endpoints.

=================================================== ============ ======== ========
Endpoint                                            Release 1.1  Chosen   Sign-off
=================================================== ============ ======== ========
``u_port6.u_buffer.u_slice1.u_macro/raddr_in[5]``   +5.2         +6.8     +7.5
``u_port6.u_buffer.u_slice1.u_macro/raddr_in[1]``   +4.9         +7.0     +7.7
``u_port7.u_buffer.u_slice1.u_macro/raddr_in[0]``   +7.1         +7.1     +7.9
``u_port6.u_buffer.u_slice2.u_macro/raddr_in[5]``   +7.2         +7.2     +7.9
=================================================== ============ ======== ========

On all 156 watched endpoints sign-off read between 0.05 ps less and
5.2 ps more hold than was chosen. The +5.2 ps is a buffered pin, whose estimated wires read low.

2 Grant-to-SRAM pin classes
===========================

The following table gives each class of grant-to-SRAM pin before and
after, over both modes, from sign-off's slack check of release 1.1 and
of round 6.

============== ===== ============ ============ ============ ============ ===========
Class          Pins  Hold at FF   Hold at FF   Setup at SS  Setup at SS  Below 6 ps
                     1.1 (ps)     1.3 (ps)     1.1 (ps)     1.3 (ps)     1.1 / 1.3
============== ===== ============ ============ ============ ============ ===========
``raddr_in``   224   +3.3         +7.5         +9.3         +4.8         11 / 0
``ren_in``     32    +3.5         +7.9         +9.3         +5.8         3 / 0
Other          \-    +8.5         +8.5         +10.1        +9.0         0 / 0
============== ===== ============ ============ ============ ============ ===========

Setup fell from +9.3 to +4.8 ps. The hold paths share their gates with
the setup paths of sibling pins, which the Vt steps slow, and the
setup margin of 6 ps in the prediction was read as +4.8 ps by sign-off
on ``u_port4.u_buffer.u_slice2.u_macro/raddr_in[0]`` (+13.3 ps in 1.1).

3 Detailed route of the changed nets
====================================

The plan preferred to hold every unchanged net's wires as special
wiring in a scratch session from the DEF, route only the changed nets
and splice their wiring into the patched DEF. That was tried on
round 1's edits and did not work with this router.

* With 96,000 nets' wires copied as special shapes, pin access failed
  on six spare cell pins (DRT-0073) that the fixed shapes shut in.
* With the 1,279 nets that have M1 or M2 wires over a new cell left
  free, the route ran, but the special copies themselves left 95,977
  violations (minimum area on M2 to M5, corner spacing and end of line
  on M2), the router moved 370 of the free nets while it tried to clear
  them, and the spliced layout kept 118 real violations (end of line
  keep-out and corner spacing on M2 to M4) and unrouted nets.
* Keeping the original wires aside as the nets' global wires, so that
  no net was both special and routed, is not possible in this router
  (the global wire cannot be created).

The route stage therefore uses the router's own mode: it loads the
routed wires as they stand, routes the nets without wires and may move
a wire in its way. The stage compares every net's wires before and
after and lists those that moved. In round 6 the route took 3 s and
moved 124 of 96,003 routed nets, four of them clock leaf nets behind
clock gates (``clknet_leaf_4__021246_``, ``clknet_leaf_6__021207_``,
``clknet_leaf_12__021216_`` and ``clknet_leaf_3__021224_``). No trunk
net, no SRAM clock net and none of the 439 nets on the worst hold and
setup paths of the 156 watched endpoints moved (read from sign-off's
netlist and extraction of round 6). Sign-off's frozen
check counts 193 nets rerouted: 69 changed nets and the 124 that moved.

4 Spare islands
===============

62 islands of 14 RVT cells (868 cells) stand on the centre lines of
the eight channels, the two edge strips, the clock spine and the south
and north strips. The spine's four islands were added after the first
island check found port buffers in the spine 29.6 um from the nearest
island. ``make island-check`` on round 6 passed with the worst standard
cell, ``rebuffer33437``, 25.49 um from island 58, and fails on the
layout with island 44 removed (40.8 um). The island list gives each of
the 124 spare flops a leaf of ``clk`` and of ``reg_clk``; 171 leaves of
``clk`` and 11 of ``reg_clk`` are ungated, and 290 lie behind clock
gates and are left out.

The layout picture (``runs/eco2_final.png``, written by
``make eco2-picture``) frames the islands in purple, the five hold
buffers in orange and the 25 swapped cells in cyan.

.. image:: eco2_final.png

5 Whole sign-off run
====================

``signoff run signoff/palmas_rtr_eco2.toml --record`` ran on round 6's
layout at commit 02b2839, in the working build folder, in 66 minutes.
It ended ``SIGNOFF PASS`` with 30 checks passed, not applicable
antenna, levels, faults and record (the record check wrote the
level's 16 figures to ``runs/signoff.csv``, which no earlier run of the
level had)::

    PASS  rebuilt      7 of 7 items passed, 92 s
    PASS  slack        36 of 36 items passed, 269 s
    PASS  equiv        6 of 6 items passed, 332 s
    PASS  frozen       8 of 8 items passed, 336 s
    PASS  drc          3 of 3 items passed, 874 s
    PASS  clocks       16 of 16 items passed, 3930 s
    PASS  constrained  19 of 19 items passed, 3930 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS palmas_rtr_eco2: 30 passed; not applicable: antenna, levels, faults, record

The following table gives its figures beside those of release 1.1's
release run with the seven-layer rules (record 23).

================================= ================ ================
Figure                            1.1              1.3
================================= ================ ================
Setup, worst (``func``, SS)       +9.3 ps          +4.8 ps
Hold, worst FF / TT / SS          +3.3 / +16.4 /   +7.5 / +16.4 /
                                  +26.1 ps         +26.1 ps
Instances (sign-off's count)      90,665           91,538
Cell area                         13,100.7 um2     13,212.3 um2
Wire length                       771,562 um       772,140 um
Power, TT workload                128.485 mW       128.484 mW
Leakage at TT                     0.2022 mW        0.2021 mW
Static drop, worst rail           2.19%            2.19%
Clock slew, worst                 52.9 ps          52.9 ps
DRC, router violations            0, 0             0, 0
ECO figures                       \-               873 added, 0 removed,
                                                   25 resized, 0 moved,
                                                   193 nets rerouted
================================= ================ ================

The spares leak 0.06 uW at TT by the kit's mean leakage of each cell,
and the 25 cells that took a slower threshold voltage leak less; the
level's leakage fell by 0.2 uW. The project's
own checks at the level (``make eco2-own-checks``) passed, each with
its laid-in faults: clock insertion 307.2 ps at SS with 35.8 ps of
skew, SLVT share 19.3%, grid tracks 18.7% and 23.1%, 32 scan chains
with all 18,696 flops and the 124 spare flops left out, the scan shift
and reset simulations, feed points and the island check.
``make eco2-equivalence`` found the final netlist equivalent to release
1.1's synthesized netlist, and ``make eco2-timing-model-compare`` found
every arc of both modes within 1.77 ps of flat timing with the top's
derate. ``make eco2-frozen-check`` rebuilt the layout, since an earlier
step had dated release 1.1's inputs anew, and the final DEF came out
equal to the byte (MD5 35bd58386afe14a329a4cac18d2c2d7f, undated GDS
digest f186f73ed9d04b0d2e0a1ca4234034e5).

A release run followed on the same layout, ``signoff run
signoff/palmas_rtr_eco2.toml --release`` at commit fa72cdd (documents
only since 02b2839) in the working build folder, in 66 minutes. It
ended ``SIGNOFF PASS`` under the release bars with 31 checks passed and
nothing pending, its record check finding the 18 figures of
``runs/signoff.csv`` unchanged. It is not the release run that the
release needs, which runs on the build of a clean ``make signoff``.

6 CI rehearsal
==============

``.ci/run`` in a clean clone of commit 02b2839 with ``HOME`` unset and
an empty build folder passed in 68 minutes, beside the release run of
this level, against 52 to 56 minutes with three chains and the bound
of 120 minutes. Its release 1.3 chain rebuilt the layout with the same
final DEF (35bd58386afe14a329a4cac18d2c2d7f), found it equivalent,
passed sign-off's early check (4 checks) and its layout, frozen, slack
and electrical checks (9 checks), the frozen list and the island check,
whose laid-in fault (island 44 removed) failed as it must. The digest
check found the final DEFs of releases 1.0, 1.1 and 1.2 equal to the
released ones. The commits after 02b2839 change documents, run records
and ``runs/signoff.csv`` only.

7 What was not run
==================

The rounds were judged by sign-off's slack check only, and round 6 by
the whole run and the release run above, in the working build folder,
not in a clean checkout with an empty build folder. The clean ``make
signoff`` of all four levels, and the release run on its build, were
not run.
The held-wire route was tried on the edits of the first rounds and not
again.
