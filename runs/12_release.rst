..
   ------------------------------------------------------------------
   12_release.rst
   Whole sign-off run under the release bars
   ------------------------------------------------------------------

=====================
Release 1.0 run
=====================

Commit c4c5012 was checked out anew, with ``build/`` a link to an
empty cache folder. The first call, ``make signoff SIGNOFF_ARGS="--release
--record"``, ran the flow to the final layout and built the hand-off
views, whose twelve checks passed. The sign-off command then refused
the pair of options with ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``, and the call
was stopped during the project's checks. The second call, ``make
signoff SIGNOFF_ARGS=--release`` in the same checkout, found every
flow stage and view up to date by its content stamps, ran the sign-off
command with the release bars and then the project's own checks, and
exited 0 after 89 minutes.

The flow rebuilt the final DEF of the closing sign-off run at c38caa0
identical to the byte (MD5 f3ada7c53e0a732dec975cd46f1cd742). The
commit adds to c38caa0 only the testbench run ``reset_limits``, a
Makefile ordering fix, documents and run records.

Result
======

The sign-off command gave ``SIGNOFF PASS`` with the release bars and
nothing pending. The report reads as follows, shortened.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 21 s
    PASS  bench        16 of 16 items passed, 222 s
    PASS  slack        36 of 36 items passed, 255 s
    PASS  lvs          7 of 7 items passed, 326 s
    PASS  routing      6 of 6 items passed, 572 s
    PASS  mutants      2 of 2 items passed, 699 s
    PASS  drc          3 of 3 items passed, 712 s
    PASS  gatesim      24 of 24 items passed, 714 s
    PASS  ir           2 of 2 items passed, 874 s
    PASS  clocks       16 of 16 items passed, 4411 s
    PASS  sdc          23 of 23 items passed, 4415 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS palmas_rtr: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared 18 figures with ``runs/signoff.csv``, which
the closing sign-off run wrote, and each was equal. The binding items
are the following.

::

    setup/func/SS  +7.938 ps  sa0_gnt_vc[0] to u_port0.u_buffer.u_slice2.u_macro/ren_in
    hold/func/FF   +2.969 ps  sa4_gnt_vc[0] to u_port4.u_buffer.u_slice1.u_macro/ren_in
    hold/func/TT   +16.3 ps   hold/func/SS  +26.2 ps
    setup/shift/SS +528.5 ps
    drop/VDD       2.1833 %   15.3 mV at sram_clock_7_c (52.326, 52.11)
    drop/VSS       1.6369 %   11.5 mV at clkbuf_2_0__f_clk (52.758, 58.86)
    port_skew/func/FF/clk  16.956 ps (at most 37.035)
    slew/func/TT   35.138 ps (at most 60)

Figures
=======

===================================== ==========================================
Figure                                c4c5012 (release)
===================================== ==========================================
Bench                                 345.6 Gb/s, 343.8 under pressure, route
                                      latency 4 cycles
Coverage, mutants                     100%, 100%; 100%, 95%
Synthesized cells                     66,585 (66,406 buffers and ties aside)
Instances after routing               88,602
Cell area                             12,885.8 um2
Die, utilization                      40,564 um2, 70.1%
Wire length                           756,778 um
Power, TT workload                    128.0 mW (74.7 mW in the macros: 73.6
                                      specified and their read-data nets)
Setup, hold                           +7.9 ps (SS); +3.0 ps (FF)
Static drop VDD, VSS                  2.18%, 1.64% (estimates)
===================================== ==========================================

The project's own checks ran after the sign-off command in the same
call. Each passed, and each laid-in fault failed its check.

::

    PASS clock insertion SS: insertion 304.7 ps (limit 380 at SS), skew 35.8 ps
    PASS clock insertion TT: insertion 233.9 ps, FF: insertion 197.3 ps
    PASS SLVT share: 17.7% of 88602 instances (limit 28%)
    PASS grid track share: M6 18.7%, M7 23.1% of tracks (limit 30%)
    PASS scan shift: 32 chains, 71 to 600 flops, 664 pattern bits each
    PASS reset: no control output unknown over 2702 clk and 400 reg_clk cycles
    PASS floorplan, floorplan_bad, clock_insertion, slvt_share, grid_track,
         layout_checks_bad, scan_chain, scan_chain_bad, scan_shift,
         scan_shift_bad, reset_unknown, reset_unknown_bad, feed_points,
         feed_points_bad, sram_views_bad

The equivalence job (``make equivalence``) ran on the release layout in
the same checkout and gave EQUIVALENT, exit 0. The layout picture is
``runs/final.png``, drawn from the same DEF at c38caa0.

Open after the run
==================

Nothing that the sign-off command judges is open. The limits of the
release note stand: the drop figures are estimates on the
specification's SRAM powers; hold at FF is met by 3.0 ps and the block
was not timed flat inside a top; global routing's iterations pass one
to four gcell edges at two SRAM column corners before they end with no
overflow; the timing models carry no derate and no exception between
the clocks.

Continuous integration
======================

A rehearsal of the CI run (``.ci/run`` in a clean checkout of commit
6d0b0f3, which adds only documents and this record to c4c5012, with an
empty ``HOME``) passed in 39 minutes, with its flow, early and layout
sign-off runs, equivalence job and project checks.
