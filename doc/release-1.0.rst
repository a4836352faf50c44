..
   ------------------------------------------------------------------
   release-1.0.rst
   Release note of Palmas-RTR 1.0
   ------------------------------------------------------------------

==========================
Palmas-RTR release 1.0
==========================

1 Contents
==========

Release 1.0 is commit c4c5012. It holds the following.

* The RTL of ``palmas_rtr`` at ``VCS`` = 3: eight input ports with 48
  SRAM macros (32 buffer SRAMs and 16 route-table SRAMs), the
  coordinate engine, the drain controller and the register port. The
  RTL has been frozen since commit 6ef8fc7.
* The specification, the interface specification, the integration
  notes and the design review, with the protocol models and the
  reference model.
* The testbench with its 12 runs, coverage and mutant runs, the
  gate-level simulation, the four-state reset simulation and the scan
  shift simulation.
* The constraints of modes ``func`` and ``shift``.
* The flow from RTL to the routed GDS on the seven-layer stack
  (nothing above M7), with scan insertion, the clock tree with the SRAM
  clock paths, the power grid, the route ECO and fill.
* The hand-off views of section 2.

2 Views
=======

``make handoff`` builds the views from a clean checkout into
``build/handoff``: the routed database, the DEF and the GDS, the
abstract LEF, the timing models of mode ``func`` at SS, TT and FF, the
gate and physical netlists, the SPEF at each corner, the stand-alone
constraints of both modes, the technology script, the pin order and
the track report. The abstract and the three timing models are
committed in ``views/``, and the sign-off command's rebuilt check
compares them with the views built in the release run. The
integration notes, section 1, say which view serves which use and how
each is built.

3 Figures
=========

The figures come from the release run: ``make signoff
SIGNOFF_ARGS=--release`` in a clean checkout of commit c4c5012,
whose build folder was empty before the flow of that checkout ran
(run record "Release 1.0 run"). The sign-off command ran with the
release bars and ended ``SIGNOFF PASS`` with nothing pending, its
record check found all 18 figures of ``runs/signoff.csv`` within their
bounds, and the project's own checks passed in the same call.

The main figures are given in the following table. They equal those
of the closing sign-off run at c38caa0, whose final DEF the release
flow rebuilt identical to the byte.

================================== ====================================================
Figure                             Release run
================================== ====================================================
Verdict                            ``SIGNOFF PASS`` under the release bars, 30 checks
                                   passed, nothing pending
Setup, worst                       +7.9 ps (``func``, SS); +0.53 ns in ``shift``
Hold, worst                        +3.0 ps (FF), +16.3 ps (TT), +26.2 ps (SS)
Port throughput                    345.6 Gb/s (343.8 under pressure)
Route latency                      4 cycles
Synthesized cells                  66,585
Instances after routing            88,602 (fill, taps and decap aside)
Die                                269.24 x 150.66 um (40,564 um2), 70.1% utilization
Insertion delay (clock check)      304.7 ps SS, 233.9 ps TT, 197.3 ps FF
Static drop (estimate)             VDD 2.18%, VSS 1.64%
Power, TT workload                 128.0 mW, of which 73.6 mW is the SRAMs' specified
                                   power
SLVT share                         17.7% of instances
Grid share of M6 and M7 tracks     18.7%, 23.1%
DRC, LVS                           pass, pass
Equivalence                        sign-off ``equiv`` and ``rtl`` pass; the equivalence
                                   job gave EQUIVALENT on the release layout
Coverage, mutants                  100% of lines and branches; 100% and 95% of mutants
Layers                             seven-layer technology, router 0 violations, no
                                   overflow at the end of global routing
SRAM clock pins (clock check)      within -8.6 and +21.8 ps of the register mean at
                                   every corner
Clock-domain crossings             pass, 67 crossings
Scan                               32 chains, 71 to 600 flops a chain, shift simulation
                                   through each
Reset                              no control output unknown after reset (four-state
                                   simulation)
================================== ====================================================

4 Known limits
==============

* The drop figures rest on the specification's SRAM powers (2.0 mW a
  buffer SRAM, 0.6 mW a table SRAM) and are estimates. They were
  checked with the bump array centred and corner-aligned only.
* The SRAMs are the kit's fake macros with typical timing views only;
  the block derates them by 10% at every corner.
* Hold at FF is met by 3.0 ps on the grant inputs into the buffer
  SRAMs' read enables. The route ECO pads about 190 SRAM inputs,
  because most buffer SRAMs land 5 to 20 ps late at SS after routing.
* Global routing ends with no overflow, but its iterations pass one
  to four gcell edges at the pin-edge corners of the port 0 and port 7
  SRAM columns. No flow change was made for it, so the edge can come
  back with another placement.
* The clock-to-output arcs of the timing models carry no on-chip
  variation derate, and their setup and hold arcs carry the block's
  own. The models cover mode ``func`` only and carry no exception
  between ``clk`` and ``reg_clk``.
* Data registers, ``xb{p}_data`` among them, are not reset (interface
  specification, section 3).
* Synthesis warns that reads of a VC's 43-entry tail and route stores
  can pass the end. The slot pointers never leave the VC's share, by
  reasoning from the RTL; no assertion checks it (design review, R15).
* The flow's make must run without ``-j``.

The integration notes, section 9, list the limits of the views in
full.

5 Sign-off with the seven-layer rules
=====================================

The figures above were read with the kit's ten-level extraction rules,
which, read against the seven-layer technology, give the wires about
4% less capacitance. In release 1.2 the level was signed off again on
the same layout with the seven-layer platform's copy of the rules, and
its timing models in ``views/`` were written again from it (run record
"Releases 1.0 and 1.1 with the seven-layer rules"). That run, one
``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit
4ac6f9b, ended ``SIGNOFF PASS`` with 29 checks and nothing pending:
setup +6.7 ps (``func``, SS), hold +3.4 ps (FF), power 128.4 mW,
static drop 2.19% on the worst rail, ``clk`` insertion 307.2 ps at SS,
and the timing models within 1.21 ps of flat timing with the top's
derate. The final DEF and the GDS are those released.

A release run with the copy followed, ``signoff run
signoff/palmas_rtr.toml --release`` as a run of its own at commit
55f0e11 on a build whose final DEF equals the released one (run record
"Release runs of 1.0 and 1.1 with the seven-layer rules"). It ended
``SIGNOFF PASS`` under the release bars with 30 checks passed and
nothing pending, its record check finding the 18 recorded figures
unchanged, with the figures above.
