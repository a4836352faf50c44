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

Figures come from the run named in the last column. Nothing is signed off
yet: only `SIGNOFF PASS` from the sign-off command counts as signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed, ideal clock | 1.35 GHz, WNS >= -37 ps at placement | see runs/ | |
| Port throughput (`bench_port_gbps`) | >= 345.6 Gb/s | not yet run | |
| Route latency (`bench_max_route_latency_cycles`) | <= 5 cycles | not yet run | |
| Cells (placed, no fill, decap or taps) | about 80,000 | see runs/ | |
| SLVT share | <= 28% | see runs/ | |
| Insertion delay at SS | <= 380 ps | not yet run | |
| Grid share of M6 and M7 tracks | <= 30% | not yet run | |
| Static IR drop | <= 3% | not yet run | |

## Status

Open items are listed in `signoff/pending`.

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command: reference model test, sign-off checks of the design and the testbench, synthesis, floorplan and placement at full size, the floorplan check, placed timing and the early sign-off run on the placed design |
| `make flow-place` | Synthesis, floorplan and placement into `build/flow` |
| `make model` | The protocol models (needs the Debian package `rumur`; not in CI) |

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
