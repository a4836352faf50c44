..
   ------------------------------------------------------------------
   plan.rst
   Palmas-RTR specification and implementation plan
   ------------------------------------------------------------------

==========================
Palmas-RTR specification
==========================

1 Design
========

Palmas-RTR is the input unit of the torus router in each accelerator
chip of a 16 x 16 x 16 pod. It receives 256-bit flits on eight input
ports, buffers them per virtual channel (VC) in SRAM, computes each
packet's route from a per-port route table, and presents routed flits
to the switch allocator and crossbar of the neighbour block. A
coordinate engine rebuilds the route tables after the optical circuit
switches re-patch the torus wraparounds, and a drain controller moves
all eight ports to the new tables in one cycle. Software reaches the
unit through a request/acknowledge register port on its own clock.

The external behaviour (ports, protocols, registers, route table and
route compute, collision outcomes) is given in the Palmas-RTR interface
specification. This document gives the structure, the pipeline, the
clocking and the physical plan, with the sizes and margins derived.

The block is one flat level, ``palmas_rtr``, in SystemVerilog, closed
on ASAP7 with a metal stack that ends at M7. Its units are listed in
the following table.

=================== ======================= ========= =====================================================
Unit                Module                  Instances Function
=================== ======================= ========= =====================================================
Input port          ``rtr_port``            8         Link receiver, VC buffer, head registers, route
                                                      compute, switch interface, credit return
Link receiver       ``rtr_link_rx``         8         Input register, flit checks, buffer write, bypass
VC buffer           ``rtr_vc_buffer``       8         Four SRAM slices, per-VC pointers, occupancy, credits
Head registers      ``rtr_head_regs``       8         Head flit of each VC in flops, refill
Route compute       ``rtr_route``           8         Tables 0 and 1, lookup on arrival, two route stages,
                                                      route store, request registers
Switch interface    ``rtr_switch_if``       8         Grant decode, same-cycle read address, output
                                                      register
Coordinate engine   ``rtr_coord_engine``    1         Shadow table entries, one a cycle
Drain controller    ``rtr_drain``           1         Quiesce, epoch register, swap
Register file       ``rtr_csr``             1         Registers and error counters in the core domain
Register port       ``rtr_csr_port``        1         Register domain side of the handshake
Wrappers            ``rtr_sram_2p_128x64``            SRAM macros, clock-gating cell and synchronizer
                    ``rtr_sram_1p_256x32``
                    ``rtr_clock_gate``
                    ``rtr_sync``
=================== ======================= ========= =====================================================

2 Sizing
========

``VCS``, the number of VCs per port, is a parameter of ``palmas_rtr``
from 2 to 6. It is chosen so that the placed cell count (fill, decap
and taps excluded, after hold repair) comes nearest 80,000. The
synthesized and placed counts for each value tried are kept in the run
table, and the choice is recorded in section 2.1.

Each VC owns ``128 / VCS`` of the port's 128 slots, and the lower
``128 mod VCS`` VCs own one slot more. Most flops scale with ``VCS``
through the head registers (257 bits a VC), so the port's flop count
is about 256 x ``VCS`` + 256 (output register) + 262 (input register)
+ 512 (route store) + pointers and counters.

2.1 Choice
----------

``VCS`` is 3. Each value was taken through synthesis, placement,
clock tree and hold repair on the same flow, with the results in the
following table (cells exclude macros, taps, fill and decap).

===== ============ ================= ================= ============
VCS   Synthesized  Placed            After tree and    Hold cells
                   (before tree)     hold repair
===== ============ ================= ================= ============
4     72,135       86,327            92,814            5,756
3     66,193       78,379            83,068            3,837
2     56,989       68,727            72,630            3,341
===== ============ ================= ================= ============

At 3 the count lies 3,068 above 80,000, against 12,814 above at 4 and
7,370 below at 2. Most of the hold cells pad the link inputs, whose
minimum input delay of 0 counts from the registers' mean clock arrival.
Each VC then owns 43, 43 or 42 slots.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are listed in the following table.

=========== =========== ================ ============== =======================================
Clock       Port        Period (func)    Period (shift) Domain
=========== =========== ================ ============== =======================================
``clk``     ``clk``     0.7407 ns        10 ns          Everything but the register port's side
``reg_clk`` ``reg_clk`` 5.0 ns           10 ns          Register port request and acknowledge
=========== =========== ================ ============== =======================================

The two clocks are asynchronous. Uncertainty is 22 ps for setup and
8 ps for hold on every clock in every mode. Wide registers that load
rarely (input data, head registers, output register) are clocked
through integrated clock-gating cells (``rtr_clock_gate``), whose test
enable is ``scan_en``.

3.2 Resets
----------

``rst_n`` resets the core domain and ``reg_rst_n`` the register
domain. Each passes a two-flop synchronizer into its own domain and
another into the other domain, and every register with a reset
takes the synchronized reset synchronously, because the kit's scan flops have no
reset pin. In scan mode the pin replaces each synchronized reset.

