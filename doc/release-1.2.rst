..
   ------------------------------------------------------------------
   release-1.2.rst
   Release note of Palmas-RTR 1.2
   ------------------------------------------------------------------

==========================
Palmas-RTR release 1.2
==========================

1 Contents
==========

Release 1.2 is the block at two VCs a port, the level and top module
``palmas_rtr_vc2``. It has release 1.1's function: the write-back error
counts, the pending-error interrupt (``STATUS[10]``, ``IRQ_ENABLE[2]``)
and the register port, with ``ID`` reading 0x12. Tables, coordinate
engine, drain controller, clocks, modes, pipeline and port budgets are
those of release 1.1. The interface specification's revision 1.2
section gives the narrower VC ports and the handling of a VC number of
2 or more.

Releases 1.0 and 1.1 stay as they are: their RTL, flow and ECO are
unchanged, and their final DEFs and GDS rebuild to the byte. Release
1.2 holds the following.

* The patches in ``vc2/``, applied to a copy of release 1.1's sources:
  the top at ``VCS`` = 2, the bench set-up of the level, the ID and
  link flit checks at two VCs, and the route store slot walk. They are
  frozen at commit 870ecb7 (specification, section 12.6).
* The derivative's design file, flow settings (8 um edge strips, a
  16 um south strip), feed points and sign-off configuration
  ``signoff/palmas_rtr_vc2.toml``, with the locked limits of the level
  and its frozen outline, a die of at most 38,450 um2.
* The layout from the derivative's own synthesis through floorplan,
  scan, placement, clock tree, routing, route ECO, fill and GDS, on a
  die of 262.062 x 146.610 um (run record "Two-VC derivative, first
  full pass").
* The hand-off views, with the abstract and the timing models
  committed in ``views/vc2/``.

The release also corrects the extraction of releases 1.0 and 1.1. Both
were first signed off, and their timing models written, with the
kit's ten-level extraction rules read against the seven-layer
technology. Every level now signs off, and writes its SPEF and timing
models, with the seven-layer platform's copy of the rules (specification,
section 12.5). The models in ``views/`` and ``views/eco1/`` were
written again on the released layouts, and the figures of both readings
are in section 5.

2 Views
=======

``make vc2-handoff`` builds the views of release 1.2 into
``build/vc2/handoff`` with the same files and checks as the other
revisions: the routed database, the DEF and the GDS, the abstract LEF,
the timing models of mode ``func`` at SS, TT and FF, the gate and
physical netlists, the SPEF at each corner, the stand-alone
constraints of both modes, the technology script, the pin order and
the track report. The timing models are written one corner a session.
The cell is ``palmas_rtr_vc2``, so its views can sit in one library
with those of release 1.0 or 1.1. The integration notes, section 10,
give its pins, clocks, feed points, scan chains and model accuracy.

3 Figures
=========

The figures come from one ``make signoff SIGNOFF_ARGS=--record`` in a
clean checkout of commit 4ac6f9b, whose build folder was empty before
its flow ran (run record "Three levels in one make signoff"). The
sign-off command ended ``SIGNOFF PASS`` at ``palmas_rtr_vc2`` with
29 checks passed and nothing pending, as at ``palmas_rtr`` and
``palmas_rtr_eco1``, and the project's own checks of all three levels
passed in the same call. The release run on the same build then ended
``SIGNOFF PASS`` under the release bars with the same figures (run
record "Release 1.2 run"). The derivative's final DEF equals that of its
first whole sign-off runs to the byte (MD5 21d77d5c), and so do its
figures.

================================== ====================================================
Figure                             Release 1.2 (``palmas_rtr_vc2``)
================================== ====================================================
Verdict                            ``SIGNOFF PASS``, 29 checks passed, nothing pending
Setup, worst                       +13.6 ps (``func``, SS); +0.53 ns in ``shift``
Hold, worst                        +5.2 ps (FF), +12.9 ps (TT), +23.1 ps (SS)
Port throughput                    345.6 Gb/s (339.6 under pressure)
Route latency                      4 cycles
Synthesized cells                  58,941
Instances after routing            78,762 (fill, taps and decap aside)
Cell area                          11,242.4 um2
Die                                262.06 x 146.61 um (38,421 um2, goal at most
                                   38,450), 69.7% utilization
Wire length                        687,110 um
``clk`` insertion (clock check)    314.0 ps SS, 234.3 ps TT, 191.3 ps FF
``reg_clk`` insertion, skew (SS)   86.9 ps, 1.0 ps
Static drop (estimate)             2.36% on the worst rail
Power, TT workload                 123.4 mW
SLVT share                         10.6% of instances
Grid share of M6 and M7 tracks     18.4%, 23.2%
DRC, LVS, router                   pass, pass, 0 violations
Equivalence                        sign-off ``equiv`` and ``rtl`` pass
Coverage, mutants                  100% of lines and branches; 100% and 95% of mutants
Clock-domain crossings             pass
Scan                               32 chains, 91 to 524 flops a chain, 16,320 flops,
                                   shift simulation through each
Reset                              no control output unknown after reset
Timing models                      within 1.62 ps of flat timing with the top's derate,
                                   at every corner in both modes
================================== ====================================================

4 Differences from release 1.1
==============================

The following table compares the two levels. The figures of 1.1 are
those of its re-signed run with the seven-layer rules (section 5).

