..
   ------------------------------------------------------------------
   release-1.1.rst
   Release note of Palmas-RTR 1.1
   ------------------------------------------------------------------

==========================
Palmas-RTR release 1.1
==========================

1 Contents
==========

Release 1.1 is an ECO of release 1.0 that changes the register file
only. It adds an interrupt while any error count is not zero and makes
the error counts write-back: a write to ``ERRORS{p}`` subtracts each
written byte from its count, so software writes back what it read and
no error that arrives meanwhile is lost. ``STATUS[10]`` reads the
pending level, ``IRQ_ENABLE[2]`` enables it into ``csr_irq``, and
``ID[7:4]`` reads 1. Ports, clocks, memories, pipeline and budgets are
those of release 1.0. The interface specification's revision section
for 1.1 gives the registers, and the integration notes (section 1.4)
what a 1.0 driver sees.

Release 1.0 stays as it is: its RTL, testbench and flow are unchanged,
its flow rebuilds its final DEF to the byte, and ``make signoff`` signs
it off as level ``palmas_rtr``. Release 1.1 is the level
``palmas_rtr_eco1`` with its own configuration, and holds the
following.

* The patches in ``eco/``: the register file (write data held and
  captured at all 32 bits, the write-back counts, ``STATUS[10]``,
  ``IRQ_ENABLE[2]``, the revision), range assertions on the VCs' tail
  and route store reads, and the testbench's 1.1 runs.
* The synthesis of the patched copy with the frozen script, and the
  layout ECO on 1.0's routed database (run record "Release 1.1 layout
  ECO"), with the 42 new flops on the clock leaves and scan chains of
  their neighbours.
* The sign-off configuration ``signoff/palmas_rtr_eco1.toml``, with the
  locked limits of ``palmas_rtr``, the frozen layout of 1.0 with its
  generated exceptions, and the ECO's own bounds.
* The hand-off views of the ECO layout, committed in ``views/eco1/``.
* Sign-off range assertions on the VCs' tail and route store reads in
  every bench run, and the comparison of the hand-off timing models
  with flat timing of the routed block (integration notes, section
  1.3), both for release 1.0 as well.

2 Views
=======

``make eco-views`` builds the views of release 1.1 from the ECO
layout into ``build/eco1/handoff``, with the same files and checks as
release 1.0's hand-off: the routed database, the DEF and the GDS, the
abstract LEF, the timing models of mode ``func`` at SS, TT and FF, the
gate and physical netlists, the SPEF at each corner, the stand-alone
constraints of both modes, the technology script, the pin order and
the track report. The abstract and the three timing models are
committed in ``views/eco1/`` and named under ``[[rebuilt]]`` in the ECO
configuration only, so the sign-off command compares them with the
views rebuilt in each run of level ``palmas_rtr_eco1``. Release 1.0's
views stay in ``views/``. The integration notes, section 1.4, give the
folders of both revisions and what a 1.0 driver gets from 1.1.

The views of both revisions have the same cell name, pins, outline,
power pins and port budgets. Compared with flat timing of their own
routed block, the timing models of both revisions lie within 1.23 ps
with the top's 5% derate, and each interface's figure of 1.1 lies
within 0.15 ps of 1.0's (integration notes, section 1.3). The clock
insertion of ``reg_clk`` differs as section 4 gives.

3 Figures
=========

The figures come from one ``make signoff SIGNOFF_ARGS=--record`` in a
clean checkout of commit 54b8f8a, whose build folder was empty before
its flow ran (run record "Release 1.1 sign-off run"). The sign-off
command ended ``SIGNOFF PASS`` at both levels with nothing pending, and
the project's own checks of both levels passed in the same call. The
release run of 1.1, ``signoff run signoff/palmas_rtr_eco1.toml
--release`` in a run of its own on the same build at commit d283948,
ended ``SIGNOFF PASS`` under the release bars with 31 checks passed,
and its record check found all 18 figures of ``runs/signoff.csv``
unchanged, so the figures of 1.1 below are those of the release run.

================================== ============================== ==============================
Figure                             Release 1.0 (``palmas_rtr``)   Release 1.1 (``palmas_rtr_eco1``)
================================== ============================== ==============================
Verdict                            ``SIGNOFF PASS``, 29 checks    ``SIGNOFF PASS``, 30 checks
                                   passed, nothing pending        passed (``frozen`` among
                                                                  them), nothing pending
Setup, worst                       +7.9 ps (``func``, SS);        +10.7 ps (``func``, SS);
                                   +0.53 ns in ``shift``          +0.53 ns in ``shift``
Hold, worst                        +3.0 ps (FF), +16.3 ps (TT),   +2.5 ps (FF), +16.3 ps (TT),
                                   +26.2 ps (SS)                  +26.2 ps (SS)
Port throughput                    345.6 Gb/s (343.8 under        345.6 Gb/s (343.8 under
                                   pressure)                      pressure)