A reset must be held for at least 4 reg_clk cycles (20 ns). The
longest path it must clear is the synchronizer into the register
domain: two reg_clk edges to pass the synchronizer, one for the
handshake registers to take it, and one more because the pin is not
aligned to the clock. In the core domain the same 20 ns is 27 clk
cycles, against the 3 that the core's synchronizer and registers need.
What each reset does alone is given in section 3 of the interface
specification.

3.3 Modes
---------

The modes are ``func`` (``scan_en`` = 0, ``scan_mode`` = 0) and
``shift`` (both 1, both clocks at 10 ns, only the scan ports
budgeted). Full scan is inserted after synthesis: every flop becomes a
scan flop after the floorplan, and the flops are stitched by location
after global placement into 32 chains, chains 0 to 30 on ``clk`` and
chain 31 on ``reg_clk``. No chain ends on a synchronizer's first
stage.

4 Input port
============

4.1 Pipeline
------------

The port's pipeline is shown in the following table, with cycle 0 the
cycle in which a head flit is on the link pins.

===== ==================================================================
Cycle Work
===== ==================================================================
0     Flit captured by the input register at the end of the cycle
1     Buffer write to the VC's write slot in all four slices, bypass
      into the head register, table address from the input register
2     Table data (218 ps), route stage 1: direct and wraparound costs
      per dimension
3     Route stage 2: cost compares, output port and dateline class,
      request register
4     Request on ``sa{p}_req``, route store write from a copy of the
      result
===== ==================================================================

Route compute reads the configuration copy of the head's own table,
which the coordinate engine loads when a rebuild of that table starts
(interface specification, section 4.2). In cycle 1 the head's epoch
bit selects one of the two copies, and its ring masks and own
coordinates are registered at the end of the cycle beside the table
select, so both route stages of a head see the values of its table. A head that reaches the front of its VC while its
route store write is still pending takes the route from the copy of
the stage 2 result.

Every head is looked up as it arrives, whether its VC is empty or
not, so each table has one reader, at most one lookup a cycle and no
arbitration. The 4-bit result is kept in a route store of flops beside
the head's buffer slot (128 x 4 bits a port) and read when that head
reaches the front of its VC. A packet queued behind another needs no
second lookup, and a VC loses at most one cycle between packets.

4.2 Buffer and head registers
-----------------------------

Each flit is written to its VC's write slot in all four 64-bit slices
at one address, and keeps its slot until it leaves on the crossbar.
The head register of each VC holds a copy of the VC's oldest flit that
has not been granted. It is filled in one of two ways.

* Bypass. When the arriving flit is the VC's oldest ungranted flit,
  it is loaded from the input register in the cycle it is written.
* Refill. A grant reads the slot behind the granted flit in the same
  cycle, and the read data is loaded one cycle later.

A slot is never read in the cycle in which it is written, because the
bypass serves that case.

4.3 Switch interface
--------------------

A grant in cycle t selects the granted VC's head register for the
output register, which drives ``xb{p}_*`` in cycle t+1. When that VC
was also granted in cycle t-1, its head register is still refilling,
and the output register takes the SRAM read data directly. The same
grant selects the VC's precomputed next read slot as the read address
of all four slices.

5 Route tables, rebuild and drain
=================================

Entry format, rebuild, route compute and drain are specified in
sections 5 and 6 of the interface specification. The coordinate
engine writes entry g of the eight shadow tables in one cycle and
withholds the write in any cycle in which a port looks up its shadow
table. The drain controller holds the epoch register, which feeds all
eight ports, so the swap changes every port's epoch in one cycle.
The coordinate engine also holds the two configuration copies of the
tables, 21 bits each, and sends both to every port.

6 Register port and crossing
============================

``rtr_csr_port`` captures a request into holding registers in the
register domain and raises a request level, which a synchronizer
carries into the core domain. ``rtr_csr`` performs the access, holds
the read data and raises an acknowledge level back. The request and
then the acknowledge fall again, so the idle state of both flags is
their reset state. The held address, data and read data cross as
qualified data and are stable until the handshake closes. Each
crossing path is bounded by ``set_max_delay`` of 0.74 ns, one core
period, with ``-ignore_clock_latency``.

7 Timing budgets
================

The port budgets leave the following time inside the block, at the
slow corner with 22 ps of setup uncertainty and before the 5% OCV
derate.

===================================== ========= ===========================================
Path                                  Inside    Derivation
===================================== ========= ===========================================
Link input to input register          397 ps    740.7 - 300 - 22 - 22 (flop setup)
Grant to buffer read address          294 ps    740.7 - 370 - 22 - 55 (SRAM setup, +10%)
Grant to output register              327 ps    740.7 - 370 - 22 - 22
Output register to ``xb``, ``sa``     349 ps    740.7 - 370 - 22
Credit register to ``lnk{p}_credit``  389 ps    740.7 - 330 - 22
===================================== ========= ===========================================

The grant paths are the block's tightest, and pipelining cannot
remove them because the grant must address the buffer in the cycle it
arrives. The buffer SRAMs therefore sit within about 80 um of their
port's grant pins, and the output register of each port sits beside
its south pins.

8 Physical plan
===============

8.1 Technology
--------------

