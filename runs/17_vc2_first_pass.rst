..
   ------------------------------------------------------------------
   17_vc2_first_pass.rst
   Two-VC derivative from first synthesis to sign-off
   ------------------------------------------------------------------

=======================================
Two-VC derivative, first full pass
=======================================

The derivative ``palmas_rtr_vc2`` (release 1.2) was taken from its first
synthesis through placement, the clock tree, global and detailed
routing, the route ECO, fill and GDS, its hand-off views and a whole
sign-off run. The flow settings are release 1.0's with 8 um edge strips
and a 16 um south strip (specification, section 12.4). The flow ran at
8 threads in the build folder of the working checkout, on the files of
commit bb86d7d, and the whole sign-off run at commit df68457, which adds
the derivative's views and the seven-layer extraction rules in its
sign-off configuration and hand-off.

1 Size
======

The counts at each stage are given in the following table, with cells
that exclude macros, taps, fill and decap, next to the plan and to
release 1.0.

=============================== ============ ============ ============ ============
Stage                           Derivative   Plan         Release 1.0  Change
=============================== ============ ============ ============ ============
First synthesis                 58,994       \-           \-           \-
Synthesis on the floorplan      58,989       56,989       66,193       -10.9%
Placed, before the tree         70,365       68,727       79,030       -11.0%
After the tree and hold repair  74,437       73,000       83,324       -10.7%
After global-route repair       77,052       \-           \-           \-
Routed                          78,762       \-           88,602       -11.1%
=============================== ============ ============ ============ ============

The derivative comes out 2% above the plan's 73,000 after the tree and
repair, because it carries release 1.1's register file, which the
sizing trial did not. The specification now plans it at 74,000 (section
12.2). Sign-off's ``size`` check counted 58,941 synthesized cells
against the locked value of 146,000.

The first synthesis gave 8,655 um2 of cells, so the floorplan script
made a core of 259.90 x 144.45 um inside a die of 262.06 x 146.61 um
(38,421 um2), 5.3% less than release 1.0's die.

2 Floorplan
===========

The derivative's floorplan check on the placed design passed every
item with its own thresholds::

    ok    core aspect 1.799
    ok    starting utilization 62.0%
    ok    macros at least 8.0 um from every edge with pins (east, north, south, west)
    ok    macro orientation: west columns MY, east columns R0
    ok    channels at least 12.0 um
    ok    32 scan chains from scan_in to scan_out
    floorplan check: passed

The west strip is 8.01 um and the east one 8.49 um, each channel
12.31 um and the spine 4.04 um. The columns run from 16.22 um to
129.50 um, so the south strip is 16.2 um and the north strip 17.1 um.
The placed layout is drawn in ``runs/vc2_final.png`` (cells grey,
macros green; the final layout, whose placement differs from the placed
one by the tree and repair cells only).

.. image:: vc2_final.png

The plan was judged at global routing. The router's first routes left
15,562 tracks over on 12,680 gcell edges, and its extra iterations
brought that to 10 edges after 3 and 1 edge from the 7th to the 13th,
ending with none (final congestion report: 0 on every layer). The last
edge was vertical, at (16.53, 51.30) um::

    violation type: Vertical congestion
        comment: capacity:26 usage:26 congestion:1
        bbox = (16.5300, 51.3000) - (17.1000, 51.8700) on Layer -

That is the pin edge of port 0's west column, in the 2 um gap between
its two buffer SRAMs, the class of edge that the run record "Global
route overflow" found in release 1.0. The congestion report of the 5th
iteration lists three edges, all at the pin edges of SRAM columns in a
macro gap: two at that place and one at port 7's west column, at
(231.99, 86.64) um between its second buffer SRAM and its table. No edge
at the link pins of the west and east strips or in the south strip was
over capacity in either report. The router's tightest area
was (28.5, 83.2) to (30.8, 85.5) um, the top of port 0's east buffer
column, at 124% of what detailed routing can fill, with 4.9% of the die
above 100%.

