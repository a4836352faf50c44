..
   ------------------------------------------------------------------
   26_repaired_layouts.rst
   First layouts of the repaired route compute
   ------------------------------------------------------------------

===============================
Repaired route compute layouts
===============================

The repair of route compute (specification, section 14) was laid out
at both sizes with the unchanged flows of release 1.0 and of the
derivative, as ``make eco3-flow-final`` and ``make vc2-eco1-flow-final``
in the working build folder at eight threads, with the RTL patches of
commit d550d12. Each layout was judged by
``signoff run CONFIG --only slack`` on its routed result. No whole
sign-off run of either level has been made yet.

1 Results
=========

The following table gives each layout beside the release it repairs.
Slack is the worst over both modes, setup at SS and hold at FF, in ps.
Cells exclude macros, taps and fill. The figures of 1.0 and 1.2 are
those of the clean build of commit 423f5cf; release 1.1 and 1.3 are
ECOs on 1.0's layout and have other counts.

======================= ======= ======= ======== ========= ======== =========
Level                   Setup   Hold    Cells    Cell um2  Flops    Route ECO
                                                                    cells
======================= ======= ======= ======== ========= ======== =========
``palmas_rtr`` (1.0)    +6.7    +3.4    88,602   12,885.8  18,654   \-
``palmas_rtr_eco3``     +1.4    +3.7    90,520   13,092.9  18,761   1,283
``palmas_rtr_vc2``      +13.6   +5.2    78,762   11,242.4  16,320   \-
``palmas_rtr_vc2_eco1`` +9.0    +4.1    79,040   11,294.1  16,385   791
======================= ======= ======= ======== ========= ======== =========

Both levels meet setup and hold in both modes at every corner. The
worst paths are those of the released layouts, grant inputs into the
buffer SRAMs' read ports: ``sa3_gnt_vc[0]`` to
``u_port3.u_buffer.u_slice0.u_macro/raddr_in[6]`` for setup and
``sa0_gnt_vc[1]`` to ``u_port0.u_buffer.u_slice3.u_macro/ren_in`` for
hold at three VCs. No path through the new copies or their selection
is near the worst.

Global routing of the three-VC layout ended with 5 gcell edges over
capacity (4 on M2 and 1 on M3, the tightest area at 17.1 to 19.4 um by
47.9 to 50.2 um, beside the port 0 SRAM column), where release 1.0 and
the two-VC repair end with none. Detailed routing cleared them and
ended with no violation.

The flop counts are 65 above releases 1.1 and 1.2, the 42 copy flops
and 23 held configuration flops of the coordinate engine. A trial
layout at three VCs before ``ID[7:4]`` was set to 2 read +6.0 ps of
setup and +4.6 ps of hold. The constant alone moved synthesis, the
outline (714 feed points a rail against 680) and the grant paths by
some ps, which is the spread to expect from any netlist change on
these paths.

2 Router violations at two SRAM pins
====================================

The first two-VC layout stopped in the route ECO hook, whose extraction
refused two shorts::

    [WARNING RCX-0572] Net net8959 touches metal of another net.
    [WARNING RCX-0572] Net net18589 touches metal of another net.
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

Detailed routing had ended with six violations instead of none: an
end-of-line spacing, a metal spacing and a short to ``VSS`` or ``VDD``
on M4 at each of ``u_port0.u_buffer.u_slice3.u_macro/waddr_in[2]`` and
``u_port4.u_buffer.u_slice2.u_macro/wdata_in[27]``, beside the macros'
supply shapes. In a scratch session on the hook's saved database, the
wires of the two nets were taken up and routed again with every other
wire in place, and the report came back empty after 83 s.

The hook now does the same (commit 682466b): the signal nets that the
router's report names are routed again alone before extraction, and a
second report with any violation stops the flow. The two-VC layout then
routed with the two nets again and no violation left. The reports of
1.0, 1.2 and the three-VC repair are empty, so their layouts are
unchanged; the three-VC final DEF came out the same with the changed
hook (MD5 f31cd398).

That layout then failed sign-off's routing check in the CI rehearsal
at 771ac13, on one SRAM pin::

    fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: inst:u_port4.u_buffer.u_slice3.u_macro and net25563 at 153.812 67.932 um
    fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: VSS and net25563 at 153.786 67.956 um, ...

The hook's own detailed route, after its hold buffers, had left these
three violations in its report, and nothing read that report. The
hook now routes the nets of that report again in the same way and
stops on any violation left. The route ECO reports of 1.0, 1.2 and the
three-VC repair are empty, so only the two-VC layout changes.