A script builds the seven-layer technology at build time from the
installed ASAP7 platform. It deletes V7, M8, V8 and M9 from the
technology LEF, the RC settings, the extraction rules, the router's
layer settings and the grid script, and changes nothing else. Signals
and the grid share M1 to M7, and no shape lies above M7.

8.2 Outline
-----------

The die is a rectangle with a width-to-height ratio of 1.8, sized so
that standard cells and macros fill 62% of the core after synthesis.
The macros take 14,607 um2 (32 x 8.36 x 33.6 plus 16 x 8.36 x 42).
With the planned 11,000 um2 of cells the core is 41,300 um2, or 272.7
x 151.5 um. The outline follows the synthesized cell area and is
computed by the floorplan script. At ``VCS`` = 3 the cells take
9,959 um2, so the core is 267.08 x 148.50 um (39,662 um2) inside a die
of 269.24 x 150.66 um.

8.3 Floorplan
-------------

The die is divided into eight port slots along the south edge, ports
0 to 7 from west to east, between standard-cell strips at least 12 um
wide on the west and east edges. Each slot holds two columns of three
macros, a flit buffer SRAM, a second flit buffer SRAM and a route
table from south to north. The left column is mirrored (MY) and the
right one is not (R0), so all six macros face a standard-cell channel
in the middle of the slot. Neighbouring slots put their columns back
to back with a 1.5 um gap under a placement blockage, and a 4 um spine
between slots 3 and 4 carries the clock trunk.

The sixteen columns, two edge strips, six gaps and the spine take
170.8 um of the width, so each channel is (W - 170.8 um) / 8, or
12.7 um at the planned outline and 12.0 um at ``VCS`` = 3. Below
12 um the tables would move to a band of their own along the north
edge. A column is 113.2 um tall (109.2 um of
macros and two 2 um gaps). Under it a strip of 20 um holds each
port's head registers, output multiplexer, output and request
registers, and above it a strip of at least 12 um holds the
coordinate engine, drain controller and register file. At 151.5 um of
height that leaves 6.3 um of margin, and at the 148.50 um core of
``VCS`` = 3 the north strip is 15.3 um.

8.4 Power grid
--------------

The grid has M1 followpin rails doubled on M2, M5 vertical straps
every 5.4 um for each net and over every macro to reach its M4 pins,
and M6 horizontal and M7 vertical straps every 5.4 um for each net
(0.416 um and 0.544 um wide). The M7 straps are the block's supply
pins, fed by chip bumps of 16 um on a 40 um pitch for each rail, VDD
and VSS offset by 20 um in both directions. The grid takes at most 30%
of the tracks of M6 and M7 (18.7% and 23.1% as built). Static IR drop
is at most 3% on each rail, with each buffer SRAM taken as 2.0 mW and
each table SRAM as 0.6 mW (estimates). Because the bumps are the only
feeds, most of the drop is the current spreading out from under each
bump, which the M6 and M7 widths set, and the M2 rails carry the cells
in the channels to the nearest M5 strap.

8.5 Clock
---------

The ``clk`` pin sits at the centre of the south edge. The trunk runs
north up the central spine and branches east and west on M5 to M7
with a non-default rule. Each SRAM clock pin is clocked like the
register nearest it that takes its read data. The path of that
register from the last tree net ahead of its clock gate is copied with
buffers of the same strength in the same places, a clock gate by an
RVT buffer, and the last buffer stands at the SRAM's clock pin. The
SRAM then has the register's depth and share of wire and follows the
registers at every corner, which the grant paths into the SRAM read
ports need, since their hold and setup windows are a few tens of ps.
Where an SRAM still lands more than 5 ps from the register mean, its
first buffer moves to another tree net within 15 um, chosen on the
worse of the slow and fast corners. Insertion delay from the pin to
every flop and macro clock pin is at most 380 ps at the slow corner.

8.6 Threshold voltage
---------------------

LVT and RVT cells make up the design, and SLVT cells are used only
where timing needs them, at most 28% of instances.

9 Verification
==============

The self-checking testbench is written from the interface
specification by an engineer other than the RTL's author. Its runs and
the review findings they cover are listed in the design review table.
A Python reference model computes table entries and routes, and its
generator writes the expected data that the testbench reads. Two
Murphi models check the link and drain protocol and the port pipeline
before the RTL, as described in the protocol model notes.

10 Sign-off
===========

The sign-off command judges the level ``palmas_rtr`` in modes
``func`` and ``shift`` at the kit's SS, TT and FF corners with 5% OCV,
and each later level the same way. Items not yet met stand in the
pending list with their figures.

The sign-off ``antenna`` check is not applicable at any level. The
kit's technology LEF has no antenna rules, and neither the cell nor the
SRAM LEFs give antenna areas (no ``ANTENNA`` statement in any of them),
so the check has nothing to judge, and the sign-off report says "the
kit has no antenna rules". No antenna figure is claimed for any
release, and the targets tables give none.

11 RTL freeze
=============

