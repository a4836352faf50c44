..
   ------------------------------------------------------------------
   11_closing_signoff.rst
   Whole sign-off run after the closure round
   ------------------------------------------------------------------

=========================
Closing sign-off run
=========================

``make signoff SIGNOFF_ARGS=--record`` was started in a clean checkout
of commit c38caa0 with an empty build folder. The first start used
``make -j4``, whose job slots reached the flow's own make and ran the
detailed route and fill steps side by side, so the route stage failed.
It was started again without ``-j`` in the same folder, and the
content stamps rebuilt only the route stage and what follows. The
final DEF is identical to the byte to the one built at fb5ea2b in
another clean checkout, from which the committed hand-off views and
the offsets of the run record "SRAM clock paths and hold at FF" come.

Result
======

The sign-off command gave ``SIGNOFF PASS`` with nothing pending. The
report reads as follows, shortened.

::

    PASS  rebuilt      4 of 4 items passed, 33 s
    PASS  bench        15 of 15 items passed, 103 s
    PASS  mutants      2 of 2 items passed, 233 s
    PASS  slack        36 of 36 items passed, 286 s
    PASS  lvs          7 of 7 items passed, 374 s
    PASS  routing      6 of 6 items passed, 617 s
    PASS  gatesim      22 of 22 items passed, 661 s
    PASS  drc          3 of 3 items passed, 710 s
    PASS  ir           2 of 2 items passed, 858 s
    PASS  clocks       16 of 16 items passed, 4452 s
    PASS  sdc          23 of 23 items passed, 4456 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS palmas_rtr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The slack items that bind are the following.

::

    setup/func/SS  +7.938 ps  sa0_gnt_vc[0] to u_port0.u_buffer.u_slice2.u_macro/ren_in
    hold/func/FF   +2.969 ps  sa4_gnt_vc[0] to u_port4.u_buffer.u_slice1.u_macro/ren_in
    hold/func/SS   +26.2 ps   hold/func/TT  +16.3 ps
    drop/VDD       2.1833 %   15.3 mV at sram_clock_7_c (52.326, 52.11)
    drop/VSS       1.6369 %   11.5 mV at clkbuf_2_0__f_clk (52.758, 58.86)
    port_skew/func/FF/clk  16.956 ps (at most 37.035)

Figures
=======

The main figures of the run are given in the following table, with
those of the run at 1971377.

===================================== ================ ================
Figure                                1971377          c38caa0
===================================== ================ ================
Verdict                               FAIL             PASS
Setup, worst, SS                      +6.2 ps          +7.9 ps
Hold, worst, FF                       -14.0 ps         +3.0 ps
Static drop VDD, VSS                  3.34%, 3.07%     2.18%, 1.64%
Power, TT workload                    424.6 mW         128.0 mW
SRAM power of that                    372 mW           73.6 mW specified,
                                                       1.1 mW on their nets
Instances after routing               89,952           88,602
Cell area                             12,955.7 um2     12,885.8 um2
Clock latency (port register mean)    271.2 ps         276.4 ps
Clock skew, port skew                 37.7, 20.5 ps    29.4, 17.0 ps
Insertion at SS (clock check)         331.2 ps         304.7 ps
SLVT share (SLVT check)               11.2%            17.7%
===================================== ================ ================

The drop rests on the specification's SRAM estimates. Its worst VDD
cell is the last buffer of an SRAM clock path in the channel beside a
column, as on the trial layouts.

The project's own checks ran after the sign-off command in the same
call, and the call exited 0. Every check passed and every laid-in
fault failed its check.

::

    PASS     floorplan          PASS     floorplan_bad
    PASS     clock_insertion    PASS     layout_checks_bad
    PASS     slvt_share         PASS     grid_track
    PASS     scan_chain         PASS     scan_chain_bad
    PASS     scan_shift         PASS     scan_shift_bad
    PASS     reset_unknown      PASS     reset_unknown_bad
    PASS     feed_points        PASS     feed_points_bad
    PASS     sram_views_bad

The hand-off views were built in the same call, and their twelve checks
passed. The equivalence job (``make equivalence``) ran on the
identical layout in the other checkout and gave EQUIVALENT, exit 0.

After the run
=============

The testbench gained the run ``reset_limits`` after this commit. On the
same layout, ``signoff run --only bench,coverage,gatesim,goals`` with
the new bench passed bench (16 of 16 items), coverage (100% of lines
and branches) and gatesim (24 of 24 items). Its goals check had no die
figure in that partial run and is not counted. The mutant check with
the new bench passed with the same single control survivor.

Continuous integration
======================

A rehearsal of the CI run (``.ci/run`` in a clean checkout of commit
f53fb17, with an empty ``HOME``) passed in about 40 minutes. Its flow
rebuilt the final DEF identical to the byte, and its early and layout
sign-off runs, equivalence job and project checks passed. The first
rehearsal, at 5f88050, failed its early sign-off run, because the
Makefile named the derived SRAM views in the sign-off rules before it
defined them; commit f53fb17 moved those rules ahead.