Route latency                      4 cycles                       4 cycles
Synthesized cells                  66,585                         66,878
Instances after routing            88,602                         90,665
Cell area                          12,885.8 um2                   13,100.7 um2
Utilization                        70.1%                          70.7%
Wire length                        756,778 um                     771,562 um
Clock slew, worst (TT)             35.1 ps                        52.1 ps (limit 60)
``reg_clk`` insertion, skew (SS)   79.5 ps, 1.0 ps                91.8 ps, 12.5 ps
Static drop (estimate)             VDD 2.18%, VSS 1.64%           VDD 2.18%, VSS 1.64%
Power, TT workload                 128.0 mW                       128.1 mW
SLVT share                         17.7% of instances             19.5% of instances
Scan                               32 chains, 71 to 600 flops     32 chains, 91 to 622 flops
DRC, LVS                           pass, pass                     pass, pass
Coverage, mutants                  100%, 100%; 100%, 95%          100%, 100%; 100%, 95%
Die                                269.24 x 150.66 um             1.0's die (40,564 um2)
                                   (40,564 um2)
``clk`` insertion (SS)             304.7 ps                       304.7 ps
Grid share of M6 and M7 tracks     18.7%, 23.1%                   18.7%, 23.1%
Layers                             seven layers, router 0         seven layers, router 0
                                   violations                     violations
Equivalence                        EQUIVALENT, sign-off           EQUIVALENT with the patched
                                   ``equiv`` and ``rtl`` pass     RTL, ``equiv`` and ``rtl``
                                                                  pass
Clock-domain crossings             pass                           pass
Reset                              pass                           pass
Frozen layout                      \-                             pass, 0 changes outside the
                                                                  listed exceptions
ECO bounds                         \-                             3,228 added, 1,165 removed,
                                                                  0 resized, 0 moved, 5,020
                                                                  nets rerouted: all within
                                                                  their bounds
================================== ============================== ==============================

4 What the ECO cost
===================

The ECO added 3,228 cells and removed 1,165, resized and moved none,
and rerouted 5,020 nets, inside the bounds that the ECO configuration
states from its estimate (3,600, 1,300, 0, 0 and 5,600). The cells
added are the 2,446 cells of the changed registers' fan-in cones, the
42 new flops, 20 port buffers for the write-data inputs that 1.0 left
unread, 695 repair buffers and 25 hold buffers. The removed cells are
1.0's cones of the 262 changed registers with their hold buffers. The
net cost is 2,063 instances (90,665 against 88,602). Setup at SS gained
2.8 ps and hold at FF lost 0.4 ps, both on paths the ECO did not touch
but whose neighbours it rerouted. The clock skew of ``reg_clk`` grew from 1.0 to
12.5 ps at SS, since its 20 new flops hang on leaf buffers of
neighbours at their tree depth (integration notes, section 3). The run
record "Release 1.1 layout ECO" gives the steps and the trials.

5 Known limits
==============

* Hold at FF is met by 2.5 ps, on grant inputs into buffer SRAM read
  ports that the ECO did not change; 1.0 met it by 3.0 ps.
* The worst clock slew at TT rose from 35.1 to 52.1 ps of the 60 ps
  limit, at the new write-data flops, which hang on the leaf buffers
  of their neighbours.
* The ECO repairs hold only at the endpoints of the nets it touched,
  with a 20 ps margin that covers the 11 to 13 ps between the flow's
  input delay reference and sign-off's on ``reg_clk``.
* The mutant run leaves one control survivor in the register port, as
  in 1.0 (``rtr_csr_port.sv`` line 62, ``!csr_ack`` stuck at 1 in the
  start of an access). Its change shows only when the acknowledge
  synchronizer falls within one register cycle, which only a reset
  does, and the synchronized reset then blocks the start in any case;
  a reset sweep did not show it (run record "Sign-off checks before
  routing"). No test kills it.
* The drop figures rest on the specification's SRAM powers and are
  estimates, as in 1.0.
* The block was not timed flat inside a top. The clock-to-output arcs
  of the timing models carry no on-chip variation derate, and their
  setup and hold arcs carry the block's own; the top applies 5% to the
  models' cells (integration notes, section 1.3).
* Global routing of 1.0 passed one to four gcell edges at the SRAM
  column corners in its iterations (release note 1.0, section 4). The
  ECO's incremental global route reported an overflow of 15 gcell
  edges before its reroute passes and gives no figure after them; the
  detailed route ended with 0 violations.
* The flow's make must run without ``-j``.

6 Sign-off with the seven-layer rules
=====================================

The figures above were read with the kit's ten-level extraction rules,
which, read against the seven-layer technology, give the wires about
4% less capacitance. In release 1.2 the level was signed off again on
the same layout with the seven-layer platform's copy of the rules, and
its timing models in ``views/eco1/`` were written again from it (run
record "Releases 1.0 and 1.1 with the seven-layer rules"). That run,
one ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
commit 4ac6f9b, ended ``SIGNOFF PASS`` with 30 checks and nothing
pending, ``frozen`` and the ECO's bounds among them: setup +9.3 ps
(``func``, SS), hold +3.3 ps (FF), clock slew 52.9 ps of the 60 ps
limit, power 128.5 mW, static drop 2.19% on the worst rail, and the
timing models within 1.21 ps of flat timing with the top's derate. The
ECO still starts from 1.0's parasitics with the kit's file, as it was
made, so that it rebuilds the released layout. The final DEF and the
GDS are those released.

A release run with the copy followed, ``signoff run
signoff/palmas_rtr_eco1.toml --release`` as a run of its own at
commit 55f0e11 on a build whose final DEF equals the released one (run
record "Release runs of 1.0 and 1.1 with the seven-layer rules"). It
ended ``SIGNOFF PASS`` under the release bars with 31 checks passed
and nothing pending, ``frozen`` among them, its record check finding
the 18 recorded figures unchanged, with the figures above.