The RTL and the SRAM and clock-gate models were frozen at commit
6ef8fc7, with ``VCS`` = 3. In the whole sign-off run at commit 1971377
the testbench covered 100% of the RTL's lines and branches, against the
90% required, with no exclusion, every testbench run passed, and the
mutants were caught at 100% and 95% (control). At the 62% starting utilization the outline
is a die of 269.24 x 150.66 um (40,564 um2) around a core of 267.08 x
148.50 um. A later RTL change needs a reason from a report, a review
or a failing test, and is listed here with that reason.

12 Two-VC derivative
====================

12.1 Function and sources
-------------------------

Release 1.2 is the block at ``VCS`` = 2, the level ``palmas_rtr_vc2``
with the top module of the same name. It has release 1.1's function
(write-back error counts, ``STATUS[10]`` and ``IRQ_ENABLE[2]``), and
``ID`` reads 2 in bits 3:0 and 1 in bits 7:4. The tables, coordinate
engine, drain controller, register port, clocks, modes, pipeline and
port budgets are those of release 1.1. The interface specification
gives the port widths at 2 VCs and the handling of a VC number of 2 or
more, which is a protocol error since the VC fields stay 3 bits wide.

The sources are those of release 1.1: release 1.0's RTL with the patches
of release 1.1 applied to a copy, and then the derivative's own patches,
which rename the top and set its ``VCS`` to 2. The benches cannot
override a parameter, and the views of both variants must be able to
sit in one library, so the derivative is a module of its own. Releases
1.0 and 1.1 build from the same files as before, and their final DEFs
rebuild to the byte.

The following table lists what changes with ``VCS`` inside a port.

======================== ================ ================
Item                     ``VCS`` = 3      ``VCS`` = 2
======================== ================ ================
Slots a VC               43, 43, 42       64, 64
Tail and route store     43 entries       64 entries
Slot index               6 bits           6 bits
Head flits in flops      3 x 257 bits     2 x 257 bits
Credit and request ports 3 bits a port    2 bits a port
Route port field         9 bits a port    6 bits a port
======================== ================ ================

At 2 VCs every store has 2^6 entries, so no slot index can pass the end
of a store (finding R15).

12.2 Size
---------

The requirements put the block at 2 VCs about a third below 80,000
cells. Only the head flits, VC state, credit counters and request logic
scale with ``VCS``. The buffers, stores, tables and the 48 macros
(14,607 um2) do not, so the count falls by about a tenth and the die by
about a twentieth. The following table gives the counts of the sizing
trial of section 2.1 at ``VCS`` = 2 and those of the derivative's own
first layout, with cells that exclude macros, taps, fill and decap.

=================================== ============ ============ ============ ============
Layout                              Synthesized  Placed       After tree   Routed
                                                              and repair
=================================== ============ ============ ============ ============
Sizing trial, release 1.0 RTL       56,989       68,727       72,630       \-
Derivative, release 1.1 RTL         58,989       70,365       74,437       78,762
Release 1.0 at ``VCS`` = 3          66,193       79,030       83,324       88,602
=================================== ============ ============ ============ ============

The derivative carries release 1.1's register file and about 2,000
cells more than the trial. It is planned at 74,000 cells after the tree
and hold repair, 2% above the 73,000 of the first plan, and the locked
cell value of its level is twice the first plan's figure.

12.3 Outline
------------

The first synthesis of the derivative gives 8,655 um2 of cells. With
the macros the core is (8,655 + 14,607) / 0.62 = 37,519 um2, which the
floorplan script rounds to whole sites and rows as 259.90 x 144.45 um
at 1.8 to 1, inside a die of 262.06 x 146.61 um (38,421 um2). That is
5.3% less die than release 1.0's 269.24 x 150.66 um.

12.4 Floorplan
--------------

The derivative keeps the slot arrangement and data flow of section 8.3.
The sixteen columns, six gaps and the spine take 146.8 um of the width,
so the two edge strips and eight channels share 115.3 um of the die. The
channels keep the 12 um of release 1.0, because the SRAM pins on each
channel are the same at 2 VCs, and the edge strips narrow to 8 um, which
hold the link pins, their input buffers and the input registers. The
channel is (W - 162.8 um) / 8 less one site, 12.31 um at the derivative's
die. The east strip is 8.49 um, the site grid taking the rest.

In height the columns take 113.28 um. The south strip narrows from
20 um to 16 um, since each port now keeps two head flits in flops
instead of three, and the north strip is then 17.1 um, above its
minimum of 12 um. The derivative's floorplan check has its own
thresholds: macros at least 8 um from every edge with pins and channels
of at least 12 um. Release 1.0's thresholds stay as they are.

The plan was judged at global routing. The router's extra iterations
ended with no gcell edge over capacity, and the last edge to clear was
at the pin edge of port 0's west column in the 2 um gap between its
buffer SRAMs, the place that release 1.0's run record "Global route
overflow" describes. The trials of the run record "Two-VC derivative,
first full pass" with wider macro gaps also ended with none. The
alternatives of a narrower channel or a wider aspect were therefore not
needed.

12.5 Parasitics
---------------

