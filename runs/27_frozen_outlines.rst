..
   ------------------------------------------------------------------
   27_frozen_outlines.rst
   Repaired route compute on the frozen outlines
   ------------------------------------------------------------------

=============================================
Repaired route compute on the frozen outlines
=============================================

The first layouts of revision 2 (run record "Repaired route compute
layouts") sized their outlines from the repaired netlists and exceeded
the specification's die limits. The layouts of this record keep the
outline of each base instead (specification, section 14.4): release
1.0's core for ``palmas_rtr_eco3`` and release 1.2's for
``palmas_rtr_vc2_eco1``. RTL, bench and constraints are those of the
first layouts.

1 Changes
=========

* Each level's flow settings (``eco3/config.mk`` and
  ``eco3/vc2_config.mk``) name the frozen core, which the outline
  script then takes in place of sizing one. Without the setting the
  script sizes the core as before, so the released levels do not
  change. The floorplan check fails a layout whose core differs from
  the named one, and its fault case names a core one site wider and
  one row taller than the layout's, which the check fails.
* The route ECO hook routes again the nets that detailed routing
  leaves in violation (run record "Repaired route compute layouts",
  section 2). On the three-VC layout this was not enough: the net
  ``_021292_`` at ``u_port1.u_buffer.u_slice3.u_macro/rdata_out[42]``
  reached its pin by M5 at x = 63.024 um, over the SRAM's edge, and
  left an M4 patch 24 nm from the macro's VSS bar, with one end-of-line
  and two spacing violations on M4. Routed again alone it took the same
  path. Its neighbours ``_021290_`` and ``_021293_`` held the M5 track
  just outside the macro. The hook now routes such a net again with
  every signal net that has a wire within 1 um of its violations (32
  nets here), and the route then ended with no violation. The two-VC
  layout's violations cleared at the first step, so its layout did not
  change (DEF 448c3b38 with and without the new step).
* Both levels' feed points follow the new outlines; those of
  ``palmas_rtr_eco3`` equal release 1.0's.

The pin sections of both LEF abstracts equal those of their bases
(release 1.0 and release 1.2), power pins included, by a comparison of
every ``PIN`` block; the die sizes are 269.244 x 150.66 um and
262.062 x 146.61 um.

2 Results
=========

Before: the recorded whole runs at 8519a2a in the working build (run
record "Repaired route compute layouts"). After: the recorded whole
runs of one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
5bf6f93 with an empty build folder. Slack is the worst over both modes,
setup at SS and hold at FF, in ps. Cells are all instances but macros,
taps, fill and decap.

======================= ====== ======== ======= ======= ======== ========= ======== ========
Level                   Run    Die um2  Setup   Hold    Cells    Cell um2  Power mW Drop %
======================= ====== ======== ======= ======= ======== ========= ======== ========
``palmas_rtr_eco3``     before 40,865   +1.4    +3.7    90,520   13,092.9  128.98   1.92
``palmas_rtr_eco3``     after  40,564   +6.2    +0.6    91,493   13,185.3  128.13   1.85
``palmas_rtr_vc2_eco1`` before 38,523   +9.0    +4.1    79,040   11,294.2  122.57   1.69
``palmas_rtr_vc2_eco1`` after  38,421   +2.8    +4.2    78,740   11,251.6  122.88   1.87
======================= ====== ======== ======= ======= ======== ========= ======== ========

Global routing of the three-VC layout ended with 8 gcell edges over
capacity (5 on M2, 3 on M4; the tightest area at 248.5 to 250.8 um by
59.3 to 61.6 um), and the two-VC layout's with none. Detailed routing
cleared them. The route ECO added 1,823 cells at three VCs and 948 at
two.

