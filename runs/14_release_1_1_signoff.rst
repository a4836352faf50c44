..
   ------------------------------------------------------------------
   14_release_1_1_signoff.rst
   Whole sign-off run of both levels for release 1.1
   ------------------------------------------------------------------

============================
Release 1.1 sign-off run
============================

Commit 54b8f8a was checked out anew, with ``build/`` a link to an
empty cache folder, and ``make signoff SIGNOFF_ARGS=--record`` ran in
it once. The call ran 1.0's flow to the final layout, the hand-off
views of 1.0, the patch, synthesis and ECO of 1.1 and its hand-off
views, and the frozen list check, then the whole sign-off runs of
``palmas_rtr`` and ``palmas_rtr_eco1`` one after the other, with the
project's own checks of both levels and the timing model comparisons
beside them. The call
started at 13:24 and exited 0 after 2 hours 56 minutes; each sign-off
run took about 70 minutes, most of it in the clocks and sdc checks.

The flow rebuilt release 1.0's final DEF identical to the byte (MD5
f3ada7c53e0a732dec975cd46f1cd742, that of the 1.0 release run), and
the ECO rebuilt the layout of the working build (MD5
0c357319183e7a48db95f5f341b994ab). The committed 1.1 views equalled the
rebuilt ones, and the generated frozen list equalled the committed
one.

An earlier clean run of the same kind, at b7e838a, gave ``SIGNOFF
PASS`` at ``palmas_rtr`` with every figure equal to the 1.0 record. A
run of the ECO level's remaining layout and netlist checks on that
checkout's ECO layout had meanwhile failed the electrical check on
three inputs that the ECO read without their buffer (run record
"Release 1.1 layout ECO"), so that run was stopped during its ECO
level sign-off, and the ECO was fixed and this run started anew.

Release 1.0 (``palmas_rtr``)
============================

The sign-off command gave ``SIGNOFF PASS`` at ``palmas_rtr`` with
nothing pending: 29 checks passed, and frozen, antenna, levels, faults
and record did not apply (the record check writes the figures in a
``--record`` run). The 16 figures it wrote to ``runs/signoff.csv`` were
equal to those already there, from the closing sign-off run at c38caa0,
so the file did not change. The report reads as follows, shortened.

::

    PASS  rebuilt      4 of 4 items passed, 22 s
    PASS  slack        36 of 36 items passed, 356 s
    PASS  lvs          7 of 7 items passed, 370 s
    PASS  routing      6 of 6 items passed, 822 s
    PASS  drc          3 of 3 items passed, 955 s
    PASS  ir           2 of 2 items passed, 1140 s
    PASS  clocks       16 of 16 items passed, 4353 s
    PASS  sdc          23 of 23 items passed, 4356 s
    SIGNOFF PASS palmas_rtr: 29 passed; not applicable: frozen, antenna, levels, faults, record

    setup/func/SS  +7.938 ps  sa0_gnt_vc[0] to u_port0.u_buffer.u_slice2.u_macro/ren_in
    hold/func/FF   +2.969 ps  sa4_gnt_vc[0] to u_port4.u_buffer.u_slice1.u_macro/ren_in
    drop/VDD       2.1833 %   drop/VSS  1.6369 %

Release 1.1 (``palmas_rtr_eco1``)
=================================

The sign-off command gave ``SIGNOFF PASS`` at ``palmas_rtr_eco1`` with
nothing pending: 30 checks passed, and antenna, levels, faults and
record did not apply. It wrote the level's 16 figures to
``runs/signoff.csv``. The report reads as follows, shortened.