Every level extracts with the seven-layer platform's copy of the kit's
extraction rules, at sign-off and in its hand-off and project checks.
The kit's ten-level file must not be read against the seven-layer
technology: the extractor then takes 20 of the 35 over-under tables of
an M1 to M7 layout from other patterns, and the wires lose about 4% of
their capacitance (median over nets), as the run record "Extraction
rules of the stack" shows. Releases 1.0 and 1.1 were first signed off
with the kit's file. From release 1.2 on, their sign-off
configurations, SPEF and timing models use the copy as well, on the
same layouts, and the figures of both readings are given in the README
and the integration notes.

12.6 RTL freeze
---------------

The derivative's sources are frozen at commit 870ecb7: release 1.0's
RTL and benches with release 1.1's patches and the four patches of the
derivative's folder (top at ``VCS`` = 2, bench set-up, the ID and
link flit checks, and the route store slot walk). The whole sign-off
runs at 870ecb7 and at 2556ee7 read exactly these sources. The outline
frozen with them is the die of 262.06 x 146.61 um (38,421 um2), and the
specification's limits hold it at 38,450 um2 at most. A later change
needs a reason from a report, a review finding or a failing test, goes
into the derivative's patch folder as a patch of its own, and is listed
here with that reason. None has been made.

13 Release 1.3: hold margin and spare cells
===========================================

13.1 Scope
----------

Release 1.3 is a physical ECO on the routed layout of release 1.1,
signed off as the level ``palmas_rtr_eco2`` under the limits of
``palmas_rtr``. The patched sources, netlist and benches of release 1.1
are used unchanged, and ``ID`` reads as in release 1.1. The ECO adds
hold margin on the grant paths into the buffer SRAMs and places spare
cells for later fixes in metal and via layers only, so that the layout
can serve as the chip's base layers.

