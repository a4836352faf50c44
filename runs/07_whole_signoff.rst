..
   ------------------------------------------------------------------
   07_whole_signoff.rst
   Whole sign-off run on the routed layout
   ------------------------------------------------------------------

=========================
Whole sign-off run
=========================

``make signoff`` was started in a clean checkout of commit 1971377 with
the build folder empty. It took the flow from synthesis to the GDS at
eight threads and was then stopped. It was started again under make's
dry-run flag by mistake, which runs only recipe lines that call make,
so the sign-off command ran for real, whole, in ``func`` and ``shift``
at SS, TT and FF, while the drop at the specification's SRAM powers and
the project's own checks only printed their commands. Those were run
afterwards, as described below. No ``--record`` was given, so the record
check had no row to compare with.

Result
======

The run's report reads as follows, shortened to the checks that did not
simply pass and the main figures.

::

    PASS  coverage     3 of 3 items passed, 155 s
    PASS  mutants      2 of 2 items passed, 214 s
    PASS  gatesim      22 of 22 items passed, 658 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  crossings    7 of 7 items passed, 186 s
    PASS  routing      6 of 6 items passed, 758 s
    OPEN  ir           0 of 2 items passed, 848 s
        fail drop/VDD: 3.3437 % (at most 3), 23.4 mV at u_port1.u_switch.xb_data[211]$_DFF_P_ (61.209, 52.65)
        fail drop/VSS: 3.068 % (at most 3), 21.5 mV at u_port6.u_buffer.u_slice0.u_macro (201.308, 36.816)
    PASS  drc          3 of 3 items passed, 763 s
    PASS  lvs          7 of 7 items passed, 379 s
    OPEN  slack        34 of 36 items passed, 299 s
        fail hold/func/FF: -0.014001 ns (at least 0), sa7_gnt_vc[0] to u_port7.u_buffer.u_slice2.u_macro/raddr_in[3]; 48 of 40540 endpoints miss, by 0.1783 ns in all
        fail hold/shift/FF: -0.014001 ns (at least 0), sa7_gnt_vc[0] to u_port7.u_buffer.u_slice2.u_macro/raddr_in[3]; 48 of 40540 endpoints miss, by 0.1783 ns in all
    PASS  clocks       16 of 16 items passed, 4381 s
    PASS  electrical   13 of 13 items passed, 292 s
    PASS  exceptions   3 of 3 items passed, 4381 s
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for palmas_rtr: run once with --record, and commit it
    figures: synth_cells=66585 placed_cells=89952 cell_area_um2=12955.7 utilisation_pct=70.29
      wire_length_um=758902.9 router_violations=0 power_mw=424.62 ir_drop_pct=3.34
      setup_slack_ns=0.006184 hold_slack_ns=-0.014001 clock_latency_ns=0.2712
      clock_skew_ns=0.0377 port_skew_ns=0.0205 timed_endpoints=85808 exceptions=18

The other checks (lock, design, bench, size, equiv, rtl, placement,
macros, grid, power, corners, parasitics, sdc, constrained, goals)
passed, and frozen, antenna, rebuilt, levels and faults had nothing to
judge. The worst setup path at SS is a grant path into an SRAM read
address at +6.2 ps, and hold is met at SS (+25.3 ps) and TT (+6.5 ps).

The drop at the specification's SRAM powers and the project's own
checks were run after it on the same layout, rebuilt by a rehearsal of
the CI run in a second clean checkout of the same commit, whose DEF
was identical to the byte. ``runs/signoff.csv`` was written by
``signoff run --only lock,design,bench,coverage,mutants,size,placement,
macros,grid,routing,power,slack,goals --record`` on that layout.

At the specification's SRAM powers the drop was 1.98% on VDD and 1.65%
on VSS (134 mW). Only the pending row for ``ir`` failed that run, as a
row with nothing under it, so ``make ir-spec-power`` reads the drop
items alone.

Project checks
==============

The project's own checks ran on the same layout in the CI rehearsal,
and each bad case failed, as it must. The first rehearsal failed the
scan shift and reset simulations before they started: the make
variable that names their cell models also named the protocol models'
folder, so the models were written to the wrong place. With the name
changed, both simulations and their bad cases were run again on that
layout.

===================== =============================================================
Check                 Result
===================== =============================================================
Floorplan             PASS (pins, macros, keep-outs, outline, utilization, scan plan)
Clock insertion       PASS, 331.2 ps at SS (limit 380), 257.4 at TT, 217.4 at FF
SLVT share            PASS, 11.2% of 89,952 instances (limit 28%)
Grid track share      PASS, 18.7% of M6 and 23.1% of M7 (limit 30%)
Scan chains           PASS, 32 chains, 18,654 scan flops, none ends on a first stage
Scan shift            PASS, 32 chains of 71 to 600 flops, 664 pattern bits each
Reset, four-state     PASS, no control output unknown over 2,702 clk cycles
Feed points           PASS, the committed list matches the layout
===================== =============================================================

The SDC sets no slew limit on clock paths, so no clock slew check is
made beyond sign-off's electrical check.

A first whole run, on the layout of commit e33d760, had failed
``structure`` (the port buffers had taken the ports' net names, so the
netlist drove 164 ports from two sides, and 22 inputs that no logic
reads were not listed), ``crossings`` (scan chain 31, on ``reg_clk``,
was timed against ``clk`` in ``func``, and an entry for the reset pins
in ``shift`` matched nothing), ``drc`` (58 markers of V1.S.3 beside the
stacked supply vias), ``slack`` (hold) and ``ir``. The first three are
closed by the commits since, as the table shows.

Layout
======

The figures in the following table come from this run's layout unless
the source says otherwise.

====================================== ============================== ======================================
Figure                                 Value                          Source
====================================== ============================== ======================================
Die, core                              269.24 x 150.66 um, 267.08 x   floorplan, 62% starting utilization
                                       148.50 um
Cells after the tree and repair        84,291                         flow, macros, taps, fill, decap aside
Instances after routing                89,952                         SLVT check, of which 11.2% SLVT
Hold cells of the route ECO            1,883 (49 SRAM inputs left)    route ECO stage
Global route overflow                  1 gcell edge, 1 track          adjusted capacity, free tracks left
Detailed route                         0 violations                   router
Insertion delay SS, TT, FF             331.2, 257.4, 217.4 ps         clock check on sign-off's extraction
                                                                      (see the note below)
Skew over flops and SRAM clock pins    139.4 ps at SS                 clock check
Grid share of M6 and M7 tracks         18.7% and 23.1%                track report
Equivalence of the routed netlist      EQUIVALENT, exit 0             equivalence job
====================================== ============================== ======================================

The insertion figures were first read by hand from a timing session
that is not recorded. They were read again later by the project's clock
insertion check, as rewritten in the next round, on this layout and
sign-off's extraction (``make clock-check CHECK_SPEF_DIR=build/signoff/palmas_rtr/parasitics``),
which gave the same three figures and the skew below.

The skew is that of the SRAM clock pins, which then took the nearest tree
nets (earliest 191.9 ps at an SRAM write clock, latest 331.2 ps at an
SRAM read clock). The registers alone spread less; sign-off's clock
check judges the port registers against their mean.

Picture
=======

The layout picture is ``runs/final.png`` (cells grey, macros green).
