# Palmas-RTR

Palmas-RTR is the input unit of the torus router in each accelerator chip
of a 16 x 16 x 16 training pod. It takes 256-bit flits on eight input
ports (six torus links and two on-chip ports), buffers them per virtual
channel in 48 SRAM macros, routes each packet from a per-port route
table, and presents routed flits to the switch allocator and crossbar. A
coordinate engine rebuilds the route tables after the optical circuit
switches re-patch the torus, and a drain controller swaps every port to
the new tables in one cycle. The block is one flat level, `palmas_rtr`,
on ASAP7 with a metal stack that ends at M7, clocked at 1.35 GHz.

Three revisions are kept. Release 1.0 is the level `palmas_rtr`; release
1.1 is the level `palmas_rtr_eco1`, an ECO on 1.0's routed layout that
changes the register file only: an interrupt while any error count is
not zero (`STATUS[10]`, `IRQ_ENABLE[2]`), error counts that software
clears by writing back what it read, and `ID[7:4]` = 1. Release 1.2,
in progress, is the level `palmas_rtr_vc2`: release 1.1's function at
two VCs a port, built from RTL through the whole flow on its own
262.06 x 146.61 um outline (`make vc2-TARGET` runs any flow, check or
hand-off target on it).

![Release 1.1 layout: ECO cells in red, blue and orange](runs/eco1_final.png)

## Release 1.2 (derivative through sign-off, not yet released)

The derivative has been through synthesis, floorplan, placement, the
clock tree, routing, the route ECO, fill, GDS, its hand-off views
(`views/vc2/`) and two whole sign-off runs on the working build. The
first, `signoff run signoff/palmas_rtr_vc2.toml` at commit df68457,
passed 29 checks and failed `record`, since `runs/signoff.csv` had no
row for the level. The second, with `--record` at commit 870ecb7, which
adds a bench run that kills a mutant survivor of the first, ended
`SIGNOFF PASS palmas_rtr_vc2` (29 checks) and wrote the level's
figures. A third run, from a clean clone of commit 2556ee7 with an
empty build folder (`make sram-views vc2-handoff`, then the sign-off
command), ended `SIGNOFF PASS` with its record check passing 18 of 18
figures. The project's own checks of the level all passed, and its
timing models are within 1.62 ps of flat timing with the top's derate
(run record "Two-VC derivative, first full pass"). The layout rebuilds
to the byte from a clean checkout (CI rehearsals at 89a21ae, f6524f8
and 9039e32 passed in 45, 44 and 43 minutes, with an empty `HOME`). The derivative extracts with the seven-layer platform's copy
of the kit's rules in its flow, hand-off, checks and sign-off (run
record "Extraction rules of the stack"). A `make signoff` of all three
levels in one call and the release run of 1.2 have not been run; they
are the next work.