Release 1.1's figures below are read per endpoint from its release run
with the seven-layer rules (run record "Release runs of 1.0 and 1.1
with the seven-layer rules"). The SRAMs have typical views only and
are timed with twice the derate and with checks 10% longer (50 ps taken
as 55 ps), so every slack at an SRAM pin is an estimate.

13.2 Hold target
----------------

Every hold check of both modes at every corner must have at least 6 ps
of slack, with the 8 ps of hold uncertainty of section 3.1 still
applied, and setup must be met at every corner. The sign-off command's
closing notes report that flat timing in a top read the hold paths of
another ASAP7 block 4 to 6 ps worse than that block alone. This block
has not been timed inside a top, so it keeps that margin itself. The
margin is never bought with a smaller uncertainty, a changed port
budget or a changed SRAM derate.

In release 1.1 the worst hold is +26.1 ps at SS, +16.4 ps at TT and
+3.3 ps at FF, and the worst setup +9.3 ps at SS. At FF 14 endpoints
lie below 6.0 ps, 25 below 7.5 ps and 65 below 10 ps, with the same
slack in both modes, so one set of changes serves both. Of the 65, 62
are read pins of buffer SRAMs and the other three have 8.5 ps or more.

13.3 Grant-to-SRAM pins
-----------------------

A grant selects the read address and read enable of its port's four
buffer SRAMs (``fakeregfile_128x64``) in the cycle it arrives (section
4.3), so these pins see the grant inputs both early at FF and late at
SS. They form the two classes given in the following table.

================= ===== =========== =========== ========== ===============
Pin class         Pins  Worst hold  Worst setup Pins below Their own setup
                        at FF (ps)  at SS (ps)  6 ps at FF at SS (ps)
================= ===== =========== =========== ========== ===============
``raddr_in[6:0]`` 224   +3.3        +9.3        11         +20.2 to +46.2
``ren_in``        32    +3.5        +9.3        3          +19.8 to +45.8
================= ===== =========== =========== ========== ===============

The worst setup of each class belongs to other pins (read address bit 4
of port 3's third SRAM, read enable of port 2's first), which have 14.2
and 17.8 ps of hold at FF, so no pin is short of hold and tight in
setup at once. No other SRAM pin is driven from a grant. The route
table SRAMs (``fakeram7_256x32``) take their inputs from the input
register and the coordinate engine, and they and the buffer SRAMs'
write pins have 11.6 ps of hold or more.

13.4 Steps of the kit
---------------------

With 5% OCV a delay added to a path gains 0.95 of its FF delay in hold
and costs 1.05 of its SS delay in setup. The following table gives the
steps of the kit's ``BUFx2`` from the NLDM tables of the three threshold
voltages (mean of rise and fall, 12.5 ps of input slew), at 1.5 fF and
at 5 fF, the input capacitance of an SRAM read pin. Over input slews of
10 to 15 ps the delays move by less than 10%.

================== ============= ============= ======= ======= ========
Step               Delay at FF   Delay at SS   Hold    Setup   Setup
                   1.5 / 5 fF    1.5 / 5 fF    gained  lost    lost per
                   (ps)          (ps)          at 5 fF at 5 fF ps held
================== ============= ============= ======= ======= ========
New BUFx2, SLVT    11.4 / 15.3   18.6 / 26.1   14.6    27.5    1.9
New BUFx2, LVT     13.0 / 17.4   22.4 / 31.4   16.5    32.9    2.0
New BUFx2, RVT     15.5 / 20.6   28.9 / 40.1   19.6    42.1    2.1
Swap SLVT to LVT   1.6 / 2.1     3.8 / 5.2     2.0     5.5     2.8
Swap SLVT to RVT   4.1 / 5.3     10.3 / 14.0   5.0     14.7    2.9
Swap LVT to RVT    2.5 / 3.2     6.5 / 8.8     3.0     9.2     3.0
================== ============= ============= ======= ======= ========

A swap keeps the footprint and pin shapes (the kit's threshold voltages
differ only in implant layers) and costs the most setup for each ps of
hold, but in small steps. The fastest new buffer adds far more hold
than a pin needs. Input slews at SS exceed 12.5 ps, so the setup costs
above are the least to expect.

13.5 Windows and order of changes
---------------------------------

A pin needs (6.0 - hold) / 0.95 of added delay at FF, and its own setup
allows setup / 1.05 at SS. Of the pins below 6 ps, a read address needs
up to 2.9 ps at FF and allows 19.3 to 44.0 ps at SS, and a read enable
needs 1.2 to 2.7 ps and allows 18.8 to 43.7 ps. A swap of a pin's own
SLVT driver to LVT thus suffices above about 4 ps of hold, and to RVT
for every such pin. A new SLVT buffer fits only where the setup exceeds
27.5 ps with room for the estimate's error, which leaves out the pins
at 19.8 and 20.2 ps.

The ECO's own timing reads sign-off's extraction of release 1.1 for
every net that it does not change, but it times both corners in one
session and takes another reference register for the port budgets, so
its hold differs from sign-off's by up to 1.3 ps a pin. That is as much
as the margin being bought. The ECO therefore predicts each pin's slack
as sign-off's slack of release 1.1 plus the change of its own slack,
on every endpoint with less than 12 ps of hold at FF (156) or 25 ps of
setup at SS (174), and on every hold-watched pin for setup too. Changes
are chosen on that prediction in the following order.

#. A cell on the short pin's hold path takes the next slower threshold
   voltage, starting from the pin and working back to the path's start
   (the pin's own driver first, such as the ``BUFx2`` cells
   ``sram_hold_*`` of release 1.0's route ECO). A step is kept only if
   the pin gains hold and no watched pin falls below 6.8 ps of hold or
   6 ps of setup, or further below where it already was. The steps
   repeat until the pin reaches 6.8 ps or no cell can step.
#. Where the steps fall short, a new ``BUFx2`` (SLVT, then LVT, then
   RVT) drives the short pin alone, standing at the pin, and the
   smallest that reaches 6.8 ps is kept if its own pin keeps 4 ps of
   setup. Moving the pin's load behind the buffer speeds the shared
   driver, and so its siblings, which may lose up to 6 ps of hold here.
#. The steps of item 1 then run again, and win that hold back on the
   shared path, whose setup the lighter load has raised. Items 1 to 3
   repeat up to three times.

The drivers of the 14 pins below 6 ps and the first step for each are
given in the following table.

========================================= ==== ==================================
Driver of the short pin                   Pins First step
========================================= ==== ==================================
``BUFx2`` or ``INVx2`` SLVT of fanout 1   7    Swap to LVT or RVT
``BUFx2`` RVT of fanout 1                 1    New SLVT ``BUFx2`` at its input
``BUFx12f``, ``BUFx6f`` or ``INVx8`` SLVT 6    Swap on the hold path's own branch,
of fanout 4 (the four slices)                  else a new ``BUFx2`` at the pin
========================================= ==== ==================================

The worst pin is read address bit 1 of port 7's fourth SRAM
(``u_port7.u_buffer.u_slice3.u_macro/raddr_in[1]``), with +3.3 ps of
hold at FF and +37.3 ps of its own setup at SS. It needs 2.9 ps of
delay at FF and allows 35.5 ps at SS. Its driver
``sram_hold_15431594``, a ``BUFx2`` SLVT, drives only this pin (5.2 fF,
13.6 ps of input slew in sign-off's hold report). An LVT swap gains
2.0 ps and leaves 5.3 ps, which is not enough. An RVT swap gains 5.0 ps
and costs 14.7 ps, for about 8.3 ps of hold and 22.6 ps of setup. A new
SLVT buffer would fit too (17.9 and 9.8 ps) but spends setup for
nothing, so the RVT swap is taken. The net has no other pin.

Port 7's read enables show the narrow case. One ``BUFx12f`` SLVT drives
all four, the second SRAM's enable with 4.3 ps of hold and 19.8 ps of
setup, the others with 12.1 to 13.8 ps of setup. A buffer at the short pin
would cost 27.5 ps, and an LVT swap of the shared buffer (about +1.7 and
-4.6 ps at its 22 fF) barely reaches 6 ps. In sign-off's hold report
the hold path comes from ``sa7_gnt_vc[1]`` through a branch of fanout 1
(``sram_hold_15131591``, a ``BUFx2`` SLVT, and an ``HB1xp67``) into the
``OA21x2`` ahead of the shared buffer. A swap there gives all four pins
hold and costs setup only on paths through that branch, whose room the
estimate must show.

13.6 Spare cells
----------------

Spare cells are placed in islands of 14 RVT cells, each named
``spare_K_ROLE`` with ``K`` the island's index from 0. The roles are
``tie`` (TIELOx1), ``inv0`` and ``inv1`` (INVx2), ``buf0`` and ``buf1``
(BUFx2), ``nand0`` and ``nand1`` (NAND2x1), ``nor0`` and ``nor1``
(NOR2x1), ``aoi`` (AOI21x1), ``oai`` (OAI21x1), ``xor`` (XOR2x1), and
``flop0`` and ``flop1`` (SDFHx1), all ``*_ASAP7_75t_R``, in 6.64 um of
row (1.79 um2). Every input of an island, the flops' clock, data, scan
input and scan enable included, is on the net ``spare_K_lo`` of its own
tie cell, 28 pins and 24.6 fF at SS against the tie cell's limit of
46.1 fF. Every output is left open, and the spare flops are on no scan
chain and no clock tree.

The islands lie on the centre line of each standard-cell region of
section 8.3, ceil(length / 30 um) to a region, at the centres of equal
segments. Every point of a region then lies within half its width plus
half the pitch of an island (Manhattan distance), as the following
table gives.

=================== ===== ============= ======= ===== =================
Region              Count Size (um)     Islands Pitch Distance bound
                                        each    (um)  (um)
=================== ===== ============= ======= ===== =================
Slot channel        8     12.0 x 113.2  4       28.3  6.0 + 14.2 = 20.2
West and east strip 2     12 x 113.2    4       28.3  6.0 + 14.2 = 20.2
Clock spine         1     4.0 x 113.2   4       28.3  2.0 + 14.2 = 16.2
South strip         1     267.08 x 20.0 9       29.7  10.0 + 14.8 = 24.8
North strip         1     267.08 x 15.3 9       29.7  7.7 + 14.8 = 22.5
=================== ===== ============= ======= ===== =================

That makes 62 islands and 868 cells, 1.0% of release 1.1's 90,665
standard cells (sign-off's placed count, without taps, fill and
decap). The spine between slots 3 and 4 holds port buffers, which lay
29.6 um from the nearest island without islands of its own. The
island plan takes the regions from the layout's macro edges, which
give the same counts, and leaves out only the 1.5 um gaps under
placement blockages. The islands are legalized among locked cells into
the sites of the removed fill and decap (7,349 um2, of which they take
111 um2), so an island can spread or shift. The check's bound is
therefore 30 um from every standard cell's centre to the nearest
island's centre (the mean of its cells' centres), 5.2 um above the
worst planned figure.

For a later fix, the island list gives each island's place and cells
and names, for each spare flop, the nearest leaf buffer of ``clk`` and
of ``reg_clk`` with no clock-gating cell ahead of it, with its
insertion delay at SS and free load (Liberty capacitance limit less
its load). A fix then never takes the wrong clock or a gated leaf.

13.7 ECO stages
---------------

The ECO runs the following stages on a copy of release 1.1's final
database.

#. Read sign-off's extraction and slack of release 1.1 with the
   seven-layer rules, from a run of its slack check, and remove the
   fill and decap.
#. Make the Vt steps of section 13.5. A Vt swap changes no pin and no
   wire, so it needs no routing.
#. Start incremental global routing, which would otherwise take the
   swapped cells' nets as changed and route them anew.
#. Add the buffers of section 13.5, and place and tie the islands in
   free sites with every other cell locked.
#. End incremental global routing and destroy the wires of every
   changed net.
#. Route the changed nets in detail in a stage of its own. The router
   loads the routed wires as they stand and routes only the nets
   without wires, but may move a wire in its way. The stage compares
   every net's wires before and after, lists those that moved, and
   stops if an unchanged net has lost its wires.
#. Insert fill, connect the supplies and write the GDS.

The route that the plan preferred, with every unchanged net held as
special wiring in a scratch session from the DEF and the new wiring
spliced into the patched DEF, was tried and did not work with this
router. Special copies of 96,000 nets' wires left 95,977 violations of
minimum area, end of line and corner spacing on the copies themselves,
the router moved 370 of the nets left free near the new cells while
it tried to clear them, and the spliced layout kept 118 real
violations and unrouted nets. The router's own mode moves only wires in
its way (124 nets, 4 of them clock leaf nets, in the released round),
and each round is judged by sign-off's extraction of its routed result,
never by the prediction that chose its changes.

13.8 Frozen layout and ECO targets
----------------------------------

The frozen table starts from release 1.1's final DEF and keeps the
ports, pins, pin order, outline, placement, clock tree and logic. Its
exceptions name the ``spare_*`` cells and their tie cells, which are
new logic, and any cell moved because its new size needs another site,
each with its reason. Vt swaps keep their footprint and need no entry.
The ECO's own targets are given in the following table. The bounds on
cells and nets are provisional and may be changed once, with the
reason, when the first ECO round has been read.

================= ========= ================================================
Sign-off figure   Target    Derivation
================= ========= ================================================
``hold_slack_ns`` >= 0.006  Section 13.2, both modes at every corner
``cells_added``   <= 900    868 island cells and up to 32 hold buffers
``cells_removed`` 0         No cell of release 1.1 is removed
``cells_resized`` <= 60     Vt swaps, about two for each of the 25
                            endpoints below 7.5 ps
``cells_moved``   0         Every cell of release 1.1 is locked
``nets_rerouted`` <= 200    62 tie nets, two for each hold buffer and the
                            nets that the router moves out of its way
================= ========= ================================================

13.9 Checks
-----------

Every check of ``palmas_rtr_eco1`` runs on the new level with release
1.1's patched sources and benches. These are the bench runs, coverage
and mutants, both equivalence checks, both modes at every corner,
drop, DRC, LVS, the scan shift simulation through release 1.1's chains,
the four-state reset simulation, and the slew, insertion delay, SLVT,
track, floorplan and timing model scripts. The spares drive nothing and
must change no compared point. Where a check reads them (as unclocked
registers, say), that item is listed with its reason and the spares
stay in.

The project's scripts that count flops (insertion delay and skew, scan
chains and the floorplan check's scan count) leave out ``spare_*`` by
name, with the reason in each script. The island check lists every island with its
place and cells, and fails unless each spare input is on its island's
tie net, each spare output is open, each spare flop is unclocked and on
no chain, and every standard cell lies within 30 um of an island. It is
seen to fail on a layout with one island removed.

Power at TT is reported beside release 1.1's 128.5 mW (0.20 mW of
leakage), to which the spares add 0.06 uW by the kit's mean leakage
at TT (an estimate). The hand-off views go under
``views/eco2/`` with the island list for the integration notes, and
their timing models cover ``shift`` as well as ``func`` at SS, TT and
FF, each compared with flat timing of the routed block.