To see whether the macro gaps set that edge, two trials built the
same netlist with gaps of 3 and 4 um (``PALMAS_MACRO_GAP``), each in a
build folder of its own, to global routing. Their figures are given in
the following table.

============ =============== ================ ================================ ================ ===========
Macro gap    Iterations to   Edges over at    Last edges over                  Tightest area    Die over
             no overflow     the 5th                                                            100%
============ =============== ================ ================================ ================ ===========
2 um (plan)  14              3                port 0 west column, SRAM gap     124%             4.9%
3 um         6               4                port 0 east column and port 1    124%             4.5%
                                              west column, table corners
4 um         7               1                north strip over port 0          120%             3.4%
============ =============== ================ ================================ ================ ===========

All three end with no overflow. Wider gaps move the last edge but take
height from the north strip (13.1 um at 4 um), which holds the
coordinate engine and the register file. The plan's 2 um gap was kept,
and the alternatives of section 12 of the specification (11 um
channels, a wider aspect) were not needed, since the strips and the
channels showed no overflow.

3 Timing before routing
=======================

Placed timing at SS in ``func``, with scan flops, clock gates, 5% OCV,
22 ps of uncertainty and ideal clocks of 380 ps, had a worst slack of
+13.6 ps (a grant input into an SRAM read address of port 7) and no
negative slack, against +12.7 ps for release 1.0. After the tree the
flow's repair left +2.4 ps of setup and -9.1 ps of hold, which its
global-route repair took to -2.4 ps of setup on one endpoint (the
output clock gate of port 5, from ``sa5_gnt_vc[0]``) and met hold.
Detailed routing started from there.

4 Routing and the route ECO
===========================

Detailed routing ended with no violation. The route ECO on extracted
wires padded the SRAM inputs short of hold in five rounds and added
1,710 cells, with 3,205 nets routed again and no violation after it.
The route ECO's report ends::

    Route ECO: round 5, 2 SRAM inputs short of hold, 2 padded
    Route ECO: 1710 cells added
    Route ECO: 3205 nets routed again

5 Sign-off run
==============

``signoff run signoff/palmas_rtr_vc2.toml`` (47 minutes) passed 29
checks and failed one::

    PASS  slack        36 of 36 items passed, 243 s
    PASS  routing      6 of 6 items passed, 621 s
    PASS  drc          3 of 3 items passed, 815 s
    PASS  ir           2 of 2 items passed, 935 s
    PASS  clocks       16 of 16 items passed, 2778 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for palmas_rtr_vc2: run once with --record, and commit it
    SIGNOFF FAIL palmas_rtr_vc2 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The record check fails until a recorded run has written the level's
row, which the second run below did. The figures are given in the
following table, with release 1.1's for comparison.

=========================================== ===================== =====================
Figure                                      Release 1.2           Release 1.1
=========================================== ===================== =====================
Setup, ``func`` at SS                       +13.6 ps              +10.7 ps
Hold at FF (both modes)                     +5.2 ps               +2.5 ps
Hold at TT, SS                              +12.9 ps, +23.1 ps    +16.3 ps, +26.2 ps
Setup in ``shift`` at SS                    +0.53 ns              +0.53 ns
Static IR drop, worst rail                  2.36% (16.5 mV)       2.18%
Power (TT, workload)                        123.4 mW              128.1 mW
Instances after routing                     78,762                90,665
Cell area                                   11,242 um2            13,101 um2
Utilization                                 69.7%                 70.7%
Clock slew, worst                           34.4 ps               52.1 ps
Router and DRC violations                   0, 0                  0, 0
``bench_port_gbps``                         345.6                 345.6
``bench_route_latency_cycles``              4                     4
Coverage, lines and branches                100%, 100%            100%, 100%
Mutants, all and control                    96.7%, 95% (first     100%, 95%
                                            run); 100%, 95%
                                            (recorded run)