The worst hold path of the three-VC level is a grant input into a
buffer SRAM's read address, as in every release. Sign-off's report at
FF, ``func``, in ns::

    Startpoint: sa5_gnt_vc[0] (input port clocked by clk)
    Endpoint: u_port5.u_buffer.u_slice1.u_macro
      0.1752 v sa5_gnt_vc[0] (in)
      0.1848 v input4314/Y (BUFx6f_ASAP7_75t_SL)
      0.2022 v _091674_/Y (OR2x2_ASAP7_75t_SL)
      0.2268 ^ _091677_/Y (INVx4_ASAP7_75t_SL)
      0.2612 ^ _098158_/Y (AO222x2_ASAP7_75t_SL)
      0.2676 ^ u_port5.u_buffer.u_slice1.u_macro/raddr_in[4] (fakeregfile_128x64)
      0.2040 ^ u_port5.u_buffer.u_slice1.u_macro/rclk
      0.0080   clock uncertainty
      0.0550   library hold time
      0.0006   slack (MET)

The route ECO named this input among the six SRAM inputs that keep a
hold miss on its extracted wires because no pin on the shortest path
has the setup slack for a delay cell (two at two VCs). Sign-off reads
them all as met; the worst is this one.

3 The clean call
================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of 5bf6f93
placed beside the lock folder, with ``build`` linked to an empty cache
folder, at eight threads a level. Both levels were built side by side
to GDS with their hand-off views, the project checks ran beside the
first sign-off run, and the two sign-off runs followed one another.

* Both final DEFs rebuilt to the byte of the working build: eco3
  ee035e08, vc2_eco1 448c3b38.
* ``palmas_rtr_eco3``: ``SIGNOFF PASS``, 29 checks passed (not
  applicable: frozen, antenna, levels, faults, record), in 6,394 s.
  ``lock`` and ``rebuilt`` passed.
* ``palmas_rtr_vc2_eco1``: ``SIGNOFF PASS``, 29 checks passed (not
  applicable: frozen, antenna, levels, faults, record), in 4,031 s.
  ``lock`` and ``rebuilt`` passed.
* The project checks of both levels passed, each with its laid-in
  faults, and so did the timing model comparisons of both modes at
  every corner: most optimistic 1.18 ps at three VCs and 1.74 ps at
  two (shift at SS), against the bound of 2.0 ps, and the comparison
  failed on its laid-in optimistic model.

Excerpt of the three-VC run::

    PASS  slack        36 of 36 items passed, 590 s
    PASS  routing      6 of 6 items passed, 1705 s
    PASS  drc          3 of 3 items passed, 2013 s
    PASS  ir           2 of 2 items passed, 2440 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_port_gbps=345.6 bench_route_latency_cycles=4 synth_cells=68527
      die_area_um2=40564 power_mw=128.13 setup_slack_ns=0.006214 hold_slack_ns=0.000594
    SIGNOFF PASS palmas_rtr_eco3: 29 passed; not applicable: frozen, antenna, levels, faults, record

Excerpt of the two-VC run::

    PASS  slack        36 of 36 items passed, 321 s
    PASS  routing      6 of 6 items passed, 1278 s
    PASS  drc          3 of 3 items passed, 1349 s
    PASS  ir           2 of 2 items passed, 1894 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_port_gbps=345.6 bench_route_latency_cycles=4 synth_cells=59308
      die_area_um2=38421 power_mw=122.88 setup_slack_ns=0.002819 hold_slack_ns=0.004161
    SIGNOFF PASS palmas_rtr_vc2_eco1: 29 passed; not applicable: frozen, antenna, levels, faults, record

4 CI rehearsal
==============

``.ci/run`` ran in another clean clone of 5bf6f93 with ``HOME`` unset,
beside the clean call. It passed in 5,793 s (97 minutes).

5 Open
======

* Hold at FF is met by 0.6 ps at three VCs and 4.2 ps at two. The
  sign-off command's closing notes give 4 to 6 ps by which flat timing
  inside a top read another ASAP7 block's hold worse than the block
  alone; these margins are smaller, and neither level was timed inside
  a top (review finding C9).
* Releases 1.0 and 1.2 share the outline script and the route ECO
  hook with revision 2. The outline script changes only a level that
  names a frozen core, and the hook's steps of routing again run only
  where detailed routing ends with a violation. In the clean call at
  423f5cf the first detailed route of 1.0 and of 1.2, and the hook's own
  route of each, ended with no violation. Releases 1.1 and 1.3 start
  from 1.0's routed database, and their ECO scripts use neither file.
  No released level was rebuilt at 5bf6f93, so that they are unchanged
  rests on this reading, not on a run.