CI extends release 1.1's chain through the new ECO's detailed route
and must stay under 120 minutes on a clean checkout, against the 52 to
56 minutes rehearsed with three chains.

14 Repaired route compute
=========================

14.1 Scope
----------

Releases 1.0 to 1.3 route every head with the live ``DIM`` and
``COORD``, so the re-patch order of the interface specification
(section 6) reroutes heads of the current epoch once software writes
the new slice's ring sizes and coordinates. Revision 2 gives each
route table a copy of both, loaded when its rebuild starts, and routes
each head with the copy of its own table (interface specification,
sections 4.2 and 5.3). The coordinate engine holds ``TWIST``,
``PATCH`` and ``DATELINE`` from the start of a rebuild as well, so
that a register write during a rebuild takes effect at the next one.
``ID[7:4]`` reads 2. Nothing else changes.

The repair is laid out at both sizes, as the levels in the following
table. Each is a new layout of its patched sources with the flow of
release 1.0 or of the derivative, not an ECO on a released layout, so
the scripts of the release 1.1 and 1.3 ECOs serve neither. The levels
have the specification's limits of ``palmas_rtr`` and
``palmas_rtr_vc2``, with hold at 0 ps or more. Release 1.3's hold goal
of 6 ps and its spare islands (section 13) are not carried over, since
the flows are unchanged, so a top must allow for the hold that flat
timing can lose (section 13.2).