=========================================== ===================== =====================

A second whole run, ``signoff run signoff/palmas_rtr_vc2.toml
--record`` on the same build at commit 870ecb7 (48 minutes), which adds
the bench patch of section 5.1, wrote the level's 16 figures to
``runs/signoff.csv`` and ended::

    PASS  mutants      2 of 2 items passed, 768 s
            note: survivor 103 (control): .../rtr_csr_port.sv:62: '!csr_ack' stuck at 1 in 'csr_req & !csr_ack', in the logic of u_csr_port.start
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS palmas_rtr_vc2: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure of the first run stayed the same, except the mutant score
of all mutants, which rose to 100%.

A third run started from a clean clone of commit 2556ee7 with an empty
build folder and an empty ``HOME``: ``make sram-views vc2-handoff`` and
then ``signoff run signoff/palmas_rtr_vc2.toml``, 55 minutes in all. It
rebuilt the same final DEF (MD5 21d77d5c) and hand-off views equal to
the committed ones, and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS palmas_rtr_vc2: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clone lay outside the project's usual place, so the command found
no locked limits to compare and reported ``lock`` as not applicable;
the two runs on the working build passed ``lock``.

The drop was 2.36% with the derivative's own 627 feed points on each
rail. The mutant run left two survivors: the register port's start
term that the run record "Register port mutant" proves unseen at the
ports, and ``next_local[2]`` stuck at 1 in the wrap compare of port 4's
VC 0 in ``rtr_route.sv`` line 419, which the bench did not reach. The
bench run of this sign-off run read the derivative's source copy, which
was built again during the run with the bench patch that checks ``ID``
and link flits of VC 2 to 7, so whether it ran with that patch is not
known from this run.

5.1 The route store survivor
----------------------------

With the mutant, ``local_following`` is 0 instead of 60 when VC 0's
next slot index is 59. The route store is read only when a tail is
granted, and a VC is granted in two cycles in a row only within a
packet, so the mutant shows only when a body flit in slot 58 is granted,
the tail in slot 59 follows in the next cycle, and the head behind it is
in route stage 2 in the first of those cycles. No run of the bench made
that timing at slot 58. The derivative's bench now ends its
``back_to_back`` run with a walk of every VC of every port: 129
three-flit packets into an empty VC, one idle link cycle after each
tail, each grant as early as the rules allow, and routes that alternate
between two groups so that a stale store read gives a wrong route. Since
3 is prime to 64, every slot meets that case twice, and the bench counts
the cases (128 on every VC) and fails on any other count, which a trial
with two idle cycles showed. With the mutation applied by hand to port
4's VC 0, the run failed::

    ERROR t=6969320 cycle=9418: port 4 VC 0 request port 7 class 0, expected port 3 class 1

and the mutant run of the recorded sign-off run above caught it in the
run ``pressure+back_to_back``.

6 Project checks
================

``make vc2-own-checks`` passed every check on the routed layout, the
failing cases included: floorplan, clock insertion, SLVT share (10.6%),
grid share (M6 18.4%, M7 23.2%), scan chains (32 chains, all 16,320
scan flops), the scan shift simulation (91 to 524 flops a chain), the
four-state reset simulation and the feed points. The clock check of
that call extracted with the kit's rules. Run again on sign-off's own
extraction (``make vc2-clock-check CHECK_SPEF_DIR=build/signoff/palmas_rtr_vc2/parasitics``),
it gave the figures of the following table.

======= =============== =========== ==================== =================
Corner  Insertion (ps)  Skew (ps)   Registers (ps)       SRAMs (ps)
======= =============== =========== ==================== =================
SS      314.0           48.3        265.7 to 291.4       277.7 to 314.0
TT      234.3           34.7        199.6 to 225.1       207.8 to 234.3
FF      191.3           27.8        163.5 to 191.3       169.4 to 190.0
======= =============== =========== ==================== =================

