..
   ------------------------------------------------------------------
   README.rst
   Run table of palmas_rtr
   ------------------------------------------------------------------

==================
Palmas-RTR runs
==================

Every run that decided something is listed in the following table,
newest last. Setup figures are at the SS corner in ``func`` with 5%
OCV and 22 ps of uncertainty. Before the clock tree the clocks are
ideal with the planned 380 ps insertion. Cells exclude macros, taps,
fill and decap. A dash means the stage was not reached.

===== ======== ===== ================= ======== ========= ======== ========= ===== ========= =========== ========
Run   Commit   VCS   Stage reached     WNS ps   TNS ns    Hold ps  Overflow  DRC   Cells     Cell um2    Record
===== ======== ===== ================= ======== ========= ======== ========= ===== ========= =========== ========
1     9605514  4     placement         +16.1    0         \-       \-        \-    86,327    \-          1
2     9605514  4     clock tree, hold  +1.6     0         -12.7    \-        \-    92,814    \-          2
3     9605514  3     clock tree, hold  +1.9     0         -32.3    \-        \-    83,068    \-          2
4     9605514  2     clock tree, hold  +2.3     0         -10.9    \-        \-    72,630    \-          2
5     2b4e324  3     placement         -55.5    -1.84     \-       \-        \-    77,316    11,929.4    3
6     6ef8fc7  3     placement         +12.7    0         \-       \-        \-    77,821    11,972.8    3
7     e33d760  3     routed, sign-off  +3.9     0         -24.4    40        0     87,457    12,816      5, 6, 7
8     1971377  3     routed, sign-off  +6.2     0         -14.0    1         0     89,952    12,955.7    5, 6, 7
9     c38caa0  3     routed, sign-off  +7.9     0         +3.0     0         0     88,602    12,885.8    8 to 11
10    c4c5012  3     routed, release   +7.9     0         +3.0     0         0     88,602    12,885.8    12
11    b7e838a  3     ECO, sign-off     +10.1    0         +2.6     \-        0     90,667    \-          13, 14
12    54b8f8a  3     ECO, sign-off     +10.7    0         +2.5     \-        0     90,665    13,100.7    13, 14
13    d283948  3     ECO, release      +10.7    0         +2.5     \-        0     90,665    13,100.7    14
14    bb86d7d  2     placement         +13.6    0         \-       \-        \-    70,365    10,557.6    17
15    bb86d7d  2     global route      -2.4     -0.002    \-       0         \-    77,052    \-          17
16    df68457  2     routed, sign-off  +13.6    0         +5.2     0         0     78,762    11,242.4    17
17    870ecb7  2     routed, sign-off  +13.6    0         +5.2     0         0     78,762    11,242.4    17
18    2556ee7  2     clean, sign-off   +13.6    0         +5.2     0         0     78,762    11,242.4    17
19    4ac6f9b  3     clean, sign-off   +6.7     0         +3.4     0         0     88,602    12,885.8    20, 21
20    4ac6f9b  3     ECO, sign-off     +9.3     0         +3.3     \-        0     90,665    13,100.7    20, 21
21    4ac6f9b  2     clean, sign-off   +13.6    0         +5.2     0         0     78,762    11,242.4    21
22    02b5ada  2     routed, release   +13.6    0         +5.2     0         0     78,762    11,242.4    22
23    55f0e11  3     routed, release   +6.7     0         +3.4     0         0     88,602    12,885.8    23
24    55f0e11  3     ECO, release      +9.3     0         +3.3     \-        0     90,665    13,100.7    23
25    02b2839  3     ECO, sign-off     +4.8     0         +7.5     \-        0     91,538    13,212.3    24
26    fa72cdd  3     ECO, release      +4.8     0         +7.5     \-        0     91,538    13,212.3    24
27    d550d12  3     routed, slack     +1.4     0         +3.7     5         0     90,520    13,092.9    26
28    682466b  2     routed, slack     +9.0     0         +4.1     0         0     79,040    11,294.1    26
29    8519a2a  3     routed, sign-off  +1.4     0         +3.7     5         0     90,520    13,092.9    26
30    8519a2a  2     routed, sign-off  +9.0     0         +4.1     0         0     79,040    11,294.2    26
31    5bf6f93  3     clean, sign-off   +6.2     0         +0.6     8         0     91,493    13,185.3    27
32    5bf6f93  2     clean, sign-off   +2.8     0         +4.2     0         0     78,740    11,251.6    27
===== ======== ===== ================= ======== ========= ======== ========= ===== ========= =========== ========

Runs 2 to 4 used the clock-tree hooks in development at that commit's
RTL, which are not in the commit itself, so they cannot be rebuilt from
it. Their figures decided ``VCS`` and nothing else.

From run 7 on, the figures come from the whole sign-off run (worst slack
over both modes and all three corners, hold at FF), overflow is the
number of gcell edges over the global router's adjusted capacity, DRC
is the router's count, and cells are all instances but fill, taps and
decap. The trial layouts between runs 7 and 8 are compared in the
records of runs 5 and 6, and those between runs 8 and 9 in records 8
to 10; they are not in this table.