======================= ==================== ===== ==========================
Level                   Top module           VCS   Sources
======================= ==================== ===== ==========================
``palmas_rtr_eco3``     ``palmas_rtr``       3     release 1.1 and the repair
``palmas_rtr_vc2_eco1`` ``palmas_rtr_vc2``   2     release 1.2 and the repair
======================= ==================== ===== ==========================

14.2 Sources
------------

The repair is a set of patches in ``eco3/`` on a copy of release 1.0's
sources, applied after release 1.1's patches and, for two VCs, after
the derivative's. One patch changes the coordinate engine, the port,
route compute and the ``ID`` field. The top module's wiring differs
between the two tops and has a patch for each. The bench patch adds
the runs that check routes across a re-patch. Releases 1.0 to 1.3 build
from the same files as before.

14.3 Logic
----------

The copies and the held configuration are 65 flops in the coordinate
engine, without reset, behind three clock gates. The copy of table t
loads on a rebuild start while the epoch is not t, and the held
``TWIST``, ``PATCH`` and ``DATELINE`` on every rebuild start. The
routed layouts hold 18,761 flops at three VCs and 16,385 at two, 65
more than releases 1.1 and 1.2 (run record "Repaired route compute
layouts"). The selection is a 2:1 multiplexer ahead of the existing
decode in cycle 1, selected by the input register's epoch bit, and the
route request stays 4 cycles after the head.

14.4 Outline
------------

The outline was frozen with the RTL of each base (section 11 and
section 12.6), so each level keeps its base's core in place of one
sized from its own netlist. The level's flow settings name the core,
and the floorplan check fails a layout whose core differs.

======================= ======================== ======================== ===========
Level                   Core                     Die                      Utilization
======================= ======================== ======================== ===========
``palmas_rtr_eco3``     267.08 x 148.50 um       269.24 x 150.66 um       62.5%
                        (release 1.0's)          (40,564 um2)
``palmas_rtr_vc2_eco1`` 259.90 x 144.45 um       262.06 x 146.61 um       62.1%
                        (release 1.2's)          (38,421 um2)
======================= ======================== ======================== ===========

Utilization is the synthesized cells and macros over the core at the
floorplan, against the plan's 62%, which the floorplan check holds to
within one point.
