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

![Routed layout](runs/final.png)

## Release 1.0

Release 1.0 is commit c4c5012, and it is signed off. The release
run, `make signoff SIGNOFF_ARGS=--release` in a clean checkout of that
commit, whose build folder was empty before its flow ran, ended
`SIGNOFF PASS` under the release bars with `signoff/pending` empty,
and the project's own checks passed in the same call (run record
"Release 1.0 run"). Its record check found the 18 figures of
`runs/signoff.csv`, written by the closing sign-off run at c38caa0,
unchanged; the release flow rebuilt that run's final DEF identical to
the byte. The commits after c4c5012 change only documents and run
records. The release note ([doc/release-1.0.rst](doc/release-1.0.rst))
lists what 1.0 contains.

## Targets and results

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

## Open

Nothing that the sign-off command judges is open. These limits stand:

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
  can pass the end; the pointers stay inside the VC's share by
  reasoning from the RTL, and no assertion checks it (design review,
  R15).
- Data registers such as `xb{p}_data` are not reset; the interface
  specification (section 3) now says so, and the receiver reads them
  only under their valid flag (design review, R14).

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command: reference model test, the function checks of the sign-off command (design, bench, coverage, mutants), synthesis and placement at full size, placed timing and the early sign-off run, the flow to the routed GDS, equivalence of the routed netlist with the RTL, the track report, the layout checks of the sign-off command, and the project's own checks |
| `make signoff` | The flow to GDS, the hand-off views, the whole sign-off run and the project's own checks; about 2 hours from an empty build folder (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_ARGS=--release` applies the release bars, and the sign-off command takes the two only in separate runs) |
| `make handoff` | The flow to GDS and the hand-off views in `build/handoff`; `make views` also copies the LEF and Liberty into `views/` |
| `make own-checks` | The project's own checks on the final layout, each with its laid-in faults; a failure not in `signoff/pending` fails |
| `make flow-final` | Synthesis, floorplan, placement, clock tree, routing, route ECO and GDS into `build/flow`; a stage reruns when the content of its inputs changes |
| `make flow-route-eco` | The route ECO alone, from the database saved before it, and the stages after it |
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
| doc/design_review.rst | Review findings and the runs that cover them |
| doc/protocol_models.rst | The protocol models and what they found |
| runs/ | Run table and run records |
