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

## Status

The design is not signed off. The whole sign-off run (`make signoff`)
at commit 1971377 ended `SIGNOFF FAIL`. Its only failure outside
`signoff/pending` was the record check, since `runs/signoff.csv` did not
exist yet; a recorded run of the checks that give the main figures wrote
it afterwards on the same layout. Only `SIGNOFF PASS` counts as signed
off. The items not met are listed in `signoff/pending`, each with its
figure and reason.

Closed: the specification, the interface specification, the protocol
models, the reference model, the RTL at `VCS` = 3 with all 48 SRAM macros
(frozen at commit 6ef8fc7, see the specification's section 11), the
testbench with coverage and mutants, the constraints for `func` and
`shift`, and the flow at full size through scan, clock tree, routing, a
hold ECO on the routed database, fill and the GDS on the seven-layer
stack. The project's own checks (floorplan, clock insertion, SLVT share,
grid track share, scan chains, scan shift simulation, four-state reset
simulation, bump feed points) run on the final layout and each is seen to
fail on a laid-in fault.

Open:

- Hold at the fast corner on grant paths into the buffer SRAMs' read
  ports (-14.0 ps on 48 endpoints). The SRAM clock branches are wire-heavy, so the hold
  and setup windows of these paths close at opposite corners. Moving
  those SRAMs' clocks a tree level earlier is the next step.
- Static drop with the kit's SRAM views: 3.34% on VDD and 3.07% on VSS against 3%. The locked
  limits give the specification's SRAM powers as `power.macro_mw`, which
  the sign-off command adds to the fake SRAM views' own energy tables,
  so each SRAM counts three to six times the specified power. With the
  energy tables removed (`make ir-spec-power`) the drop is 1.98% and 1.65%.
- Global routing ends with one gcell edge over the adjusted capacity
  at the edges of the macro columns, all with free tracks; detailed
  routing is clean.
- A stage is rebuilt by make when an input is newer, not when its
  content changed.
- The clock-insertion check reads about a third low with its own
  extraction; its figures below read sign-off's extraction.

## Targets and results

The figures below come from the whole sign-off run at commit 1971377
and from the project's checks on the same layout (run record "Whole
sign-off run"). The layout rebuilt in a second clean checkout was
identical to the byte.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, both modes, SS, TT and FF | slack >= 0 at 1.35 GHz | +6.2 ps (func, SS) | sign-off `slack` |
| Hold, both modes, SS, TT and FF | slack >= 0 | met at SS (+25.3 ps) and TT (+6.5 ps); -14.0 ps at FF on 48 endpoints (open) | sign-off `slack` |
| Port throughput (`bench_port_gbps`) | >= 345.6 Gb/s | 345.6 Gb/s | sign-off `bench`, `goals` |
| Route latency (`bench_max_route_latency_cycles`) | <= 5 cycles | 4 cycles | sign-off `bench`, `goals` |
| Cells | about 80,000 | 84,291 after the tree and repair; 89,952 instances after routing (fill, taps, decap aside) | flow, SLVT check |
| Synthesized cells | under 160,000 | 66,585 | sign-off `size` |
| Outline | 1.8 : 1, 62% starting utilization | die 269.24 x 150.66 um, core 267.08 x 148.50 um, 70.3% after routing | floorplan, sign-off `placement` |
| Insertion delay at SS | <= 380 ps | 331.2 ps (TT 257.4, FF 217.4) | clock check on sign-off's extraction |
| SLVT share | <= 28% of instances | 11.2% | SLVT check |
| Grid share of M6 and M7 tracks | <= 30% | 18.7%, 23.1% | track report |
| Static IR drop, each rail | <= 3% | VDD 3.34%, VSS 3.07% with the kit's SRAM views (open); 1.98% and 1.65% at the specification's SRAM powers | sign-off `ir`, `make ir-spec-power` |
| Layers | nothing above M7 | seven-layer technology, router 0 violations | sign-off `routing`, `drc` |
| DRC, LVS | no error beyond a stock block's | pass, pass | sign-off `drc`, `lvs` |
| Equivalence | routed netlist equal to the RTL | EQUIVALENT (exit 0) | equivalence job, sign-off `equiv`, `rtl` |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 100%, 100%; 100% and 95% | sign-off `coverage`, `mutants` |
| Clock-domain crossings | every crossing listed with its structure | pass | sign-off `crossings` |
| Scan | 32 chains, shift simulation through each | pass, 71 to 600 flops a chain | scan chain check, scan shift simulation |
| Reset | no control output unknown after reset | pass | four-state reset simulation |
| Power (TT, workload) | reported | 424.6 mW with the kit's SRAM views | sign-off `power` |

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command: reference model test, the function checks of the sign-off command (design, bench, coverage, mutants), synthesis and placement at full size, placed timing and the early sign-off run, the flow to the routed GDS, equivalence of the routed netlist with the RTL, the track report, the layout checks of the sign-off command, and the project's own checks |
| `make signoff` | The flow to GDS, the whole sign-off run, the drop at the specification's SRAM powers, and the project's own checks; about 1.5 hours |
| `make own-checks` | The project's own checks on the final layout, each with its laid-in faults; a failure not in `signoff/pending` fails |
| `make flow-final` | Synthesis, floorplan, placement, clock tree, routing, route ECO and GDS into `build/flow` |
| `make model` | The protocol models, about 3.5 minutes (needs the Debian package `rumur`; not in CI) |

The build folder `build/` may be a link to a cache folder. Every result
is rebuilt from the committed files.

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
| doc/integration.rst | Pin order, clock root, bumps and feed points, link layer and allocator conventions |
| doc/design_review.rst | Review findings and the runs that cover them |
| doc/protocol_models.rst | The protocol models and what they found |
| runs/ | Run table and run records |