| Target | Specification | Release 1.2 (runs at df68457, 870ecb7 and 2556ee7) | Source |
|---|---|---|---|
| Setup, both modes, SS, TT and FF | slack >= 0 at 1.35 GHz | +13.6 ps (func, SS); +0.53 ns in shift | sign-off `slack` |
| Hold, both modes, SS, TT and FF | slack >= 0 | +5.2 ps (FF), +12.9 ps (TT), +23.1 ps (SS) | sign-off `slack` |
| Port throughput (`bench_port_gbps`) | >= 345.6 Gb/s | 345.6 Gb/s (339.6 under pressure) | sign-off `bench`, `goals` |
| Route latency (`bench_route_latency_cycles`) | <= 5 cycles | 4 cycles | sign-off `bench`, `goals` |
| Cells | planned 74,000 after the tree and repair (specification, 12.2) | 74,437 after the tree and repair; 78,762 after routing | flow, sign-off `placement` |
| Synthesized cells | under 146,000 (locked) | 58,941 | sign-off `size` |
| Outline | 1.8 : 1, 62% starting utilization | die 262.06 x 146.61 um (38,421 um2), core 259.90 x 144.45 um, 69.7% after routing | floorplan check, sign-off `placement` |
| Insertion delay at SS | <= 380 ps | 314.0 ps on `clk`, skew 48.3 ps; `reg_clk` 86.9 ps | clock insertion check on sign-off's extraction |
| SLVT share | <= 28% of instances | 10.6% | SLVT check |
| Grid share of M6 and M7 tracks | <= 30% | 18.4%, 23.2% | track report |
| Static IR drop, each rail | <= 3% | 2.36% worst rail (estimates, SRAMs at the specification's powers) | sign-off `ir` |
| DRC, LVS, routing | no error beyond a stock block's | pass, pass, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| Coverage, mutants | 90%; 85% and 70% | 100%, 100%; 100% and 95% (recorded run; 96.7% in the first) | sign-off `coverage`, `mutants` |
| Scan, reset | 32 chains with shift simulation; no control output unknown | pass (91 to 524 flops a chain); pass | project checks |
| Power (TT, workload) | reported | 123.4 mW | sign-off `power` |

Open for release 1.2: the release run and a `make signoff` of all
three levels in one call; the store index assertions, which
cannot fail at two VCs since every store then has 64 entries (the
laid-in store fault is caught by the bench's scoreboards instead); hold
at FF met by 5.2 ps.
Releases 1.0 and 1.1 rebuild unchanged with the shared scripts: both
final DEFs equal the signed-off ones to the byte and sign-off's
`rebuilt` check passes at both.

## Release 1.1

Release 1.1 is signed off. One `make signoff SIGNOFF_ARGS=--record` in
a clean checkout of commit 54b8f8a, whose build folder was empty,
rebuilt 1.0's final DEF identical to the byte, made the ECO, and ended
`SIGNOFF PASS` at `palmas_rtr` (29 checks, figures unchanged) and at
`palmas_rtr_eco1` (30 checks, with `frozen` and the ECO's bounds), with
`signoff/pending` empty and the project's own checks of both levels
passing in the same call. The release run, `signoff run
signoff/palmas_rtr_eco1.toml --release` in a run of its own on the same
build at commit d283948, then ended `SIGNOFF PASS` under the release
bars (31 checks), its record check finding the 18 figures of
`runs/signoff.csv` unchanged (run record "Release 1.1 sign-off run").
The commits after 54b8f8a change no script, source or configuration
that the flow, the ECO or sign-off reads: they add the record,
documents, the layout picture with its make target, and the electrical
group to CI's layout checks.

### Targets and results of release 1.1

The figures below come from the release run at commit d283948, whose
figures equal those of the recorded run at 54b8f8a, and from the
project's checks in the recorded run's call, unless the source says
otherwise.

| Target | Specification | Release 1.1 | Source |
|---|---|---|---|
| Setup, both modes, SS, TT and FF | slack >= 0 at 1.35 GHz | +10.7 ps (func, SS; 1.0: +7.9); +0.53 ns in shift | sign-off `slack` |
| Hold, both modes, SS, TT and FF | slack >= 0 | +2.5 ps (FF; 1.0: +3.0), +16.3 ps (TT), +26.2 ps (SS) | sign-off `slack` |
| Port throughput (`bench_port_gbps`) | >= 345.6 Gb/s | 345.6 Gb/s (343.8 under pressure) | sign-off `bench`, `goals` |
| Route latency (`bench_route_latency_cycles`) | <= 5 cycles | 4 cycles | sign-off `bench`, `goals` |
| Cells | about 80,000 | 90,665 instances after routing (fill, taps, decap aside; 1.0: 88,602) | sign-off `placement` |
| Synthesized cells | under 160,000 | 66,878 (patched RTL) | sign-off `size` |
| Outline | 1.8 : 1, 62% starting utilization, die at most 40,600 um2 | 1.0's die, 269.24 x 150.66 um (40,564 um2), 70.7% after the ECO | sign-off `frozen`, `placement`, `goals` |
| Insertion delay at SS | <= 380 ps | 304.7 ps on `clk`, as 1.0; `reg_clk` 91.8 ps, skew 12.5 ps (1.0: 79.5, 1.0) | clock insertion check on sign-off's extraction |
| SLVT share | <= 28% of instances | 19.5% | SLVT check |
| Grid share of M6 and M7 tracks | <= 30% | 18.7%, 23.1% | track report |
| Static IR drop, each rail | <= 3% | VDD 2.18%, VSS 1.64% (estimates, SRAMs at the specification's powers) | sign-off `ir` |
| Layers | nothing above M7 | seven-layer technology, router 0 violations | sign-off `routing`, `drc` |
| DRC, LVS | no error beyond a stock block's | pass, pass | sign-off `drc`, `lvs` |
| Equivalence | routed netlist equal to the RTL | EQUIVALENT with the patched RTL (`make eco-equivalence`, working build of the same layout); sign-off `equiv` and `rtl` pass | equivalence job, sign-off `equiv`, `rtl` |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 100%, 100%; 100% and 95% | sign-off `coverage`, `mutants` |
| Clock-domain crossings | every crossing listed with its structure | pass | sign-off `crossings` |
| Scan | 32 chains, shift simulation through each | pass, 91 to 622 flops a chain, 18,696 flops | scan chain check, scan shift simulation |
| Reset | no control output unknown after reset | pass | four-state reset simulation |
| Power (TT, workload) | reported | 128.1 mW | sign-off `power` |
| Frozen layout | ports, pins, pin order, outline, placement and clock tree of 1.0 kept, but for the listed exceptions | pass, 0 changes outside the exceptions | sign-off `frozen` |

### The ECO

| Figure | Bound (ECO configuration) | Measured |
|---|---|---|
| Cells added | at most 3,600 | 3,228: 2,446 cone cells, 42 flops, 20 port buffers, 695 repair and 25 hold buffers |
| Cells removed | at most 1,300 | 1,165 (1.0's cones of the 262 changed registers, with their hold buffers) |
| Cells resized, moved | 0, 0 | 0, 0 |
| Nets rerouted | at most 5,600 | 5,020 |
| 1.0 cells kept in place | all but those removed | sign-off `frozen` passes against 1.0's final DEF |

The 1.0 flow rebuilds its final DEF identical to the byte (MD5
f3ada7c53e0a732dec975cd46f1cd742) and the ECO rebuilds its own
(MD5 0c357319183e7a48db95f5f341b994ab). The release note
([doc/release-1.1.rst](doc/release-1.1.rst)) lists what 1.1 contains,
and the run records "Release 1.1 layout ECO" and "Release 1.1 sign-off
run" give the steps, the trials and what failed.

## Release 1.0

Release 1.0 is commit c4c5012, and it is signed off. The release
run, `make signoff SIGNOFF_ARGS=--release` in a clean checkout of that
commit, whose build folder was empty before its flow ran, ended
`SIGNOFF PASS` under the release bars with `signoff/pending` empty,
and the project's own checks passed in the same call (run record
"Release 1.0 run"). Its record check found the 18 figures of
`runs/signoff.csv`, written by the closing sign-off run at c38caa0,
unchanged; the release flow rebuilt that run's final DEF identical to
the byte. The commits after c4c5012 leave 1.0's RTL, constraints and
flow as they are: they add release 1.1, and they rewrote 1.0's hand-off
timing models from a SPEF of the kit's extraction rules, as sign-off
extracts (integration notes, section 1.3); `make signoff` at commit
54b8f8a signed 1.0 off again with the same figures. The release note ([doc/release-1.0.rst](doc/release-1.0.rst))
lists what 1.0 contains.

### Targets and results of release 1.0

The figures below come from the release run at commit c4c5012 and
from the project's checks in the same call, unless the source says
otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, both modes, SS, TT and FF | slack >= 0 at 1.35 GHz | +7.9 ps (func, SS); +0.53 ns in shift | sign-off `slack` |
| Hold, both modes, SS, TT and FF | slack >= 0 | +3.0 ps (FF), +16.3 ps (TT), +26.2 ps (SS) | sign-off `slack` |
| Port throughput (`bench_port_gbps`) | >= 345.6 Gb/s | 345.6 Gb/s (343.8 under pressure) | sign-off `bench`, `goals` |
| Route latency (`bench_route_latency_cycles`) | <= 5 cycles | 4 cycles | sign-off `bench`, `goals` |
| Cells | about 80,000 | 83,324 after the tree and repair; 88,602 instances after routing (fill, taps, decap aside) | flow, sign-off `placement` |
| Synthesized cells | under 160,000 | 66,585 | sign-off `size` |
| Outline | 1.8 : 1, 62% starting utilization, die at most 40,600 um2 | die 269.24 x 150.66 um (40,564 um2), core 267.08 x 148.50 um, 70.1% after routing | floorplan, sign-off `placement`, `goals` |
| Insertion delay at SS | <= 380 ps | 304.7 ps (TT 233.9, FF 197.3); SRAM clock pins within -8.6 and +21.8 ps of the register mean at every corner | clock insertion check on sign-off's extraction |
| SLVT share | <= 28% of instances | 17.7% | SLVT check |
| Grid share of M6 and M7 tracks | <= 30% | 18.7%, 23.1% | track report |
| Static IR drop, each rail | <= 3% | VDD 2.18%, VSS 1.64% (estimates, SRAMs at the specification's powers) | sign-off `ir` |
| Layers | nothing above M7 | seven-layer technology, router 0 violations, no overflow at the end of global routing | sign-off `routing`, `drc` |
| DRC, LVS | no error beyond a stock block's | pass (0 violations), pass | sign-off `drc`, `lvs` |
| Equivalence | routed netlist equal to the RTL | EQUIVALENT (exit 0) on the release layout; sign-off `equiv` and `rtl` pass | equivalence job, sign-off `equiv`, `rtl` |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 100%, 100%; 100% and 95% | sign-off `coverage`, `mutants` |
| Clock-domain crossings | every crossing listed with its structure | pass, 67 crossings | sign-off `crossings` |
| Scan | 32 chains, shift simulation through each | pass, 71 to 600 flops a chain | scan chain check, scan shift simulation |
| Reset | no control output unknown after reset | pass | four-state reset simulation |
| Power (TT, workload) | reported | 128.0 mW, of which 73.6 mW is the SRAMs' specified power | sign-off `power` |

## Closed

The specification, the interface specification, the protocol models,
the reference model, the RTL at `VCS` = 3 with all 48 SRAM macros
(frozen at commit 6ef8fc7, see the specification's section 11), the
testbench with coverage and mutants and the reset runs that the
requirements ask for, the constraints for `func` and `shift` (with
`scan_en` timed in both), and the flow at full size through scan,
clock tree, routing, a hold ECO on the routed database, fill and the
GDS on the seven-layer stack. Each SRAM clock pin copies the clock
path of the register that takes its read data, so the SRAMs follow the
registers at every corner (run record "SRAM clock paths and hold at
FF"). Sign-off counts the specification's SRAM power through SRAM
views derived at build time (`make sram-views`). Make rebuilds a stage
when the content of its inputs changes, and `make flow-route-eco`
reruns the route ECO alone. `make handoff` builds the hand-off views,
and the committed LEF and Liberty in `views/` are compared with them
by sign-off. The integration notes give the block as a datasheet. The
project's own checks (floorplan, clock insertion, SLVT share, grid
track share, scan chains, scan shift simulation, four-state reset
simulation, bump feed points, SRAM view generator, hand-off view
checks) run on the final layout, and each is seen to fail on a
laid-in fault.

Release 1.1 adds the following. The register file changes are
patches in `eco/` that make applies to a copy of the frozen sources;
nothing under `rtl/`, `flow/` or `constraints/` changed, and 1.0's flow
rebuilds its final DEF to the byte. The patched copy is synthesized
with the frozen script, and the ECO (`make eco-layout`) copies the
changed registers' fan-in cones into 1.0's routed database, sweeps the
old ones, repairs the touched paths, places the new cells among the
locked 1.0 cells, routes the changed nets, and writes fill and the
GDS. The ECO level has its own sign-off configuration with the frozen
layout, its generated exceptions and its bounds, its own hand-off views
in `views/eco1/`, and the bench runs of the interface specification's
1.1 revision section. The review findings E1 to E5 of the ECO plan each
have a cover in the design review. From 1.1 on, every bench run also
asserts that no read of a VC's tail or route store passes its last
entry (seen to fail on a laid-in fault, `make store-index-bad`), each
hand-off timing model of both revisions is compared with flat timing of
the routed block (`make timing-model-compare`, within 1.23 ps with the
top's 5% derate), and the clock insertion check reports `reg_clk`.

Release 1.2 adds the derivative `palmas_rtr_vc2`: sources from 1.1's
with patches in `vc2/` applied to a copy in `build/vc2/src`, its own
design file, flow settings, feed points, sign-off configuration and
hand-off views in `views/vc2/`, the shared flow, check and hand-off
scripts taking each level's names with 1.0's as defaults, and its
chain in CI beside the other levels'. The interface specification has a
1.2 section, the specification a section 12 with the derivative's
measured size and floorplan, and the design review rows D1 to D4. The
review of 1.1's extraction found that the kit's ten-level rules, read
against the seven-layer technology, take wrong tables; the technology
script was right, and the derivative extracts with its copy everywhere
(run record "Extraction rules of the stack").

## Open

- Hold at FF is met by 2.5 ps in 1.1 (3.0 ps in 1.0), on grant inputs
  into buffer SRAM read ports that the ECO did not change.
- The clock slew at TT reaches 52.1 ps of the 60 ps limit in 1.1 (35.1
  ps in 1.0), at the new write-data flops, which hang on the leaf
  buffers of their neighbours; the `reg_clk` skew to its registers is
  12.5 ps at SS (1.0 ps in 1.0), reported against no limit.
- The ECO's incremental global route reported an overflow of 15 gcell
  edges before its reroute passes and gives no figure after them; the
  detailed route ended with 0 violations.
- The mutant runs of every revision leave one control survivor in the
  register port (`rtr_csr_port.sv` line 62). No test kills it; a proof
  in CI (`make csr-port-mutant-proof`) shows that it is never seen at
  the ports from a reachable state (run record "Register port
  mutant"). On the same line, `!acknowledge_sync` stuck at 1 is caught
  by the port's own assertion, and without the RTL's assertions by the
  register port bench at the pins (`make csr-port-pins-bad`, run record
  "Register port at the pins"), but not by the testbench that the
  sign-off command runs.
- A driver written for 1.0 behaves differently on 1.1 when it sets
  unused `IRQ_ENABLE` bits or clears the error counts by writing 0
  (integration notes, section 1.4).

These limits of release 1.0 stand:

- Global routing ends with no overflow, but its iterations still pass
  one to four gcell edges at the pin-edge corners of the port 0 and
  port 7 SRAM columns (run record "Global route overflow"). No flow
  change was made for it, so the edge can come back with another
  placement.
- The route ECO still pads about 190 SRAM inputs of the grant paths,
  since most buffer SRAMs land 5 to 20 ps late at SS after routing, and
  hold at FF is met by 3.0 ps. The block was not timed flat inside a
  top.
- The hand-off Liberty models carry no on-chip-variation derate and
  drop the exceptions between `clk` and `reg_clk` (integration notes,
  known limits).
- Synthesis warns that reads of a VC's 43-entry tail and route stores
  can pass the end. From release 1.1 the bench asserts in every run
  that no read passes the last entry (design review, R15); release
  1.0's own bench has no such assertion.
- Data registers such as `xb{p}_data` are not reset; the interface
  specification (section 3) now says so, and the receiver reads them
  only under their valid flag (design review, R14).

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command: reference model test, the register port mutant proof, the register port bench at the pins and their failing cases, the function checks of the sign-off command (design, bench, coverage, mutants), synthesis and placement at full size, placed timing and the early sign-off run, the flow to the routed GDS, equivalence of the routed netlist with the RTL, the track report, the layout checks of the sign-off command, and the project's own checks; then for release 1.1 the ECO through detailed routing, equivalence of the ECO netlist with the patched RTL, and the early and layout checks of level `palmas_rtr_eco1`. `.ci/run` calls it and runs beside it the function checks of `palmas_rtr_eco1` (design, bench, coverage, mutants) and the chain of `palmas_rtr_vc2` (`make vc2-ci`: function checks, flow through detailed routing and GDS, placed timing, early and layout sign-off runs, equivalence, track report and the project's checks); sign-off runs on a layout take one at a time |
| `make signoff` | The flow to GDS, the ECO, the derivative's flow, the hand-off views of all three revisions, the frozen list check, the whole sign-off runs of `palmas_rtr`, `palmas_rtr_eco1` and `palmas_rtr_vc2` one after another, and beside them the project's own checks and the timing model comparisons of every level; about 4.5 hours from an empty build folder (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_ARGS=--release` applies the release bars, and the sign-off command takes the two only in separate runs) |
| `make handoff` | The flow to GDS and the hand-off views in `build/handoff`; `make views` also copies the LEF and Liberty into `views/` |
| `make own-checks` | The project's own checks on the final layout, each with its laid-in faults; a failure not in `signoff/pending` fails |
| `make flow-final` | Synthesis, floorplan, placement, clock tree, routing, route ECO and GDS into `build/flow`; a stage reruns when the content of its inputs changes |
| `make flow-route-eco` | The route ECO alone, from the database saved before it, and the stages after it |
| `make eco-layout` | The patched sources, their synthesis and the ECO on 1.0's final layout into `build/eco1` |
| `make eco-views` | The 1.1 hand-off views in `build/eco1/handoff`, with the LEF and Liberty copied into `views/eco1/` |
| `make eco-frozen-check` | Compares `signoff/palmas_rtr_eco1.frozen.toml` with the changes the ECO wrote (`make eco-frozen` renews it) |
| `make eco-own-checks` | The project's own checks on the ECO layout, with the store index fault |
| `make eco-equivalence` | Equivalence of the ECO netlist with the patched RTL |
| `make eco-picture` | The ECO layout picture with the ECO's cells marked |
| `make store-index-bad` | The bench with a laid-in store index fault, which the assertions must catch |
| `make timing-model-compare` | Each hand-off timing model against flat timing of the routed block at its corner (`HANDOFF_DIR=build/eco1/handoff` for 1.1); `timing-model-compare-bad` shows it failing on a laid-in fault |
| `make vc2-TARGET` | Any flow, check or hand-off target on the two-VC derivative, in `build/vc2` (for example `vc2-flow-final`, `vc2-handoff`, `vc2-own-checks`, `vc2-ci`); `make vc2-views` copies its LEF and Liberty into `views/vc2/` |
| `make csr-port-mutant-proof` | The proof that the register port's surviving mutant is never seen at the ports, for releases 1.0, 1.1 and 1.2; `csr-port-mutant-proof-bad` shows it failing on a visible mutant |
| `make csr-port-pins` | Register accesses back to back at the pins of releases 1.0, 1.1 and 1.2, at the specified clocks and four other clock ratios, each response checked against the register contents; `csr-port-pins-bad` shows the bench failing on a register port mutation with the RTL's assertions off |
| `make model` | The protocol models, about 3.5 minutes (needs the Debian package `rumur`; not in CI) |

The build folder `build/` may be a link to a cache folder. Every result
is rebuilt from the committed files. Run make without `-j`: the flow's
own make is called from the stage rules and takes its job slots.

## Tools

The project needs the sign-off command `signoff` (the project's sign-off;
only its `SIGNOFF PASS` counts), OpenROAD with the OpenROAD flow scripts
and the ASAP7 platform, KLayout, Verilator, Python 3, Tcl with tcllib, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs
each step.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | The specification: structure, pipeline, clocking, budgets, physical plan and RTL freeze |
| doc/interface.rst | Ports, protocols, registers and collision outcomes |
| doc/integration.rst | Integration notes: views, pins, clock, port budgets, bumps, resets, scan, known limits |
| doc/release-1.0.rst | Release note of 1.0: contents, views, figures, known limits |
| doc/release-1.1.rst | Release note of 1.1: contents, views, figures, cost of the ECO, known limits |
| doc/design_review.rst | Review findings and the runs that cover them |
| doc/protocol_models.rst | The protocol models and what they found |
| runs/ | Run table and run records |