3 Hand-off
==========

``make eco3-handoff`` and ``make vc2-eco1-handoff`` built the views of
both levels, with timing models of ``func`` and ``shift``. Every
hand-off check passed at three VCs: top layer in the database, DEF and
GDS, abstract, both SDCs, netlists, technology, pin order and its
fault, grid track share (M6 18.6%, M7 23.3%), and timing models in both
modes (4,555 pins, 9,106 arcs a corner), and every check passed at two
VCs too (4,499 pins, 8,994 arcs a corner; M6 18.4%, M7 23.2%). The
views are committed in ``views/eco3/`` and ``views/vc2_eco1/``.

``make eco3-picture`` and ``make vc2-eco1-picture`` drew both layouts
(cells grey, SRAMs green) into ``runs/eco3_layout.png`` and
``runs/vc2_eco1_layout.png`` at 8519a2a; the files in ``runs/`` now
show the layouts of record 27. Both floorplans come from the scripts of the
released layouts at the same size, on outlines sized from the new
netlists.

4 Whole sign-off runs
=====================

``signoff run signoff/palmas_rtr_eco3.toml --record`` ran on the
three-VC layout in the working build folder at commit 8519a2a (the
layout is that of d550d12 and 682466b, unchanged since) and took 105
minutes. Every check but one passed::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 40865 (at most 40600)
    SIGNOFF FAIL palmas_rtr_eco3 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

The specification's outline limit was set from release 1.0's frozen RTL
at 62% starting utilization. The flow sizes the outline from the
synthesized netlist, and the repaired netlist has 68,278 cells against
release 1.0's 66,585, so the die came out at 268.11 x 149.04 um of core
(40,865 um2 with its margin) against release 1.0's 267.08 x 148.50 um
(40,564 um2). The next layout must keep release 1.0's outline, at a
starting utilization of about 63%; ``signoff/pending`` lists the miss
until then. The two-VC level's die (38,523 um2 against 38,450) has the
same cause.

``signoff run signoff/palmas_rtr_vc2_eco1.toml --record`` followed on
the two-VC layout with its SRAM write pin routed again, at the same
commit, in 78 minutes. It ended the same way::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 38523 (at most 38450)
    SIGNOFF FAIL palmas_rtr_vc2_eco1 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

Setup is +9.0 ps and hold +4.1 ps at FF, power 122.57 mW at TT, the
worst drop 1.69%, coverage 100% of lines and branches, mutants 100%
and 95% of control, and the ports carry 345.6 Gb/s (339.6 under
pressure) with a route latency of 4 cycles. The pending rows of both
die areas were written after the runs had read the list, so both
verdicts are FAIL rather than OPEN.

The three-VC run's other figures, with release 1.0's from run record
25 for comparison, are given in the following table.

========================= ================= =================
Figure                    ``palmas_rtr``    ``palmas_rtr_eco3``
========================= ================= =================
Setup, hold (ps)          +6.7, +3.4        +1.4, +3.7
Power at TT (mW)          128.43            128.98
Worst drop                2.19%             1.92%
Coverage, lines, branches 100%, 100%        100%, 100%
Mutants, all, control     100%, 95%         100%, 95%
Port throughput (Gb/s)    345.6             345.6 (343.8 under pressure)
Route latency (cycles)    4                 4
Router violations         0                 0
========================= ================= =================

The timing models of both modes at three VCs are within 1.37 ps of
flat timing at every corner, and the comparison fails on its laid-in
fault. At two VCs the shift model at SS has three grant setup arcs up
to 2.51 ps optimistic (``sa3_gnt`` falling), over the 2.0 ps bound;
its functional models and the other corners are within 1.13 ps.
``signoff/pending`` lists it.

5 CI rehearsal
==============

``.ci/run`` in a clean clone of ff93d55 with ``HOME`` unset, which
runs the chains of both repaired levels, passed in 99 minutes beside
the two whole sign-off runs and filled 13 GB of the build folder. Both
levels rebuilt to the final DEFs of the working build (three VCs
f31cd398 and two VCs a3c3b777, the latter with the SRAM write pin
routed again). Their function checks (bench, coverage, mutants), early
and layout groups passed, and so did every project check of both
levels with its laid-in fault, as well as ``repatch_bad`` and
``store_index_bad``. The rehearsal before it, at 771ac13, failed the
two-VC layout's routing check (section 2).

6 Not run
=========

No release run of either level was made, and no clean ``make signoff``
of both.
