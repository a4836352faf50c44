# Palmas-RTR

Palmas-RTR is the input unit of the torus router in each accelerator chip
of a 16 x 16 x 16 training pod. It takes 256-bit flits on eight input
ports (six torus links and two on-chip ports), buffers them per virtual
channel in 48 SRAM macros, routes each packet from a per-port route
table, and presents routed flits to the switch allocator and crossbar. A
coordinate engine rebuilds the route tables after the optical circuit
switches re-patch the torus, and a drain controller swaps every port to
the new tables in one cycle. Each revision is one flat level on ASAP7
with a metal stack that ends at M7, clocked at 1.35 GHz.

![Revision 2, three VCs: cells grey, SRAMs green](runs/eco3_layout.png)

## Targets and results of revision 2

Revision 2 is release 1.1's and release 1.2's function with route
compute repaired, so that a re-patch no longer reroutes packets of the
current epoch (interface specification, section 10), laid out anew at
three VCs (`palmas_rtr_eco3`) and two (`palmas_rtr_vc2_eco1`) on the
outlines of release 1.0 and release 1.2. The figures below come from
one `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit
5bf6f93 with an empty build folder, which ended `SIGNOFF PASS` at both
levels with `signoff/pending` empty and the project's own checks of
both levels passing (run record "Repaired route compute on the frozen
outlines"). Revision 2 is not released: it has no release run and no
release note.

| Target | Specification | `palmas_rtr_eco3` (3 VCs) | `palmas_rtr_vc2_eco1` (2 VCs) | Source |
|---|---|---|---|---|
| Setup, both modes, SS, TT and FF | slack >= 0 at 1.35 GHz | +6.2 ps (func, SS); +0.47 ns in shift | +2.8 ps (func, SS); +0.48 ns in shift | sign-off `slack` |
| Hold, both modes, SS, TT and FF | slack >= 0 | +0.6 ps (FF), +15.9 ps (TT), +20.9 ps (SS) | +4.2 ps (FF), +16.4 ps (TT), +26.4 ps (SS) | sign-off `slack` |
| Port throughput (`bench_port_gbps`) | >= 345.6 Gb/s | 345.6 Gb/s (343.8 under pressure) | 345.6 Gb/s (339.6 under pressure) | sign-off `bench`, `goals` |
| Route latency (`bench_route_latency_cycles`) | <= 5 cycles | 4 cycles | 4 cycles | sign-off `bench`, `goals` |
| Cells after routing | \- | 91,493 | 78,740 | flow, SLVT check |
| Synthesized cells | at most 1.5 times the plan: 160,000 at 3 VCs, 146,000 at 2 | 68,527 | 59,308 | sign-off `size` |
| Die | at most 40,600 um2 (3 VCs), 38,450 um2 (2 VCs), frozen outline | 269.24 x 150.66 um (40,564 um2), release 1.0's | 262.06 x 146.61 um (38,421 um2), release 1.2's | floorplan check, sign-off `goals` |
| Insertion delay at SS | <= 380 ps | 311.2 ps on `clk`, skew 33.5 ps; `reg_clk` 109.6 ps | 259.8 ps on `clk`, skew 54.0 ps; `reg_clk` 118.0 ps | clock insertion check |
| SLVT share | <= 28% of instances | 12.3% | 7.7% | SLVT check |
| Grid share of M6 and M7 tracks | <= 30% | 18.7%, 23.1% | 18.4%, 23.2% | track report |
| Static IR drop, each rail | <= 3% | 1.85% worst rail (estimate, SRAMs at the specification's powers) | 1.87% worst rail (estimate, SRAMs at the specification's powers) | sign-off `ir` |
| DRC, LVS, routing | no error beyond a stock block's | pass, pass, 0 router violations | pass, pass, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| Antenna | \- | not applicable: the kit's LEFs have no antenna rules, and no figure is claimed (specification, section 10) | the same | sign-off `antenna` |
| Coverage, mutants | 90%; 85% and 70% | 100%, 100%; 100% and 95% | 100%, 100%; 100% and 95% | sign-off `coverage`, `mutants` |
| Scan, reset | 32 chains with shift simulation; no control output unknown | pass (91 to 603 flops a chain); pass | pass (91 to 526 flops a chain); pass | project checks |
| Timing models | within 2 ps of flat timing with the top's derate | within 1.18 ps at every corner in both modes | within 1.74 ps at every corner in both modes | timing model comparison |
| Power (TT, workload) | reported | 128.1 mW | 122.9 mW | sign-off `power` |

## Revisions

Six levels are kept, each with its own sign-off configuration in
`signoff/` and its views in `views/`. The table gives the state of
each level and the run that signed it off. Release 1.2's figures are
in its release note, and those of 1.0, 1.1 and 1.3 in theirs.

| Revision | Level | Commit | State | Sign-off run |
|---|---|---|---|---|
| 1.0 | `palmas_rtr` | c4c5012 | released; signed off again with the seven-layer rules on the same layout: setup +6.7 ps, hold +3.4 ps | release run at c4c5012 (kit's rules); clean `make signoff` at 4ac6f9b; release run at 55f0e11 |
| 1.1 | `palmas_rtr_eco1` | d283948 | released; signed off again with the seven-layer rules on the same layout: setup +9.3 ps, hold +3.3 ps | release run at d283948 (kit's rules); clean `make signoff` at 4ac6f9b; release run at 55f0e11 |
| 1.2 | `palmas_rtr_vc2` | 02b5ada (sources frozen at 870ecb7) | released: setup +13.6 ps, hold +5.2 ps | clean `make signoff` at 4ac6f9b; release run at 02b5ada |
| 1.3 | `palmas_rtr_eco2` | 02b2839 | signed off, not released: setup +4.8 ps, hold +7.5 ps at FF; its clean `make signoff-released` with the other levels and the release run on that build are still to be made (the call at 423f5cf rebuilt its layout to the byte and was stopped before its run) | recorded whole run at 02b2839 and release run at fa72cdd, both in the working build |
| 2, three VCs | `palmas_rtr_eco3` | 5bf6f93 | signed off, not released: setup +6.2 ps, hold +0.6 ps at FF | clean `make signoff` at 5bf6f93 |
| 2, two VCs | `palmas_rtr_vc2_eco1` | 5bf6f93 | signed off, not released: setup +2.8 ps, hold +4.2 ps at FF | clean `make signoff` at 5bf6f93 |

The final DEFs and undated GDS digests of the three released layouts
rebuild to the byte (1.0 f3ada7c5 and 6b42513a, 1.1 0c357319 and
25308d79, 1.2 21d77d5c and 12a73db6), and so does release 1.3's (DEF
35bd5838, GDS f186f73e), as the clean call at 423f5cf showed; `make
ci-released` compares the released DEFs with their MD5. Releases 1.0
and 1.1 also passed their release runs with the seven-layer rules at
55f0e11 (run record "Release runs of 1.0 and 1.1 with the seven-layer
rules"). The layouts of revision 2 rebuilt to the byte in the clean
call at 5bf6f93 (final DEFs ee035e08 and 448c3b38). CI runs the chains
of revision 2's two levels; its rehearsal at 5bf6f93, in a clean
checkout with `HOME` unset, passed in 97 minutes beside the clean call.
CI stops at its start when the disk holds less than 25 GB.

The scripts and patches of the released levels, the ECOs of 1.1 and
1.3 among them, stay in the tree and run under `make signoff-released`
and `make ci-released`, outside CI. They last ran whole at 423f5cf.

## Closed

- Release 1.0: the RTL at `VCS` = 3 (frozen at 6ef8fc7, specification
  section 11), the testbench, constraints for `func` and `shift`, the
  flow at full size through scan, clock tree, routing, route ECO, fill
  and GDS, hand-off views and the project's own checks, each seen to
  fail on a laid-in fault.
- Release 1.1: an ECO on 1.0's routed layout that changes the register
  file only (patches in `eco/`), with its frozen-layout check, bounds
  and views in `views/eco1/`.
- Release 1.2: the two-VC derivative from 1.1's sources with the
  patches in `vc2/`, frozen at 870ecb7 (specification, section 12.6),
  with its own design file, flow settings, feed points, sign-off
  configuration and views in `views/vc2/`.
- Extraction: every level signs off, and writes its SPEF and timing
  models, with the seven-layer platform's copy of the kit's rules; the
  project's checks read the file that the level's sign-off configuration
  names and print it (specification, section 12.5).
- Release 1.3: a physical ECO on 1.1's routed layout (specification,
  section 13) with 25 Vt swaps and five hold buffers that take every
  hold check to at least +7.5 ps, and 62 islands of spare cells within
  25.5 um of every standard cell; its frozen table, goals, island check
  and list, and views in `views/eco2/` with timing models of both
  modes. Its whole sign-off run at 02b2839 ended `SIGNOFF PASS` (run
  record "Release 1.3 ECO rounds").
- Review findings H1 to H6 of the release 1.3 plan are covered (design
  review, section 5).
- Revision 2, route compute by each table's own copy of `DIM` and
  `COORD` (specification, section 14; interface specification,
  sections 4.2, 5.3 and 10): the patches in `eco3/`, the bench runs
  `repatch_head` and `repatch_routes`, which fail on release 1.1's
  sources (`make repatch-bad`) and pass at both sizes with every other
  run, the levels `palmas_rtr_eco3` and `palmas_rtr_vc2_eco1` laid out
  to GDS on the frozen outlines of release 1.0 and release 1.2
  (specification, section 14.4) with their hand-off views, signed off
  by one clean `make signoff` at 5bf6f93, and review findings C1 to C10
  (design review, section 6).
- The interface specification gives the register port's acknowledge
  cycle, the first credits after a reset, `STATUS[2]`, the latencies of
  `QUIESCED` and `OLD_PACKETS`, and the other rules that the RTL
  followed and the documents did not state.
- Review findings P1 to P5 of the first 1.2 pass are covered (design
  review, section 4), among them the register port bench at the pins
  (`make csr-port-pins`) and the derivative's congestion map
  (`runs/vc2_congestion.png`, run record "Congestion map of the
  derivative").

## Open

- Release 1.3 is not released: one clean `make signoff-released
  SIGNOFF_ARGS=--record` of all four levels, and then its release run
  on that build, are still to be made. The call at 423f5cf rebuilt all
  four layouts to the byte and passed `palmas_rtr` (28 checks), and
  was stopped in its second sign-off run, since at about 97 minutes a
  run the four runs and the release run did not fit in the working
  session (run record "Four levels in one make signoff"). A release
  run in the working build at fa72cdd ended `SIGNOFF PASS` under the
  release bars (31 checks, record 18/18).
- Hold at FF is met by 5.2 ps in 1.2, 3.4 ps in 1.0 and 3.3 ps in 1.1,
  on grant inputs into buffer SRAM read enables. The sign-off
  command's closing notes give 4 to 6 ps by which flat timing inside a
  top read another ASAP7 block's hold worse than the block alone; these
  margins are no larger, and the block was not timed inside a top.
  Release 1.3 takes 1.1's layout to +7.5 ps, at the cost of setup
  (+9.3 to +4.8 ps). Revision 2 meets hold by 0.6 ps at three VCs and
  4.2 ps at two, on grant inputs into buffer SRAM read addresses that
  the route ECO could not pad, since no pin on their shortest paths had
  the setup slack; release 1.3's 6 ps hold goal and spare islands are
  not carried over (review finding C9).
- The store index assertions cannot fail at two VCs (64-entry stores);
  the laid-in store fault is caught by the bench's scoreboards.
- The register port's mutant survivor `!csr_ack` stuck at 1 is answered
  by a proof that it is never seen at the ports (`make
  csr-port-mutant-proof`), not by a test. `!acknowledge_sync` stuck at
  1 is caught at the pins by `make csr-port-pins` with the RTL's
  assertions off, but not by the bench that sign-off runs.
- The clock-to-output arcs of the hand-off timing models carry no
  on-chip variation derate, the models drop the exceptions between
  `clk` and `reg_clk`, and those of 1.0, 1.1 and 1.2 cover `func` only
  (1.3's and revision 2's cover `shift` too); the block was not timed
  flat inside a top.
- The route of release 1.3's changed nets moves 124 other nets out of
  its way, four of them clock leaf nets; the held-wire route of the
  plan did not work with the router (run record "Release 1.3 ECO
  rounds").
- The SRAMs are the kit's fake macros with typical views, and every
  drop figure rests on the specification's SRAM powers.
- Releases 1.0 to 1.3 keep the route compute fault that revision 2
  repairs, and after a core reset alone their software must write back
  `DIM` and `COORD` (interface specification, section 10.2).
- Review findings C5 and C6 stay open: `STATUS[8]` is not cleared by a
  new rebuild, and after a core reset traffic can arrive before
  software has restored `EPOCH`.
- Revision 2 is not released: it has no release run and no release
  note.
- Releases 1.0 and 1.2 share the outline script and the route ECO hook
  with revision 2, which changed after their last rebuild at 423f5cf.
  Neither change acts on a level that names no frozen core and whose
  detailed route ends clean, as theirs did at 423f5cf; no released
  level was rebuilt since (run record "Repaired route compute on the
  frozen outlines", section 5).

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command; `.ci/run` calls it and runs beside it the two-VC level's chain (`make vc2-eco1-ci`), after making sure that the disk holds the 25 GB that a run fills (`PALMAS_CI_DISK_GB` sets another bar); `make ci` runs the three-VC level's chain (`make eco3-ci`) with the register port's proofs and the fault cases |
| `make signoff` | Builds both levels of revision 2 to GDS with their hand-off views side by side (logs `build/eco3_handoff.log` and `build/vc2_eco1_handoff.log`), runs the whole sign-off of `palmas_rtr_eco3` and `palmas_rtr_vc2_eco1` one after the other, and their project checks and timing model comparisons beside them (`SIGNOFF_ARGS=--record` or `--release`, never both) |
| `make signoff-released`, `make ci-released` | The same for releases 1.0 to 1.3, as `make signoff` and `make ci` ran them up to commit 423f5cf |
| `make eco3-TARGET`, `make vc2-eco1-TARGET` | Any flow, check or hand-off target on a level of revision 2 (`eco3-flow-final`, `eco3-handoff`, `eco3-own-checks`, `eco3-views`, `eco3-picture`) |
| `make repatch-bad` | The re-patch runs on release 1.1's sources without the repair, which must fail |
| `make flow-final`, `make handoff` | Release 1.0's flow to GDS, and its hand-off views |
| `make eco-layout`, `make eco-views` | Release 1.1's ECO on 1.0's layout, and its views |
| `make eco2-layout`, `make eco2-views`, `make eco2-own-checks`, `make eco2-picture` | Release 1.3's ECO on 1.1's layout, its views with the island list, its project checks with the island check, and its layout picture |
| `make vc2-TARGET` | Any flow, check or hand-off target on the derivative (`vc2-flow-final`, `vc2-handoff`, `vc2-own-checks`, `vc2-views`) |
| `make own-checks` | The project's own checks on the final layout, each with its laid-in faults |
| `make timing-model-compare` | Each hand-off timing model against flat timing of the routed block |
| `make vc2-congestion-compared`, `make vc2-picture` | The derivative's congestion maps and layout picture |

The build folder `build/` may be a link to a cache folder, and every
result is rebuilt from the committed files. Run make without `-j`.

## Tools

The project needs the sign-off command `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` counts. It also needs
OpenROAD with the OpenROAD flow scripts and the ASAP7 platform,
KLayout, Verilator, Python 3, Tcl with tcllib, and the synthesis,
layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with the step each runs.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | The specification: structure, pipeline, clocking, budgets, physical plan, RTL freezes |
| doc/interface.rst | Ports, protocols, registers and collision outcomes, by revision |
| doc/integration.rst | Integration notes: views, pins, clocks, port budgets, bumps, resets, scan, model accuracy, known limits |
| doc/release-1.0.rst, doc/release-1.1.rst, doc/release-1.2.rst, doc/release-1.3.rst | Release notes, with each release's full figures |
| doc/design_review.rst | Review findings and the tests or runs that cover them |
| doc/protocol_models.rst | The protocol models and what they found |
| runs/ | Run table and run records |
