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

![Placed layout](runs/placed.png)

## Targets and results

The figures below come from commit 6ef8fc7 (placement, run 6 in runs/)
and commit 4135761 (testbench). The design is not signed off: it has not
been routed, and only `SIGNOFF PASS` from the sign-off command counts as
signed off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, placed, SS, ideal 380 ps insertion | 1.35 GHz, WNS >= -37 ps | WNS +12.7 ps, TNS 0 | run 6 |
| Grant to buffer read address, grant to flit output | met at 1.35 GHz | +28.1 ps, +18.5 ps | run 6 |
| Port throughput (`bench_port_gbps`) | >= 345.6 Gb/s | 345.6 Gb/s | workload run |
| Route latency (`bench_max_route_latency_cycles`) | <= 5 cycles | 4 cycles | every run |
| Cells, placed (no fill, decap or taps) | about 80,000 | 77,821 before the tree; 83,068 after tree and hold repair (run 3) | runs 3, 6 |
| Synthesized cells | under 160,000 | 65,126 | run 6 |
| Outline | 1.8 : 1, 62% starting utilization | core 266.33 x 147.96 um, 62.0% | run 6 |
| SLVT share | <= 28% | 11.9% (placed) | run 6 |
| Insertion delay at SS | <= 380 ps | not yet measured on a final tree | |
| Grid share of M6 and M7 tracks | <= 30% | not yet measured | |
| Static IR drop | <= 3% | not yet run | |
| Layers | nothing above M7 | technology has seven layers; no routing yet | |

## Status

Closed: the specification, the interface specification, the protocol
models, the reference model, the RTL at `VCS` = 3 with all 48 SRAM macros,
the testbench (eleven runs, all passing), mutants and coverage, the
constraints for `func` and `shift`, and the flow at full size through
placement with scan flops stitched into 32 chains.

Open: clock tree, routing, GDS, a whole sign-off run and the measurements
that only the routed design gives (insertion delay, grid track share, IR
drop). Open items of the sign-off command are listed in `signoff/pending`
once a whole run has been made.

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command: reference model test, sign-off checks of the design and the testbench, synthesis, floorplan and placement at full size, the floorplan check, placed timing and the early sign-off run on the placed design |
| `make flow-place` | Synthesis, floorplan and placement into `build/flow` |
| `make model` | The protocol models, about 3.5 minutes (needs the Debian package `rumur`, installed by `apt-get install rumur`; not in CI) |

The build folder `build/` may be a link to a cache folder. Every result
is rebuilt from the committed files.

## Tools

The project needs the sign-off command `signoff`, OpenROAD with the
OpenROAD flow scripts and the ASAP7 platform, Verilator, Python 3, Tcl
with tcllib, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), which also says which tool
runs each step.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | The specification: structure, pipeline, clocking, budgets and physical plan |
| doc/interface.rst | Ports, protocols, registers and collision outcomes |
| doc/integration.rst | Pin order, clock root, bumps, link layer and allocator conventions |
| doc/design_review.rst | Review findings and the runs that cover them |
| doc/protocol_models.rst | The protocol models and what they found |
| runs/ | Run table and run records |