Runs 11 to 13 are ECO layouts of release 1.1 on run 10's layout (level
``palmas_rtr_eco1``). Run 11's figures come from sign-off's frozen,
routing and slack checks; its electrical check failed on three inputs
read without their buffer. Run 12 is the fixed ECO with the whole
sign-off run, and run 13 its release run. The ECO's incremental global
route gives no overflow figure after its reroute passes, hence the
dash.

Runs 14 to 18 are the two-VC derivative of release 1.2 (level
``palmas_rtr_vc2``). Run 17 is the recorded sign-off run of run 16's
layout with the derivative's final bench, which ended ``SIGNOFF PASS``,
and run 18 the same layout rebuilt from a clean clone, which ended
``SIGNOFF PASS`` with its record check passing.
Run 15's figures are the flow's after its repair at
global routing, and its overflow is the router's at the end of its
iterations. The trials with wider macro gaps between runs 15 and 16 are
compared in record 17 and are not in this table.
Runs 19 to 21 are one clean ``make signoff`` of all three levels, with
the seven-layer extraction rules at every level. Runs 19 and 20 are the
released layouts of 1.0 and 1.1, rebuilt to the byte and signed off
again with the corrected rules, and run 21 the derivative's frozen
layout. Run 22 is the release run of 1.2 on the same build.
Runs 23 and 24 are the release runs of 1.0 and 1.1 with the
seven-layer rules, in the working build folder, whose final DEFs equal
the released ones.
Run 25 is the recorded whole sign-off run of release 1.3's ECO on
1.1's layout (level ``palmas_rtr_eco2``), the sixth round of record 24,
in the working build folder, and run 26 its release run in the same
folder, which is not the clean build that the release needs. The
rounds before them were judged by
sign-off's slack check alone and are compared in record 24, not in this
table. ``eco2_final.png`` is the picture that ``make eco2-picture``
writes to ``build/eco2/reports/eco2_final.png``.
Runs 27 and 28 are the first layouts of revision 2, the repaired route
compute, at three VCs (``palmas_rtr_eco3``) and two
(``palmas_rtr_vc2_eco1``), judged by sign-off's slack check alone in
the working build folder (record 26). Run 27's overflow is that of the
global router's final congestion report, which detailed routing
cleared.
Runs 29 and 30 are the recorded whole sign-off runs of run 27's layout
and of run 28's with one SRAM pin routed again, which each failed only
the die area goal (record 26).
Runs 31 and 32 are both levels of revision 2 laid out again on the
frozen outlines of release 1.0 and release 1.2, signed off by one clean
``make signoff SIGNOFF_ARGS=--record`` (record 27). ``eco3_layout.png``
and ``vc2_eco1_layout.png`` are the pictures that ``make eco3-picture``
and ``make vc2-eco1-picture`` write to
``build/eco3/flow/reports/eco3_layout.png`` and
``build/vc2_eco1/flow/reports/vc2_eco1_layout.png``; both are generated.

Record 19 draws the first global route of run 16's layout and of the
two macro-gap trials as congestion maps. ``vc2_congestion.png`` is the
picture that ``make vc2-congestion-compared`` writes to
``build/vc2/flow/reports/congestion_compared.png``, and
``vc2_layout.png`` the one that ``make vc2-picture`` writes to
``build/vc2/flow/reports/vc2_layout.png``; both are generated.

A CI rehearsal (``.ci/run`` in a clean checkout of b7e838a, with an
empty ``HOME``), which adds the ECO level's synthesis, layout,
equivalence, early, layout and function checks, passed in 58 minutes
while a whole sign-off run shared the machine (record 14).
A rehearsal in a clean checkout of 55f0e11 with ``HOME`` unset, which
runs the derivative's chain as well, passed in 56 minutes beside the
1.0 release run (record 23). The latest, in a clean checkout of
02b2839 with release 1.3's chain added, passed in 68 minutes beside
the level's release run (record 24). The rehearsal in a clean
checkout of 5bf6f93, with revision 2's chains, passed in 97 minutes
beside the clean call of record 27.

Records:

1. Run 1: first placement, VCS 4
2. Runs 2 to 4: choice of VCS
3. Runs 5 and 6: placement at VCS 3
4. Sign-off checks before routing
5. Hold at the SRAM read ports
6. Static drop and power grid
7. Whole sign-off run
8. SRAM clock paths and hold at FF
9. SRAM power and bump alignment
10. Global route overflow
11. Closing sign-off run
12. Release 1.0 run
13. Release 1.1 layout ECO
14. Release 1.1 sign-off run
15. Extraction rules of the stack
16. Register port mutant
17. Two-VC derivative, first full pass
18. Register port at the pins
19. Congestion map of the derivative
20. Releases 1.0 and 1.1 with the seven-layer rules
21. Three levels in one make signoff
22. Release 1.2 run
23. Release runs of 1.0 and 1.1 with the seven-layer rules
24. Release 1.3 ECO rounds
25. Four levels in one make signoff
26. Repaired route compute layouts
27. Repaired route compute on the frozen outlines