::

    PASS  rebuilt      4 of 4 items passed, 44 s
    PASS  electrical   13 of 13 items passed, 238 s
    PASS  slack        36 of 36 items passed, 247 s
    PASS  frozen       7 of 7 items passed, 285 s
    PASS  lvs          7 of 7 items passed, 364 s
    PASS  routing      6 of 6 items passed, 694 s
    PASS  drc          3 of 3 items passed, 835 s
    PASS  ir           2 of 2 items passed, 984 s
    PASS  clocks       16 of 16 items passed, 3957 s
    PASS  sdc          23 of 23 items passed, 3960 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS palmas_rtr_eco1: 30 passed; not applicable: antenna, levels, faults, record

    setup/func/SS  +10.728 ps  sa3_gnt_vc[0] to u_port3.u_buffer.u_slice2.u_macro/raddr_in[4]
    hold/func/FF   +2.540 ps   sa7_gnt_vc[1] to u_port7.u_buffer.u_slice3.u_macro/raddr_in[1]
    hold/func/TT   +16.3 ps    hold/func/SS  +26.2 ps
    setup/shift/SS +527.3 ps
    slew/func/TT   52.148 ps (at most 60) at u_csr.capture_wdata[25]$_DFF_P_/CLK
    frozen         ports, pins, pin_order, outline, placement, clock_tree: 0 changes
                   outside the listed exceptions
    cells_added=3228 cells_removed=1165 cells_resized=0 cells_moved=0 nets_rerouted=5020

Timing before and after the ECO, from the two sign-off runs of this
call, is given in the following table.

=========================== ============= ============= ==============
Figure                      Release 1.0   Release 1.1   Change
=========================== ============= ============= ==============
Setup, ``func`` SS          +7.9 ps       +10.7 ps      +2.8 ps
Setup, ``shift`` SS         +528.5 ps     +527.3 ps     -1.2 ps
Hold, FF (both modes)       +3.0 ps       +2.5 ps       -0.4 ps
Hold, TT                    +16.3 ps      +16.3 ps      0
Hold, SS                    +26.2 ps      +26.2 ps      0
Clock slew, TT              35.1 ps       52.1 ps       +17.0 ps
=========================== ============= ============= ==============

The worst setup and hold paths of both levels are grant inputs into
buffer SRAM read ports, which the ECO did not change. The slew rose at
the new write-data flops on the leaf buffers of their neighbours.
Static drop, SRAM power and the clock tree of ``clk`` are those of 1.0.

The ECO layout picture is ``runs/eco1_final.png``, drawn by ``make
eco-picture`` from the working build's ECO layout, whose DEF is the one
this run rebuilt (run record "Release 1.1 layout ECO").

Project checks
==============

The project's own checks of both levels ran beside the sign-off runs in
the same call. Each passed, and each laid-in fault failed its check.
The lines of the ECO level read as follows; those of release 1.0 equal
the release 1.0 run's.

::

    PASS clock insertion SS: insertion 304.7 ps (limit 380 at SS), skew 35.8 ps
    PASS clock insertion reg_clk SS: insertion 91.8 ps (no limit), skew 12.5 ps, 91 registers
    PASS SLVT share: 19.5% of 90665 instances (limit 28%; RVT 62710, LVT 10248, SLVT 17707)
    PASS grid track share: M6 18.7%, M7 23.1% of tracks (limit 30%)
    PASS scan chains: 32 chains, 18696 of 18696 scan flops on them, 7 synchronizers, 42 clock gates
    PASS scan shift: 32 chains, 91 to 622 flops, 686 pattern bits each, no unknown after flush
    PASS reset: no control output unknown over 2702 clk and 400 reg_clk cycles after reset

The timing model comparison of both levels passed at every corner and
mode: with the top's 5% derate, the most optimistic arc lies 1.23 ps
from flat timing (bound 2.0 ps), and the laid-in fault failed it. The
figures of each interface are in the integration notes, section 1.3.

Continuous integration
======================

Two rehearsals of the CI run (``.ci/run`` in a clean checkout, with an
empty ``HOME`` and no other environment than the system path) passed.
The first, at b7e838a, took 58 minutes and the second, at 4d8f7f9,
which holds the fixed ECO and adds the electrical group to the layout
checks of both levels, 51 minutes. Each shared the machine with a
whole sign-off run.

Release run
===========

``signoff run signoff/palmas_rtr_eco1.toml --release --out
build/release_eco1`` then ran in a run of its own in the same checkout,
moved on to commit d283948 (which adds only the record and documents to
54b8f8a), on the same build. It started at 16:32 and exited 0 after 63
minutes.

::

    PASS  frozen       7 of 7 items passed, 301 s
    PASS  clocks       16 of 16 items passed, 3762 s
    PASS  sdc          23 of 23 items passed, 3765 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS palmas_rtr_eco1: 31 passed; not applicable: antenna, levels, faults

Its figures equal those of the recorded run above.

Open after the run
==================

Nothing that the sign-off command judges is open at either level. The
open items are those of the README and the release note.