``reg_clk`` has 86.9 ps of insertion at SS, with 1.0 ps of skew over its
91 registers.

The hand-off's track report (``make vc2-handoff``) reads::

    Layer  Direction   Tracks   Grid (%)   Free (%)  Signal (um) Signal (%)
    M5     vertical      5460       10.6       89.4       150390       18.8
    M6     horizontal    2291       18.4       81.6       134319       22.4
    M7     vertical      4095       23.2       76.8        62879       10.5

    PASS grid track share: M6 18.4%, M7 23.2% of tracks (limit 30%)

``make vc2-timing-model-compare vc2-timing-model-compare-bad`` compared
each hand-off timing model with flat timing of the routed block, both
extracted with the seven-layer rules, and passed at every corner in
both modes, as the following table gives. The laid-in fault (one hold
arc of ``sa3_gnt`` lowered) failed the comparison, as it must.

======= ============ ================================ ==================
Corner  Arcs (func)  Most optimistic, top's derate    As written
======= ============ ================================ ==================
SS      8,986        1.38 ps                          28.68 ps
TT      8,986        1.62 ps                          20.03 ps
FF      8,986        1.52 ps                          15.48 ps
======= ============ ================================ ==================

7 Frozen levels
===============

The shared scripts now take the level's design file, top and settings,
with release 1.0's as defaults. With them, the working build made
releases 1.0 and 1.1 again from synthesis. The results are given in the
following table; the GDS digest is the MD5 of the stream with the dates
of its library and structure records zeroed (``flow/gds_digest.py``),
since the stream writer stamps the time of writing.

======== ==================================== ==================================
Level    Final DEF MD5                        GDS digest (undated)
======== ==================================== ==================================
1.0      f3ada7c53e0a732dec975cd46f1cd742     6b42513ac8a17f72cafa6a88c65c1d63
1.1      0c357319183e7a48db95f5f341b994ab     25308d79e6d9cf7d09d4f3ddab668b95
1.2      21d77d5cf27a86929686ddad8a5fc3e7     12a73db6693fcb823c81e881336080e5
======== ==================================== ==================================

Both DEFs equal those of the signed-off runs. The hand-off views of
both levels were built again and equal the committed ones, and
``signoff run --only rebuilt`` passed at ``palmas_rtr`` and at
``palmas_rtr_eco1`` (4 of 4 items each). No GDS digest was taken before
this change, so the GDS is shown unchanged only by the DEF it is
streamed from.

8 CI rehearsal
==============

``.ci/run`` ran in a clean clone of commit 89a21ae, with an empty
``HOME`` and no other environment than ``PATH``, while the whole
sign-off run of section 5 was still in its clock check. It passed in
2,681 s (45 minutes), with the derivative's chain beside the other
levels': its function checks, flow to GDS, placed timing, early run,
equivalence (passed), layout checks of the sign-off
command and project checks. A first attempt at commit 66a1f3a failed
at once in the derivative's function checks, because their
configuration names the platform's extraction rules and the platform
was not yet built, and was stopped; commit 89a21ae builds the platform
first.

A second rehearsal in a clean clone of commit f6524f8, which adds the
bench walk of section 5.1 and the documents, passed in 2,629 s (44
minutes), beside the clock check of the recorded sign-off run. A third
in a clean clone of commit 9039e32, with the machine to itself, passed
in 2,584 s (43 minutes).

The first clean build made all three levels again, and each final DEF and
undated GDS digest equals the one of the working build in section 7:
release 1.0 f3ada7c5 and 6b42513a, release 1.1 0c357319 and 25308d79,
release 1.2 21d77d5c and 12a73db6.

9 Not checked
=============

The congestion map was read as the router's congestion reports and
tightest-area figure; no heat map picture was drawn. Nothing was
tried at the alternatives of a narrower channel or a wider aspect.