================================ ================================== ==================================
Figure                           Release 1.1 (``palmas_rtr_eco1``)  Release 1.2 (``palmas_rtr_vc2``)
================================ ================================== ==================================
VCs a port                       3                                  2
Synthesized cells                66,878                             58,941
Instances after routing          90,665                             78,762
Die                              269.24 x 150.66 um (40,564 um2)    262.06 x 146.61 um (38,421 um2)
Setup, ``func`` at SS            +9.3 ps                            +13.6 ps
Hold at FF                       +3.3 ps                            +5.2 ps
Port throughput under pressure   343.8 Gb/s                         339.6 Gb/s
``clk`` insertion at SS          307.2 ps                           314.0 ps
Power, TT workload               128.5 mW                           123.4 mW
Static drop, worst rail          2.19%                              2.36%
Scan flops, longest chain        18,696, 622 flops                  16,320, 524 flops
Timing model pins                4,555                              4,499
================================ ================================== ==================================

5 Releases 1.0 and 1.1 with the seven-layer rules
=================================================

Both levels were signed off again in the same call on their released
layouts, whose final DEFs and undated GDS digests the call rebuilt to
the byte (1.0: f3ada7c5 and 6b42513a, 1.1: 0c357319 and 25308d79).
Both ended ``SIGNOFF PASS`` with nothing pending, so both stay signed
off with the corrected rules. The following table gives their main
figures with each reading (run record "Releases 1.0 and 1.1 with the
seven-layer rules").

============================== =========== =========== =========== ===========
Figure                         1.0, kit's  1.0, copy   1.1, kit's  1.1, copy
                               file        file        file
============================== =========== =========== =========== ===========
Setup, ``func`` at SS (ps)     +7.9        +6.7        +10.7       +9.3
Setup, ``shift`` at SS (ns)    +0.53       +0.53       +0.53       +0.53
Hold at FF (ps)                +3.0        +3.4        +2.5        +3.3
Hold at TT (ps)                +16.3       +16.4       +16.3       +16.4
Hold at SS (ps)                +26.2       +26.1       +26.2       +26.1
Clock slew, worst (ps)         35.1        35.8        52.1        52.9
``clk`` insertion at SS (ps)   304.7       307.2       304.7       307.2
Static drop, worst rail        2.18%       2.19%       2.18%       2.19%
Power, TT workload (mW)        128.0       128.4       128.1       128.5
Wire capacitance at SS (pF)    not kept    127.0       not kept    130.1
============================== =========== =========== =========== ===========

6 What was run and what was not
===============================

The following were run for this release.

* One ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
  commit 4ac6f9b, which rebuilt all three levels, their hand-off views
  with their checks and the comparison of the released final DEFs, and
  signed off ``palmas_rtr``, ``palmas_rtr_eco1`` and ``palmas_rtr_vc2``
  one after another, with the project's own checks and the timing model
  comparisons of every level in the same call.
* CI rehearsals, ``.ci/run`` in clean checkouts with an empty ``HOME``:
  at d8063d0 in 49 minutes and at 4ac6f9b in 45 minutes, both beside a
  ``make signoff``.
* The register port bench at the pins and its failing case (run record
  "Register port at the pins"), and the congestion maps of the
  derivative and its macro-gap trials (run record "Congestion map of
  the derivative").

* The release run, ``signoff run signoff/palmas_rtr_vc2.toml
  --release`` as a run of its own on the same build at commit 02b5ada,
  which ended ``SIGNOFF PASS`` under the release bars with 30 checks
  passed and nothing pending, its record check finding the 18 figures
  of ``runs/signoff.csv`` unchanged (run record "Release 1.2 run").

Releases 1.0 and 1.1 had no release run with the seven-layer rules
when 1.2 was released. Their release runs with the copy followed at
commit 55f0e11, on a build whose final DEFs equal the released ones,
and ended ``SIGNOFF PASS`` under the release bars (run record "Release
runs of 1.0 and 1.1 with the seven-layer rules").

The following were not run. The timing models were not compared with
flat timing inside a top, and the drop was checked with the centred
bump array only.

7 Known limits and open items
=============================

* Hold at FF is met by 5.2 ps, on an allocator grant input into the
  read enable of port 7's first buffer SRAM.
* The store index assertions cannot fail at two VCs, since every
  store then has 64 entries. The laid-in store fault is caught by the
  bench's scoreboards instead.
* The register port's mutant survivor, ``!csr_ack`` stuck at 1, is
  answered by a proof that it is never seen at the ports (run record
  "Register port mutant"). ``!acknowledge_sync`` stuck at 1 on the same
  line is caught by the register port bench at the pins with the RTL's
  assertions off (run record "Register port at the pins"); the bench
  that the sign-off command runs does not see it without assertions.
* The SRAMs are the kit's fake macros with typical timing views only,
  derated by 10% at every corner, and every drop figure rests on the
  specification's SRAM powers.
* The clock-to-output arcs of the timing models carry no on-chip
  variation derate, and their setup and hold arcs carry the block's
  own. The models cover mode ``func`` only and carry no exception
  between ``clk`` and ``reg_clk`` (integration notes, section 9).
* Sign-off's ``antenna`` check is not applicable: the kit's LEFs have
  no antenna rules, and no antenna figure is claimed (specification,
  section 10).
* The flow's make must run without ``-j``.
