..
   ------------------------------------------------------------------
   integration.rst
   Notes for chip integration of Palmas-RTR
   ------------------------------------------------------------------

===============================
Palmas-RTR integration notes
===============================

1 Block
=======

Palmas-RTR is the input unit of the torus router. It is delivered as
one hard macro, ``palmas_rtr``, of 269.244 x 150.660 um on ASAP7 with
a metal stack that ends at M7. It takes 256-bit flits on eight input
ports, buffers them in 48 SRAM macros, routes each packet and presents
routed flits to the switch allocator and crossbar. Its behaviour at the
ports is given in the Palmas-RTR interface specification, and its
structure and clocking in the Palmas-RTR specification. The sizing
parameter ``VCS`` is 3, so every port has three VCs.

The block uses every layer from M1 to M7, and its abstract blocks all
seven over the whole die, so the top routes nothing across it.

Unless a figure names another run, it comes from the layout from which
``make views`` built the hand-off views (the hand-off layout), and from
the checks of section 1.2 on it.

1.1 Views
---------

The views are listed in the following table. Files under
``build/handoff`` are built and not committed, and the two committed
views are in ``views/``.

================== ============================================ ==============================================
View               File                                         Use
================== ============================================ ==============================================
Routed database    ``build/handoff/palmas_rtr.odb``             Assembly and ECO in the router
Routed DEF         ``build/handoff/palmas_rtr.def``             Assembly in other tools
GDS                ``build/handoff/palmas_rtr.gds``             Stream-out, chip DRC and LVS
Abstract           ``views/palmas_rtr.lef``                     Floorplan and routing of the top
Timing models      ``views/palmas_rtr_{SS,TT,FF}.lib``          Timing of the top in mode ``func``
Gate netlist       ``build/handoff/palmas_rtr.v``               Simulation, equivalence, timing with the SPEF
Physical netlist   ``build/handoff/palmas_rtr_physical.v``      LVS and power connection
Parasitics         ``build/handoff/palmas_rtr_{SS,TT,FF}.spef`` Timing of the netlist at each corner
Constraints        ``build/handoff/palmas_rtr_func.sdc``,       Block constraints of each mode, read with the
                   ``build/handoff/palmas_rtr_shift.sdc``       netlist and the SPEF
Technology script  ``build/handoff/make_platform.tcl``          Seven-layer platform from the installed kit
Pin order          ``build/handoff/palmas_rtr_pins.txt``        Side, layer and place of every pin
Track report       ``build/handoff/palmas_rtr_tracks.txt``      Track use per layer, grid share of M6 and M7
================== ============================================ ==============================================

The abstract holds the die outline, the 4,555 signal pins as laid out
(1,064 on M4, 1,213 on M5, 1,064 on M6 and 1,214 on M7) and
obstructions over the whole die on M1 to M7. Its ``VDD`` and ``VSS``
pins are not the whole M7 straps. Each is cut down to the strap
pieces under the bumps of section 5, 80 pieces for each rail, which
cover that rail's 680 feed points.

The timing models describe mode ``func`` at the corners of the
following table. Each was written from the routed database, the
hand-off SPEF of its corner and the functional constraints without
their driving cells, so the top adds its own drivers. Their
clock-to-output arcs carry no on-chip variation derate, their setup
and hold arcs carry the block's own, and they carry no timing
exception (sections 1.3 and 9).

====== ======== =============
Corner Supply   Temperature
====== ======== =============
SS     0.63 V   100 C
TT     0.70 V   25 C
FF     0.77 V   0 C
====== ======== =============

Each model has 4,555 pins and 9,066 arcs. ``scan_en`` and
``scan_mode`` have no arcs, because the functional constraints hold
them at 0, and neither have the 22 register-port inputs that no logic
reads (``csr_addr[1:0]`` and ``csr_wdata[31:12]``). The models carry
the ``clk`` and ``reg_clk`` trees as clock-tree-path arcs. The model
check times a sample of arcs in a one-instance top at 740.7 ps, with
the results of the following table, all taken against the edge at the
block's ``clk`` pin.

====== ======================== ======================== ==================
Corner ``clk`` to ``xb0_valid`` ``clk`` to ``xb0_valid`` ``sa0_gnt`` setup,
       late (ps)                early (ps)               hold (ps)
====== ======================== ======================== ==================
SS     488.0                    454.1                    31.1, 209.7
TT     358.0                    339.9                    21.9, 161.3
FF     287.1                    274.7                    16.0, 151.7
====== ======================== ======================== ==================

The gate netlist holds the 88,650 instances that have signal pins. The
physical netlist adds the 92,223 taps, fill and decap cells and the
supply connections of all 180,873 instances.

The kit ships one set of extraction rules, so the three SPEF files are
one extraction and differ only in their date line. The corners differ
in the cell libraries alone. The hand-off extracts with the seven-layer
platform's copy of the rules, which gives the wires about 5% more
capacitance than the kit's own rules, with which sign-off extracts
(section 1.3).

The constraints are those of the block, written on the routed layout
after the clock tree in ps and fF. Each sources no file and names no
path or variable, and gives the same slack as the source constraints
at SS, TT and FF. Their port delays name a register clock pin inside
the block as reference (section 4), so they apply to the netlist and
not to the models.

The technology script runs alone with Tcl, as ``tclsh make_platform.tcl
SOURCE_PLATFORM TARGET_FOLDER``, where ``SOURCE_PLATFORM`` is the
installed ASAP7 platform. It deletes every layer above M7 from the
technology LEF, the RC settings, the extraction rules and the router's
settings, and changes nothing else, so the kit's DRC and LVS decks
still apply.

1.2 Building the views
----------------------

``make handoff`` runs the flow to the final layout, with its route ECO,
and then builds every view in ``build/handoff``, each with its check.
``make views`` builds the views from the layout as it stands and
copies the abstract and the three timing models into ``views/``, where
they are committed. ``make signoff`` also builds the views before it
runs the sign-off command, whose rebuilt check compares each committed
view with the one last built and fails when they differ. The checks
write their verdicts to ``build/handoff/checks.txt``, and on the
hand-off layout they gave the results of the following table.

================ =========================================================================
Check            Result
================ =========================================================================
Top layer        PASS, no shape above M7 in the database, the DEF and the GDS
Abstract         PASS, size, pins, supply pieces and obstructions as the DEF
Timing models    PASS, 4,555 pins and 9,066 arcs at each corner, clock to output falls
                 from SS to FF
Constraints      PASS, both modes stand alone and give the source's slack at SS, TT, FF
Netlists         PASS, 92,223 physical cells and 180,873 supply connections in the
                 physical netlist, none in the gate netlist
Technology       PASS, the script alone rebuilds the layout's platform from the kit
Pin order        PASS, 4,555 ports on the sides, layers and places of the pin plan, and
                 the check fails on a layout with two crossbar pins swapped
Grid share       PASS, 18.7% of the M6 tracks and 23.1% of the M7 tracks (limit 30%)
================ =========================================================================

1.3 Timing model accuracy
-------------------------

Each timing model is compared with flat timing of the routed netlist at
its corner, arc by arc and in both modes. An arc is the setup or hold
requirement of an input against the clock edge at the block's clock
pin, or the late or early clock-to-output of an output, for data rising
and falling. Both sides drive every input pin with an ideal edge of the
slew that ``BUFx2_ASAP7_75t_R`` gives into the model's pin, load every
output with 4 fF, and leave out port delays, uncertainty and the
``set_max_delay`` bounds. The flat side reads the parasitics of the
rules that the level's sign-off configuration names, the seven-layer
platform's copy of the kit's rules, as sign-off does, and keeps the
block's derates of 5% on cells and wires and 10% on the SRAMs.

The clock-to-output arcs of the models carry no derate, and their setup
and hold arcs carry the block's own. A top therefore derates the
models' cell delays by 5% early and late, which reaches the
clock-to-output arcs only, and leaves their setup and hold checks as
they are. No further derate or margin is needed: with that derate every
arc of both revisions lies within 1.21 ps of flat timing, inside the
comparison's bound of 2 ps.

The following table gives, for each interface, the most optimistic
difference in ps between model and flat timing with the 5% derate, in
mode ``func``, for the views of release 1.0 (``views/``) and release
1.1 (``views/eco1/``). A negative setup, hold or late figure and a
positive early figure are optimistic for the top. A figure of the
other sign means that no arc of the row is.

=================== ======== ====== ====== ====== ====== ====== ====== ======
Interface           Clock    Arc    1.0 SS 1.0 TT 1.0 FF 1.1 SS 1.1 TT 1.1 FF
=================== ======== ====== ====== ====== ====== ====== ====== ======
Link flits, state   clk      setup  -1.16  -0.84  -0.44  -1.16  -0.84  -0.44
Link flits, state   clk      hold   -0.15  -0.12  -0.12  -0.15  -0.13  -0.10
Link credits        clk      late   -0.24  -0.14  -0.08  -0.25  -0.14  -0.08
Link credits        clk      early  +0.05  +0.06  -0.10  +0.05  +0.06  -0.10
Grants              clk      setup  -0.13  -0.16  -0.04  -0.13  -0.16  -0.03
Grants              clk      hold   -1.16  -1.21  -1.21  -1.15  -1.21  -1.20
Route requests      clk      late   -0.57  -0.35  -0.28  -0.57  -0.35  -0.28
Route requests      clk      early  +0.22  +0.08  -0.04  +0.22  +0.09  -0.03
Crossbar flits      clk      late   -0.55  -0.29  -0.27  -0.55  -0.29  -0.27
Crossbar flits      clk      early  +0.13  +0.08  -0.02  +0.13  +0.08  -0.02
Register port       reg_clk  setup  -0.70  -0.49  -0.26  -0.70  -0.39  -0.27
Register port       reg_clk  hold   -0.03  -0.04  -0.05  -0.08  -0.05  -0.06
Register port       reg_clk  late   +0.04  -0.09  -0.08  +0.08  -0.08  -0.09
Register port       reg_clk  early  -0.02  +0.01  -0.02  -0.01  +0.02  -0.03
Scan chains 0 to 30 clk      setup  -0.89  -1.12  -0.50  -0.99  -1.14  -0.50
Scan chains 0 to 30 clk      hold   -0.16  -0.13  -0.11  -0.16  -0.13  -0.11
Scan chains 0 to 30 clk      late   +0.03  +0.02  -0.01  +0.03  +0.03  +0.00
Scan chains 0 to 30 clk      early  +0.04  +0.06  -0.03  +0.04  +0.10  -0.04
Scan chain 31       reg_clk  setup  +0.01  +0.02  +0.03  +0.00  +0.03  +0.04
Scan chain 31       reg_clk  hold   -0.03  -0.04  -0.04  -0.03  -0.04  -0.05
Scan chain 31       reg_clk  late   +0.09  +0.10  +0.00  +0.09  +0.02  +0.01
Scan chain 31       reg_clk  early  -0.07  -0.17  -0.08  -0.07  -0.17  -0.08
Resets              clk      setup  -0.10  -0.06  -0.05  -0.13  -0.07  -0.03
Resets              reg_clk  setup  -0.06  -0.03  -0.02  -0.08  +0.00  +0.00
=================== ======== ====== ====== ====== ====== ====== ====== ======

Mode ``shift`` gives the same figures within 0.01 ps, except that it
holds the reset pins, which then have no arcs, and times ``scan_en``,
which has no arc in the models because the functional constraints hold
it at 0. The top times ``scan_en`` on the netlist.

The comparison fails when an arc of one side has no partner on the
other, or when an arc is more than 2 ps optimistic with the top's 5%
derate. The bound is a quarter of the specification's hold uncertainty
of 8 ps, since any error of a model comes out of the top's margins.
The figures above come from ``make timing-model-compare`` on the views
of both levels (``HANDOFF_DIR=build/eco1/handoff`` for release 1.1), as
``make signoff`` ran it in a clean checkout of commit 4ac6f9b with the
seven-layer rules on both sides, and every run passed (run record
"Releases 1.0 and 1.1 with the seven-layer rules"). With the kit's
ten-level file on both sides, at commit 54b8f8a, every arc lay within
1.23 ps.

The models of releases 1.0 and 1.1 were first written from a SPEF
extracted with the seven-layer copy while their sign-off read the kit's
ten-level file, whose tables, read against the seven-layer technology,
give about 4% less wire capacitance. Against the routed block with
those parasitics the models read up to 16.0 ps optimistic (route
request outputs, early clock-to-output at SS), so the hand-off was then
moved to the kit's file. Since release 1.2 sign-off, hand-off and this
comparison all read the copy, at every level, and the views of 1.0 and
1.1 were written again from it on their released layouts.

With the constraints' driving cell on every input in place of the ideal
edge, as sign-off times the block, and the hand-off SPEF on both sides
so that the extraction plays no part, the hold of inputs with long pin
wires reads up to 5.3 ps optimistic at SS and 5.7 ps at FF
(``lnk4_data[50]``, whose wire to its first cell has 16 fF). The timer
gives a port with a driving cell no wire delay to its loads, while the
models keep the delay of that wire, about 8 ps at SS. The comparison
therefore drives the pins with the ideal edge.

1.4 Revisions
-------------

Six levels of the block are kept. Release 1.0 is the level
``palmas_rtr`` and release 1.1 the level ``palmas_rtr_eco1``, an ECO on
1.0's routed layout that changes the register file only. Release 1.3
is the level ``palmas_rtr_eco2``, a physical ECO on 1.1's routed layout
with 1.1's function, more hold margin and spare cells (section 11).
Their view sets name the cell ``palmas_rtr`` and have the same pins,
outline, power pins and port budgets, so a top takes one of them,
never two.
Release 1.2 is the level ``palmas_rtr_vc2``, release 1.1's function at
two VCs a port, laid out anew on a die of 262.062 x 146.610 um. Its
cell is ``palmas_rtr_vc2``, with narrower VC ports (interface
specification, revision 1.2), so its views can sit in one library with
either of the others. Revision 2 repairs route compute across a
re-patch (interface specification, section 10) at both sizes, as new
layouts on the outlines of release 1.0 and release 1.2: the level
``palmas_rtr_eco3`` has the cell ``palmas_rtr`` and the level
``palmas_rtr_vc2_eco1`` the cell ``palmas_rtr_vc2``, each with the pins,
outline and power pins of its base. Their folders are given in the
following table.

========== ========================== ===================================== =============
Revision   Committed views            Built views                           ``ID[7:0]``
========== ========================== ===================================== =============
1.0        ``views/``                 ``build/handoff`` (``make views``)    0x03
1.1        ``views/eco1/``            ``build/eco1/handoff``                0x13
                                      (``make eco-views``)
1.2        ``views/vc2/``             ``build/vc2/handoff``                 0x12
                                      (``make vc2-views``)
1.3        ``views/eco2/``            ``build/eco2/handoff``                0x13
                                      (``make eco2-views``)
2, 3 VCs   ``views/eco3/``            ``build/eco3/handoff``                0x23
                                      (``make eco3-views``)
2, 2 VCs   ``views/vc2_eco1/``        ``build/vc2_eco1/handoff``            0x22
                                      (``make vc2-eco1-views``)
========== ========================== ===================================== =============

A top that extracts the block's wires itself must use the rules that
the block's sign-off used, or its timing of the block's paths will not
match. Every revision is signed off, and its SPEF and timing models are
written, with the seven-layer platform's copy of the kit's rules, which
the technology script writes (``rcx_patterns.rules`` in the platform it
builds). A top must extract every revision with that copy, never with
the kit's ten-level file: read against the seven-layer technology, the
ten-level file takes 20 of the 35 over-under tables of an M1 to M7
layout from other patterns and gives about 4% less wire capacitance
(median over nets, run record "Extraction rules of the stack").

Releases 1.0 and 1.1 were released with sign-off, SPEF and timing
models on the kit's ten-level file, and were signed off again on their
unchanged layouts with the copy in release 1.2 (run record "Releases
1.0 and 1.1 with the seven-layer rules"). The views in ``views/`` and
``views/eco1/`` are those written from the copy. The following table
gives the figures of both readings.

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

A driver written for 1.0 behaves differently on 1.1 in two ways. A
write of ones to the unused bits of ``IRQ_ENABLE`` now sets bit 2, which
raises ``csr_irq`` while any error count is not zero. A write of 0 to
``ERRORS{p}`` no longer clears the counts, since a write now subtracts
each written byte; the driver writes back the value it read instead.
The interface specification's 1.1 revision section gives the register
map and the collision rules.

2 Pins
======

The 4,555 signal pins are listed one a line in the pin order file,
at their centres in um from the die's lower left corner. The following
table sums them by side.

====== ====== ========
Side   Pins   Layers
====== ====== ========
West   1,064  M4, M6
East   1,064  M4, M6
South  2,273  M5, M7
North  154    M5, M7
====== ====== ========

Each port's pins stay together, as the following table shows. Link
pins run up the west edge for ports 0 to 3 and up the east edge for
ports 7 to 4, both from the south corners. The crossbar and allocator
pins of each port share one span of the south edge, ports 0 to 7 from
west to east, with the allocator pins in the middle of the crossbar
pins. Spans are in um along the edge, from its south end on the west
and east edges and from its west end on the south edge.

==== ====== ================== ================== ==================
Port Link   Link span          Crossbar span      Allocator span
     side                      (south)            (south)
==== ====== ================== ================== ==================
0    West   1.068 to 38.096    11.916 to 41.040   25.116 to 27.280
1    West   38.220 to 75.280   42.348 to 71.504   55.548 to 57.680
2    West   75.420 to 112.400  72.780 to 101.904  85.980 to 88.144
3    West   112.572 to 149.584 103.212 to 132.368 116.412 to 118.544
4    East   112.572 to 149.584 136.140 to 165.264 149.340 to 151.504
5    East   75.420 to 112.400  166.572 to 195.728 179.772 to 181.904
6    East   38.220 to 75.280   197.004 to 226.128 210.204 to 212.368
7    East   1.068 to 38.096    227.436 to 256.592 240.636 to 242.768
==== ====== ================== ================== ==================

Each link has 266 pins (263 inputs and three credit outputs), each
crossbar port 262 outputs, and each allocator port 22 pins (four grant
inputs and 18 request outputs). In a link span ``lnk{p}_data[0]`` lies
at the south end, and the data bits are followed northward by
``head``, ``idle``, ``tail``, ``valid``, ``vc`` and ``credit``. A south
span holds, from west to east, ``xb{p}_data[127:0]``, the allocator
pins, ``xb{p}_head``, ``tail``, ``valid`` and ``vc``, and
``xb{p}_data[255:128]``. Within each interface the pins alternate
between the two layers of their edge.

The remaining pins are listed in the following table, in order from
west to east.

===================================================== ===== ====== ======== ===================
Pins                                                  Count Side   Layers   Place (um)
===================================================== ===== ====== ======== ===================
``clk``                                               1     South  M7       134.224
``scan_in[n]``, ``scan_out[n]``, n = 0 to 15          32    North  M5, M7   1.884 to 55.696
Register port ``csr_*``                               85    North  M5, M7   57.420 to 203.148
``reg_clk``                                           1     North  M7       204.880
``reg_rst_n``                                         1     North  M5       206.652
``rst_n``                                             1     North  M7       208.400
``scan_en``                                           1     North  M5       210.108
``scan_mode``                                         1     North  M7       211.856
``scan_in[n]``, ``scan_out[n]``, n = 31, 16 to 30     32    North  M5, M7   213.564 to 267.408
===================================================== ===== ====== ======== ===================

The scan pins stand in pairs, ``scan_in[n]`` west of ``scan_out[n]``.

3 Clocks
========

``clk`` is the root of the core tree, and its pin lies near the centre
of the south edge (section 2). The trunk runs north up a spine between
the macro columns of ports 3 and 4 and branches east and west on M5 to
M7, and the SRAM clock pins join the register tree. ``reg_clk`` enters
on the north edge and clocks the 71 registers of the register domain.
It is asynchronous to ``clk``.

The insertion delay and skew of ``clk`` in releases 1.0 and 1.1 are
given in the following table, as ``make clock-check`` measured them on
release 1.0's layout in the clean ``make signoff`` at commit 4ac6f9b,
extracting with the seven-layer rules that sign-off reads. Arrivals
run from the ``clk`` pin, driven by ``BUFx2_ASAP7_75t_R``, to every
clock pin, without derate. The 80 SRAM clock pins belong to the 48
SRAMs. Release 1.1's ECO adds 22 registers and moves no clock buffer,
and its figures differ by at most 0.6 ps; release 1.2's are given in
section 10.2.

====== ================= ======= ========== ========= ======== ========
Corner Sinks             Count   Earliest   Latest    Mean     Skew
                                 (ps)       (ps)      (ps)     (ps)
====== ================= ======= ========== ========= ======== ========
SS     Registers         18,583  271.4      295.8     285.9    24.4
SS     SRAM clock pins   80      280.3      307.2     291.9    26.9
SS     All               18,663  271.4      307.2     285.9    35.8
TT     Registers         18,583  204.4      232.2     221.0    27.8
TT     SRAM clock pins   80      214.2      235.9     224.6    21.7
TT     All               18,663  204.4      235.9     221.0    31.5
FF     Registers         18,583  168.0      198.8     186.5    30.9
FF     SRAM clock pins   80      177.1      198.2     188.3    21.2
FF     All               18,663  168.0      198.8     186.5    30.9
====== ================= ======= ========== ========= ======== ========

The insertion delay, the latest arrival at any sink, is 307.2 ps at SS
against the specification's limit of 380 ps. With the kit's ten-level
rules, as release 1.0 was first signed off, it read 304.7 ps, and the
register mean 282.9 ps.

The link layer and the crossbar hang on the same ``clk`` root, and
their registers must be balanced to the block's register mean, which
is 285.9 ps after the ``clk`` pin at SS, 221.0 ps at TT and 186.5 ps
at FF. The port budgets of section 4 count from that mean, so with
this balance they hold as stated. Any difference between the top's
clock arrival and the mean is taken from the budget on one side of
the boundary.

The insertion delay and skew of ``reg_clk`` to its registers are
given in the following table, from the same command and extraction in
the clean ``make signoff`` at commit 4ac6f9b, on the layouts of release
1.0 (71 registers), release 1.1 (91 registers) and release 1.2 (91
registers). The specification sets no limit on them, so they are
reported only. The 20 write-data flops that release 1.1 adds hang on
the leaf of their neighbours, whose heavier load delays it by about
12 ps at SS.

======== ====== ========== ========= ======== ========
Revision Corner Earliest   Latest    Mean     Skew
                (ps)       (ps)      (ps)     (ps)
======== ====== ========== ========= ======== ========
1.0      SS     78.9       80.0      79.4     1.0
1.0      TT     59.2       60.4      59.9     1.3
1.0      FF     48.6       50.0      49.4     1.4
1.1      SS     79.9       92.8      83.5     12.9
1.1      TT     59.9       70.2      62.9     10.3
1.1      FF     49.1       58.1      51.9     8.9
1.2      SS     85.9       86.9      86.5     1.0
1.2      TT     64.8       65.9      65.5     1.1
1.2      FF     53.4       55.2      54.3     1.8
======== ====== ========== ========= ======== ========

The register port's budgets count from the mean of these registers in
the same way.

4 Port budgets
==============

The block was timed with the port budgets below. Every input and
output delay counts from the clock's arrival at one register clock
pin, the one nearest the mean arrival of that clock's registers over
the three corners. The hand-off constraints name these pins as
reference, ``u_port6.u_head.g_vc[2].head_q[219]$_DFF_P_/CLK`` for
``clk`` and ``u_csr_port.csr_rdata[5]$_DFF_P_/CLK`` for ``reg_clk``.
Every input is driven by ``BUFx2_ASAP7_75t_R``, every output carries
4 fF, and every minimum delay is 0 ps. Uncertainty is 22 ps for setup
and 8 ps for hold on every clock in both modes.

The budgets of mode ``func`` are listed in the following table.

==================== ============================================== ========= ========= ==========
Interface            Ports                                          Clock     Input     Output
                                                                              max (ps)  max (ps)
==================== ============================================== ========= ========= ==========
Link flits, state    ``lnk{p}_valid``, ``head``, ``tail``, ``vc``,  ``clk``   300
                     ``data``, ``idle``
Link credits         ``lnk{p}_credit``                              ``clk``             330
Grants               ``sa{p}_gnt``, ``sa{p}_gnt_vc``                ``clk``   370
Route requests       ``sa{p}_req``, ``req_more``, ``req_port``,     ``clk``             370
                     ``req_class``
Crossbar flits       ``xb{p}_*``                                    ``clk``             370
Register port        ``csr_*``                                      reg_clk   2000      2000
Scan chains 0 to 30  ``scan_in[30:0]``, ``scan_out[30:0]``          ``clk``   75        75
Scan chain 31        ``scan_in[31]``, ``scan_out[31]``              reg_clk   500       500
==================== ============================================== ========= ========= ==========

In ``func``, ``scan_mode`` and ``scan_en`` are held at 0 and have no
budget. The layout flow leaves ``scan_en`` free with the 75 ps budget
of the core scan pins, so that its tree is buffered as a timed net,
but sign-off and the hand-off constraints hold it at 0. Paths from
``rst_n`` and ``reg_rst_n`` to their synchronizers are bounded at
740 ps without clock latency and have no hold check.

In mode ``shift`` both clocks run at 10 ns. ``scan_mode``, ``rst_n``
and ``reg_rst_n`` are held at 1, and every port takes half the shift
period outside the block, as the following table shows.

================================================= ========= ========= ==========
Ports                                             Clock     Input     Output
                                                            max (ps)  max (ps)
================================================= ========= ========= ==========
``scan_in[30:0]``, ``scan_out[30:0]``             ``clk``   5000      5000
``scan_in[31]``, ``scan_out[31]``                 reg_clk   5000      5000
``scan_en``                                       ``clk``   5000
``lnk{p}_*``, ``sa{p}_*``, ``xb{p}_*``            ``clk``   5000      5000
``csr_*``                                         reg_clk   5000      5000
================================================= ========= ========= ==========

The tester moves ``scan_en`` on ``clk``, and it reaches the scan flops
and clock gates of both clocks.

Paths between ``clk`` and ``reg_clk`` are bounded at 740 ps, one core
period, without clock latency and without a hold check, in both modes.
They are the crossings of the register port's handshake, whose held
data stay stable until the handshake closes.

5 Power
=======

5.1 Supply pins and bumps
-------------------------

The grid has M1 followpin rails doubled on M2, and straps on M5, M6
and M7 every 5.4 um for each net. The M6 straps are horizontal and
0.416 um wide, and the M7 straps vertical and 0.544 um wide, 49 for
each net. The M7 straps are the block's supply pins, and the chip's
bumps feed them from above. The drop analysis assumes the bump array
of the following table.

================ ===========================================================
Item             Value
================ ===========================================================
Pad              16 x 16 um
Pitch            40 um in x and in y, for each rail
VSS offset       20 um from VDD in x and in y
Alignment        Centred, VDD 10 um below and left of a 40 um grid through
                 the die's centre, VSS 10 um above and right of it
Pads on the die  28 for each rail, 7 columns of 4
================ ===========================================================

The pad centres of the centred array are given in the following
table, in um from the die's lower left corner, with i from 0 to 6 and
j from 0 to 3. The outer pads overhang the die edge and feed only the
straps under them.

===== ================== ==================
Rail  x                  y
===== ================== ==================
VDD   4.622 + 40 i       25.330 + 40 j
VSS   24.622 + 40 i      5.330 + 40 j
===== ================== ==================

The analysis feeds each rail only where its M7 straps pass under its
pads, on every such strap at points 2 um apart over the pad's height,
since the pad joins the strap over that whole length. That gives 680
feed points for each rail. ``make sources`` writes them from the
routed DEF into the sign-off configuration, and ``make sources-check``
fails when the committed list no longer matches the layout. The
abstract's supply pins are the strap pieces that these points cover.

5.2 Static drop
---------------

The block's share of the static drop is 3% of the supply on each rail,
the specification's limit. Each buffer SRAM is taken as 2.0 mW and
each table SRAM as 0.6 mW, 73.6 mW for the 48 SRAMs. These powers are
estimates, so every drop figure below is an estimate.

The drop figures are listed in the following table. Each comes from
the sign-off command's ``power`` and ``ir`` checks, and the run named
is the run record that gives it.

================================ =========================== ==================== =============== ======== ========
Run                              Layout                      SRAM power counted   Array           VDD      VSS
================================ =========================== ==================== =============== ======== ========
SRAM power and bump alignment    commit 1971377              estimates and the    centred         1.98%    1.65%
                                                             views' leakage
SRAM power and bump alignment    commit 1971377              estimates and the    corner-aligned  1.88%    1.68%
                                                             views' leakage
SRAM power and bump alignment    trial layout, flow at       estimates only       centred         1.96%    1.68%
                                 d9453f8
Closing sign-off run             commit c38caa0, the         estimates only       centred         2.18%    1.64%
                                 hand-off layout
================================ =========================== ==================== =============== ======== ========

On the hand-off layout the closing sign-off run counted 128.0 mW in
all, of which 73.6 mW are the SRAM estimates (127.7 mW on the trial
layout). Its worst drop on VDD lay at
the third buffer of an SRAM clock path, in the channel beside an SRAM
column.

5.3 Alignment
-------------

The drop was checked for two alignments of the array only, centred on
the die and aligned to its lower left corner (a VDD pad on the corner
and the first VSS pad 20 um inside it). Both meet 3% with margin. The
top must keep 16 um pads on a 40 um pitch for each rail, with VSS
offset from VDD by 20 um in both directions, in one of these two
alignments. Any other pad size, pitch, offset or alignment is not
covered, and the drop must then be run again with that array's feed
points.

The abstract's supply pins are drawn for the centred array. With the
corner-aligned array the pads fall on other strap pieces, so the
abstract must be rebuilt from that array's feed points, which
``python3 flow/bump_sources.py DEF FILE corner`` writes.

The chip's own drop above the block adds to the block's share, so the
chip's budget must allow for the block's 3%.

6 Resets
========

The block has two resets, both active low, as the following table
lists.

============= =================== ===========================
Reset         Domain              Minimum low time
============= =================== ===========================
``rst_n``     Core (``clk``)      20 ns (4 reg_clk cycles)
``reg_rst_n`` Register            20 ns (4 reg_clk cycles)
              (``reg_clk``)
============= =================== ===========================

Each pin is asynchronous to both clocks and may be asserted and
released at any time, in either order, and the two may overlap. Each
enters its own domain through a two-flop synchronizer and the other
domain through another. Every register with a reset takes the
synchronized reset synchronously, because the kit's scan flops have no reset pin, so both
assertion and release take effect on clock edges. The core registers
take the reset within four ``clk`` edges of the pin and the register
domain within three ``reg_clk`` edges. Both clocks must therefore run
while a reset is held. The minimum low time is that of section 3.2 of
the Palmas-RTR specification. It covers both synchronizers of either
domain and is 27 ``clk`` cycles in the core domain.

The effect of each reset is summarized in the following table. Section
3 of the Palmas-RTR interface specification gives it in full.

=================== ==================================================== ===============================================
Event               Core domain                                          Register domain
=================== ==================================================== ===============================================
``rst_n`` alone     Every control register cleared, buffers empty,       The open access ends with ``csr_err``, and new
                    epoch 0. Route tables, buffer SRAMs and data         accesses wait until the core has left reset.
                    registers keep their contents. No credit returned    ``csr_irq`` falls.
                    until after the reset.
``reg_rst_n`` alone The open access is forgotten. Traffic goes on.       Every register cleared. The open access is
                                                                         dropped without ``csr_ack``.
Both                As ``rst_n`` alone                                   As ``reg_rst_n`` alone
=================== ==================================================== ===============================================

Data registers, such as ``xb{p}_data``, are not reset and are read
only under their valid flag (interface specification, section 3).
No port accepts a transfer while the logic behind it is in reset.
Sections 8.1 and 8.2 give what the link and allocator ports do during
and after the core reset.

The SRAMs are not reset, so software rebuilds both route tables after
power-up. After a core reset alone software restores ``EPOCH`` to the
pod's epoch before traffic resumes. Revisions 1.0 to 1.2 route with the
live ``DIM`` and ``COORD``, which the reset clears, so there software
also writes back the values that the active table was built with
(interface specification, section 10.2).

In scan mode (``scan_mode`` = 1) the reset pins drive the registers
directly, without the synchronizers, so that the tester controls them.

7 Scan
======

The block is full scan. Its 18,654 flops are scan flops, stitched by
placement into 32 chains, each from ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 30 shift on ``clk`` and chain 31 on ``reg_clk``. No chain
crosses between the clocks, and none ends on the first stage of a
synchronizer. ``scan_out[n]`` is driven by the last flop of its chain.

The chains are listed in the following table, as ``make scan-check``
traced them on the hand-off layout.

=============================================================== ========= ======== ========
Chains                                                          Clock     Flops    Parity
=============================================================== ========= ======== ========
0, 1, 3, 5, 7, 9, 10, 12, 14, 16, 18, 20, 21, 23, 25, 27, 29    ``clk``   599      1
2, 4, 6, 8, 11, 13, 15, 17, 19, 22, 24, 26, 28, 30              ``clk``   600      0
31                                                              reg_clk   71       1
=============================================================== ========= ======== ========

Release 1.1 adds 42 scan flops, which join the chains of their
neighbours: 22 on ``clk`` make chain 15 622 flops long, and 20 on
``reg_clk`` make chain 31 91 flops long. Both keep their parity, so
1.1 has 18,696 scan flops and a whole load takes 622 shift cycles.
``make eco-own-checks`` traces and shifts the 1.1 chains.

Release 1.2 has 16,320 scan flops in the same 32 chains, stitched by
location on its own layout, as the following table gives from ``make
vc2-scan-check`` on its first routed layout. A whole load takes 524
shift cycles.

=============================================================== ========= ======== ========
Chains                                                          Clock     Flops    Parity
=============================================================== ========= ======== ========
0, 2, 4, 6, 8, 10, 12, 14, 16, 18, 20, 22, 24, 26, 28           ``clk``   523      1
1, 3, 5, 7, 9, 11, 13, 15, 17, 19, 21, 23, 25, 27, 29, 30       ``clk``   524      0
31                                                              reg_clk   91       1
=============================================================== ========= ======== ========

The kit's scan flop has only an inverted output, so each flop inverts
the bit that it passes on, and some chains hold inverters as well.
Parity is the number of inversions from ``scan_in[n]`` to
``scan_out[n]``, modulo 2. A bit leaves ``scan_out[n]`` after as many
shift cycles as the chain has flops, and inverted where the parity is
1.

In shift, ``scan_mode`` and ``scan_en`` are 1 and both clocks run at
10 ns. The tester holds ``rst_n`` and ``reg_rst_n`` at 1, and drives
and samples the scan pins with the budgets of section 4. ``scan_en``
is also the test enable of the 42 clock gates, so every gated register
shifts. A whole load takes 600 shift cycles, 6 us, in 1.0, and 622
cycles, 6.22 us, in 1.1. In functional operation ``scan_mode`` and
``scan_en`` must be 0.

8 Link layer and allocator
==========================

8.1 Link layer
--------------

The partner may send a flit on a VC only while it holds a credit for
it. After the core reset ends, and after ``lnk{p}_idle`` falls, the
partner holds no credit, and the port pulses ``lnk{p}_credit[v]`` once
for each free slot of VC v, at most once a cycle for each VC. At
``VCS`` = 3 the VCs own 43, 43 and 42 slots. While the port runs, a
slot is freed when its flit is loaded into the crossbar output
register, and its credit pulse follows within three cycles. A flit
that arrives without a credit, on a VC of 3 or more, or while
``lnk{p}_idle`` is 1, is dropped and counted in ``ERR_LINK``.

The link layer drives ``lnk{p}_idle`` to 1 when it has stopped its
partner at a packet boundary of every VC and no flit is on the link,
and holds it until it has a new partner. While it is 1 the port
returns no credits, and any credit that the old partner held is void.

Three rules bind the link layer and the software, all found by the
protocol models (Palmas-RTR protocol models, section 4).

* The link layer drops every ``lnk{p}_credit`` pulse in a cycle in
  which it drives ``lnk{p}_idle`` at 1, and never passes one to the
  next partner. The port sees idle late, so a pulse for a flit that
  left just before can still appear.
* On a link that ``REPATCH`` names, the link layer holds
  ``lnk{p}_idle`` at 1 from the stop until the swap (``STATUS`` bit
  9). A link that gets its new partner and lowers idle before the drain
  has seen it quiesced is never quiesced again, and the drain does not
  end.
* Software starts a rebuild only when no packet of the shadow table's
  epoch is left in the pod, in any unit or on any link.
  ``OLD_PACKETS`` = 0 in every chip is necessary and not sufficient.

8.2 Allocator
-------------

The request outputs are registered, and the allocator samples them at
the end of a cycle. It may grant VC v in the next cycle when
``sa{p}_req[v]`` was 1, and in two consecutive cycles only when the
request sampled before the second grant had ``sa{p}_req_more[v]`` set.
``sa{p}_req_port`` and ``sa{p}_req_class`` give the route of VC v's
packet and are 0 while its request is 0. The grant must arrive no
later than 370 ps into its cycle (section 4), because it addresses the
buffer in that cycle, and the flit appears on ``xb{p}_*`` in the
following cycle. ``xb{p}_*`` hold their last value while
``xb{p}_valid`` is 0.

A grant that breaks the rule, or names a VC of 3 or more, is ignored
and counted in ``ERR_GRANT``, and no flit leaves. It still counts as a
grant for the rule. A grant during the core reset is ignored and not
counted.

9 Known limits
==============

The known limits of the hand-off are the following.

* The clock-to-output arcs of the timing models carry no on-chip
  variation derate, and their setup and hold arcs carry the block's
  own, so a top derates the models' cells by 5% as section 1.3 gives.
  The models lie within 1.23 ps of flat timing with that derate; they
  were not compared with flat timing inside a top.
* Paths between ``clk`` and ``reg_clk`` carry no exception in the
  models. The reset pins appear as plain setup arcs against both
  clocks, so the top declares the two clocks asynchronous and bounds
  the reset pins itself. These arcs count from the block's clock pin,
  so they hold the block's clock insertion delay. A bound set through
  them without clock latency, as the block's own is (section 4), lets
  the top's reset wire take that delay more than the block allows.
* The models cover mode ``func`` only. Shift is timed on the netlist
  with the SPEF and the shift constraints.
* The SRAMs are the kit's fake macros, whose timing views are typical
  only, so their timing at SS and FF is not characterized. The block's
  timing derates them by 10% at every corner in its place.
* Every drop figure rests on the specification's SRAM powers and is an
  estimate. The drop was checked for the centred and the corner-aligned
  arrays only.
* The three SPEF files are one extraction, because the kit ships one
  set of extraction rules. Every revision's SPEF is extracted with the
  seven-layer platform's copy of the rules, as its sign-off extracts
  (section 1.4).
* The abstract's supply pins are drawn for the centred bump array.
* The insertion delay of ``reg_clk`` is reported (section 3) and held
  to no limit, since the specification sets none.
* Hold at FF is met by 3.4 ps inside the block in 1.0 and by 3.3 ps in
  1.1 with the seven-layer rules (3.0 and 2.5 ps with the kit's
  ten-level file), on the grant inputs into the buffer SRAMs' read
  enables (section 4 gives their budgets).
  The block was not timed flat inside a top, so that margin is the
  only allowance for a top whose flat timing reads the block's hold
  paths worse than the block's own sign-off. The sign-off command's
  closing notes give 4 to 6 ps by which flat timing inside a top read
  another ASAP7 block's hold worse than the block alone, so a top
  should time the grant inputs flat at FF before it relies on the
  models' hold arcs.
* Data registers, ``xb{p}_data`` among them, are not reset (section
  6).

10 Release 1.2
==============

Release 1.2 is the hard macro ``palmas_rtr_vc2``, release 1.1's
function at ``VCS`` = 2, of 262.062 x 146.610 um on the same seven-layer
stack. Each timing model has 4,499 pins and 8,994 arcs, the gate
netlist holds 78,810 instances, and the physical netlist adds 86,463
taps, fill and decap cells. The hand-off SPEF of release 1.2 is
extracted with the seven-layer platform's copy of the kit's extraction
rules, as every level now is (Palmas-RTR specification, section 12.5).

Unless a figure names another source, it comes from the derivative's
first-pass layout and the checks on it (run record "Two-VC derivative,
first full pass"). That layout was made with the flow files of commit
bb86d7d, its final DEF has the MD5 21d77d5cf27a86929686ddad8a5fc3e7,
and its checks ran with the content of commit 2556ee7. The clean
``make signoff`` at commit 4ac6f9b rebuilt the same final DEF, and its
clock insertion tables, timing model comparison tables and scan chain
verdict equal those of the first pass, file paths aside (run record
"Three levels in one make signoff").

10.1 Pins by interface
----------------------

Release 1.0's pin script places the pins, so every interface keeps
the side, layers and order within its span that section 2 gives. The
die is 7.182 um narrower and 4.050 um lower, and the derivative's flow
settings narrow the edge strips to 8.0 um and the south strip to
16.0 um, so every span moves. Each link has one credit pin fewer and
each allocator port six request pins fewer, which leaves 4,499 pins,
1,060 on each short edge and 2,225 on the south (1,064 and 2,273 in
release 1.0). The abstract has 1,064 of them on M4, 1,189 on M5, 1,056
on M6 and 1,190 on M7. The interfaces are listed in the following
table (first-pass layout, run record "Two-VC derivative, first full
pass"), with release 1.0's pin count where it differs and spans in um
along the edge as in section 2.

========================= ========================================================== ===== ===== ====== ====== ====================
Interface                 Ports and widths                                           Pins  1.0   Side   Layers Span (um)
========================= ========================================================== ===== ===== ====== ====== ====================
Link p, p = 0 to 3        In ``lnk{p}_data[255:0]``, ``valid``, ``head``, ``tail``,  265   266   West   M4, M6 1.068 to 145.548
                          ``idle``, ``vc[2:0]``, out ``lnk{p}_credit[1:0]``
Link p, p = 4 to 7        As ports 0 to 3                                            265   266   East   M4, M6 1.068 to 145.548
Crossbar p                Out ``xb{p}_data[255:0]``, ``head``, ``tail``, ``valid``,  262         South  M5, M7 7.884 to 253.648
                          ``vc[2:0]``
Allocator p               In ``sa{p}_gnt``, ``sa{p}_gnt_vc[2:0]``, out               16    22    South  M5, M7 21.420 to 239.504
                          ``sa{p}_req[1:0]``, ``req_more[1:0]``, ``req_port[5:0]``,
                          ``req_class[1:0]``
Register port             In ``csr_req``, ``csr_we``, ``csr_addr[15:0]``,            85          North  M5, M7 55.884 to 197.724
                          ``csr_wdata[31:0]``, out ``csr_ack``, ``csr_err``,
                          ``csr_irq``, ``csr_rdata[31:0]``
Core clock                ``clk``                                                    1           South  M7     130.768
Clock, reset, test pins   ``reg_clk``, ``reg_rst_n``, ``rst_n``, ``scan_en``,        5           North  M5, M7 199.440 to 206.160
                          ``scan_mode``
Scan chains 0 to 15       ``scan_in[n]``, ``scan_out[n]``                            32          North  M5, M7 1.836 to 54.224
Scan chains 31, 16 to 30  ``scan_in[n]``, ``scan_out[n]``                            32          North  M5, M7 207.852 to 260.240
========================= ========================================================== ===== ===== ====== ====== ====================

The spans of each port are given in the following table. A link span
is 36.0 um long (37.0 um in release 1.0), a crossbar span 29.2 to
29.3 um (29.1 to 29.2 um) and an allocator span 1.6 um (2.1 to 2.2 um).

==== ====== ==================== ==================== ====================
Port Side   Link span            Crossbar span        Allocator span
==== ====== ==================== ==================== ====================
0    West   1.068 to 37.068      7.884 to 37.136      21.420 to 22.992
1    West   37.212 to 73.260     38.460 to 67.728     51.996 to 53.584
2    West   73.356 to 109.404    69.036 to 98.320     82.572 to 84.176
3    West   109.548 to 145.548   99.612 to 128.848    113.148 to 114.704
4    East   109.548 to 145.548   132.684 to 161.936   146.220 to 147.792
5    East   73.356 to 109.404    163.260 to 192.528   176.796 to 178.384
6    East   37.212 to 73.260     193.836 to 223.120   207.372 to 208.976
7    East   1.068 to 37.068      224.412 to 253.648   237.948 to 239.504
==== ====== ==================== ==================== ====================

10.2 Clock insertion by corner
------------------------------

The insertion delay and skew of both clocks are given in the following
table, measured as in section 3 on sign-off's extraction of the
first-pass layout (run record "Two-VC derivative, first full pass").
The 80 SRAM clock pins are the write and read clocks of the 32 buffer
SRAMs and the clocks of the 16 tables.

====== ========= ================= ======= ========== ========= ======== ========
Corner Clock     Sinks             Count   Earliest   Latest    Mean     Skew
                                           (ps)       (ps)      (ps)     (ps)
====== ========= ================= ======= ========== ========= ======== ========
SS     ``clk``   Registers         16,229  265.7      291.4     279.5    25.7
SS     ``clk``   SRAM clock pins   80      277.7      314.0     290.5    36.4
SS     ``clk``   All               16,309  265.7      314.0     279.6    48.3
SS     reg_clk   Registers         91      85.9       86.9      86.5     1.0
TT     ``clk``   Registers         16,229  199.6      225.1     211.9    25.5
TT     ``clk``   SRAM clock pins   80      207.8      234.3     219.6    26.5
TT     ``clk``   All               16,309  199.6      234.3     211.9    34.7
TT     reg_clk   Registers         91      64.8       65.9      65.5     1.1
FF     ``clk``   Registers         16,229  163.5      191.3     174.9    27.8
FF     ``clk``   SRAM clock pins   80      169.4      190.0     180.4    20.6
FF     ``clk``   All               16,309  163.5      191.3     175.0    27.8
FF     reg_clk   Registers         91      53.4       55.2      54.3     1.8
====== ========= ================= ======= ========== ========= ======== ========

The insertion delay of ``clk`` is 314.0 ps at SS (304.7 ps in release
1.0), at the read clock of port 3's fourth buffer SRAM, against the
limit of 380 ps. The SRAM clock pins lie between 1.9 ps before and
34.5 ps after the register mean at SS (4.0 and 22.5 ps at TT, 5.5 and
15.1 ps at FF). The link layer and crossbar are balanced to the
register mean of ``clk``, 279.5, 211.9 and 174.9 ps at SS, TT and FF
(282.9, 218.9 and 184.9 ps in release 1.0).

10.3 Port budgets
-----------------

The port budgets of both modes, the crossing bounds and the reset
bounds are those of section 4. Release 1.2 is timed with release 1.0's
constraint files, and its hand-off constraints give every port the
same input and output delays as release 1.0's. Only the reference pins
differ, since each is the register clock pin nearest the mean of its
own layout. They are ``u_port7.u_link_rx.flit_data[247]$_DFF_P_/CLK``
for ``clk`` and ``u_csr_port.csr_rdata[7]$_DFF_P_/CLK`` for ``reg_clk``.

10.4 Feed points
----------------

The bump array of section 5.1 is kept, centred on the die. On the
smaller die it falls on other strap pieces, as the following table
shows from the derivative's committed feed point list, which the
project's feed point check compares with the first-pass layout. The
pad centres follow from the die and the array (i from 0 to 6, j from 0
to 3).

=============================== ======================== ========================
Item                            Release 1.0              Release 1.2
=============================== ======================== ========================
Pads on the die, each rail      28, 7 columns of 4       28, 7 columns of 4
VDD pad centres (um)            4.622 + 40 i,            1.031 + 40 i,
                                25.330 + 40 j            23.305 + 40 j
VSS pad centres (um)            24.622 + 40 i,           21.031 + 40 i,
                                5.330 + 40 j             3.305 + 40 j
M7 strap pieces, each rail      80                       76
Feed points, each rail          680                      627
=============================== ======================== ========================

Under each pad the feed points lie 2 um apart along each M7 strap of
its rail, on straps 5.4 um apart, so a pad wholly on the die feeds 27
points. The abstract's ``VDD`` and ``VSS`` pins are the 76 strap
pieces. With these feed points sign-off's drop check gave estimates of
1.98% on VDD and 2.36% (16.5 mV) on VSS against the limit of 3% (2.18%
and 1.64% in release 1.0).

10.5 SRAM power estimates
-------------------------

The derivative has release 1.0's 48 SRAMs, six in each port, and the
drop analysis takes them at the specification's powers, as the
following table gives. The SRAM views that sign-off reads have their
energy tables removed and their leakage set to zero, so that the SRAMs
are not counted twice.

============ ======================= ======== ======= ========= ========
SRAM         Macro                   Per port Count   Each      Total
============ ======================= ======== ======= ========= ========
Flit buffer  ``fakeregfile_128x64``  4        32      2.0 mW    64.0 mW
Route table  ``fakeram7_256x32``     2        16      0.6 mW    9.6 mW
All                                  6        48                73.6 mW
============ ======================= ======== ======= ========= ========

These powers are estimates, so every drop figure of release 1.2 is an
estimate. Sign-off's power count over the workload at TT was 123.4 mW
in all (128.0 mW in release 1.0).

10.6 Scan chains
----------------

Release 1.2 has 32 chains, like release 1.0. They are summarized in
the following table from the scan chain trace and the scan shift
simulation of the first-pass layout, and section 7 gives the length
and parity of each. The shift simulation passed on every chain with no
unknown after the flush, and a whole load takes 5.24 us at 10 ns.

======================================= ============== ==============
Item                                    Release 1.0    Release 1.2
======================================= ============== ==============
Flops per chain, chains 0 to 30         599 to 600     523 to 524
Flops on chain 31 (``reg_clk``)         71             91
Scan flops                              18,654         16,320
Clock gates enabled by ``scan_en``      42             34
Shift cycles for a whole load           600            524
======================================= ============== ==============

10.7 Resets
-----------

The resets are those of section 6, with the same pins, minimum low
time of 20 ns and effects. After the core reset, and after
``lnk{p}_idle`` falls, a port returns 64 credits for each of its two
VCs in 64 consecutive cycles (interface specification, revision 1.2).
The four-state reset simulation of the first-pass netlist released
both resets after 20 ns and found no control output unknown over 2,702
``clk`` and 400 ``reg_clk`` cycles. With 10 ns resets it failed.

10.8 Model accuracy
-------------------

The timing models of release 1.2 were compared with flat timing of the
routed block as section 1.3 describes, with the seven-layer copy's
parasitics on both sides (``make vc2-timing-model-compare``, first-pass
layout, run record "Two-VC derivative, first full pass"). Mode ``func``
paired 8,986 arcs at each corner. With the top's 5% derate every arc
lies within 1.62 ps of flat timing (bound 2 ps), and as written within
28.68 ps. The following table gives the most optimistic difference in
ps for each interface in mode ``func``, with the signs of section 1.3.

=================== ======== ====== ====== ====== ======
Interface           Clock    Arc    1.2 SS 1.2 TT 1.2 FF
=================== ======== ====== ====== ====== ======
Link flits, state   clk      setup  -1.09  -1.03  -0.43
Link flits, state   clk      hold   -0.23  -0.16  -0.11
Link credits        clk      late   -0.39  -0.31  -0.19
Link credits        clk      early  -0.14  -0.03  -0.01
Grants              clk      setup  -0.09  -0.15  -0.07
Grants              clk      hold   -1.09  -1.62  -1.52
Route requests      clk      late   -0.64  -0.41  -0.28
Route requests      clk      early  +0.06  +0.08  +0.00
Crossbar flits      clk      late   -0.54  -0.36  -0.26
Crossbar flits      clk      early  +0.04  +0.08  +0.02
Register port       reg_clk  setup  -0.16  -0.06  -0.16
Register port       reg_clk  hold   -0.08  -0.07  -0.03
Register port       reg_clk  late   -0.08  -0.09  -0.09
Register port       reg_clk  early  -0.07  +0.02  -0.03
Scan chains 0 to 30 clk      setup  -1.38  -1.02  -0.59
Scan chains 0 to 30 clk      hold   -0.15  -0.13  -0.14
Scan chains 0 to 30 clk      late   +0.03  +0.02  -0.02
Scan chains 0 to 30 clk      early  -0.05  +0.06  -0.03
Scan chain 31       reg_clk  setup  -0.40  -0.32  -0.27
Scan chain 31       reg_clk  hold   +0.14  +0.01  +0.13
Scan chain 31       reg_clk  late   +0.16  +0.03  +0.05
Scan chain 31       reg_clk  early  -0.10  -0.21  -0.07
Resets              clk      setup  -0.80  -0.27  -0.12
Resets              reg_clk  setup  -0.72  -0.23  -0.08
=================== ======== ====== ====== ====== ======

Mode ``shift`` gives the same figures on 8,982 arcs. It holds the
reset pins, which then have no arcs, and times the four arcs of
``scan_en``, which the models leave out.

10.9 Known limits of release 1.2
--------------------------------

The limits of section 9 on the timing models, crossings, reset pins
and data registers apply to release 1.2 as well, with the following.

* Hold at FF is met by 5.2 ps inside the block, on ``sa7_gnt_vc[0]``
  into the read enable of port 7's first buffer SRAM. The block was not
  timed flat inside a top, so this margin is the only allowance for a
  top whose flat timing reads the block's hold paths worse; it lies
  within the 4 to 6 ps of section 9.
* The store index assertions (``a_tail_store_index`` and
  ``a_route_store_index``) cannot fail at ``VCS`` = 2, because every
  tail and route store has 64 entries and its 6-bit slot index cannot
  pass the end. A laid-in store fault is caught by the bench's
  scoreboards instead.
* The SRAMs are the kit's fake macros, whose timing views are typical
  only. The block derates them by 10% at every corner.
* Every drop figure rests on the specification's SRAM powers and is an
  estimate. Only the centred bump array was analysed, and the
  abstract's supply pins are drawn for it. The drop with the
  corner-aligned array of section 5.3 was not measured.

11 Release 1.3
==============

Release 1.3 is the hard macro ``palmas_rtr`` of level
``palmas_rtr_eco2``: release 1.1's function, pins, outline, pin order,
placement and clock tree, with hold margin on the grant inputs into
the buffer SRAMs and 62 islands of spare cells for later fixes in
metal and via layers only (Palmas-RTR specification, section 13).
``ID`` reads 0x13 as in release 1.1, since the register file is 1.1's.
The views are in ``views/eco2/`` and ``build/eco2/handoff``
(``make eco2-views``), with the files and checks of section 1.2, timing
models of mode ``shift`` as well as ``func`` at each corner, and the
island list ``palmas_rtr_islands.txt``.

11.1 Changes from release 1.1
-----------------------------

The layout differs from release 1.1's in the following.

* 25 cells on the grant paths into the buffer SRAMs take a slower
  threshold voltage of the same footprint (20 to LVT, 5 to RVT), among
  them 8 of release 1.0's SRAM hold buffers. No cell moves.
* Five ``BUFx2`` SLVT hold buffers (``eco2_hold_*``) drive the read
  enables of port 0's first, second and fourth SRAMs and read address
  bit 2 of its first and third.
* 868 spare cells in 62 islands, with their 62 tie nets.
* 69 nets are routed anew, and the router moved the wires of 124 other
  nets out of its way, four of them clock leaf nets behind clock gates
  and none on the worst hold or setup path of a watched endpoint.

Pins, abstract outline, pin shapes and the clock tree's cells are
release 1.1's (sign-off's frozen check).

11.2 Hold margin by interface
-----------------------------

The following table gives the worst hold slack in ps over both modes
for each interface at each corner, from sign-off's slack check of
release 1.1 and of release 1.3, with the 8 ps hold uncertainty applied.

=================== ====== ====== ====== ====== ====== ======
Interface           1.1 SS 1.1 TT 1.1 FF 1.3 SS 1.3 TT 1.3 FF
=================== ====== ====== ====== ====== ====== ======
Grants              +43.5  +18.6  +3.3   +42.4  +23.5  +7.5
Link flits, state   +30.7  +21.4  +12.4  +29.5  +21.2  +13.1
Register port       +38.1  +20.3  +8.5   +38.1  +20.3  +8.5
Scan inputs         +52.1  +31.5  +11.7  +52.1  +31.5  +12.4
Outputs             +110.0 +71.9  +48.8  +110.0 +72.1  +48.1
Inside the block    +26.1  +16.4  +9.6   +26.1  +16.4  +9.6
=================== ====== ====== ====== ====== ====== ======

Every hold check is now at least 7.5 ps, above the 4 to 6 ps by which
flat timing inside a top read another ASAP7 block's hold paths worse
(section 9). The worst grant hold is on ``sa6_gnt_vc[0]`` into read
address bit 5 of port 6's second SRAM. Setup at SS fell from +9.3 to
+4.8 ps, on ``sa4_gnt_vc[1]`` into read address bit 0 of port 4's third
SRAM, since the hold paths share their gates with the setup paths of
sibling pins.

11.3 Spare islands and metal-only fixes
---------------------------------------

Each island holds two ``INVx2``, two ``BUFx2``, two ``NAND2x1``, two
``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, an ``XOR2x1`` and two
``SDFHx1``, all RVT, named ``spare_K_ROLE``, and a ``TIELOx1``
(``spare_K_tie``) whose net ``spare_K_lo`` holds every input of the
island low. Every output is open. The islands stand on the centre lines
of the channels, the edge strips, the clock spine and the south and
north strips, and every standard cell lies within 25.5 um of an
island's centre. ``palmas_rtr_islands.txt`` gives each island's centre
and cells.

A fix in metal and via layers cuts a spare input from ``spare_K_lo``
and wires it to the fix's nets, and wires the spare's output to its
loads. Unused inputs stay on the tie net. A spare flop also needs a
clock: the list names, for each spare flop, the nearest leaf buffer of
``clk`` and of ``reg_clk`` with no clock gate ahead of it, its place,
distance, latency at SS and FF and free load (its Liberty capacitance
limit less its load at SS). The nearest ungated ``clk`` leaf lies 0.4
to 45 um from a spare flop, with 274 to 293 ps of latency at SS, inside
the registers' spread of 271 to 296 ps (section 3). ``reg_clk`` has 11
ungated leaves, all in the north strip, so a ``reg_clk`` flop in the
south half of the die is 86 to 240 um from its leaf. A flop taken into
a fix is put on no scan chain unless the fix also rewires the chain,
and the fix is then checked by the flows of this block: equivalence,
timing at every corner, the island check and sign-off.

11.4 Timing model accuracy
--------------------------

The models of release 1.3 are compared with flat timing of the routed
block as section 1.3 describes, in both modes, each mode against its
own models (``make eco2-timing-model-compare``). Each model has 4,555
pins and 9,106 arcs, and 9,098 arcs pair at each corner. With the
top's 5% derate the most optimistic arc reads as follows (bound 2 ps).

====== ======= ======= =======
Mode   SS (ps) TT (ps) FF (ps)
====== ======= ======= =======
func   1.18    1.21    1.10
shift  1.77    1.21    1.10
====== ======= ======= =======

The shift models time ``scan_en``, which the functional models leave
out, and hold the reset pins. A shift model with the hold of
``scan_en`` lowered is seen to fail the comparison (24.96 ps).

11.5 Known limits of release 1.3
--------------------------------

The limits of section 9 apply, with the following changes.

* Hold at FF is met by 7.5 ps inside the block, more than the 4 to 6 ps
  of section 9, but the block was still not timed flat inside a top.
* Setup at SS is met by 4.8 ps, against 9.3 ps in release 1.1.
* The timing models cover ``shift`` as well as ``func``.
* Power at TT is 128.48 mW, as in release 1.1 (128.49 mW). The spares
  leak 0.06 uW at TT by the kit's mean leakage of each cell, and the 25
  cells that took a slower threshold voltage leak less, so the
  leakage of 0.20 mW fell by 0.2 uW. No fix has yet been made with the
  spares.
* Four clock leaf nets behind clock gates had their wires moved by the
  router. Clock insertion at SS stays 307.2 ps with 35.8 ps of skew, as
  in release 1.1.
* Release 1.3 is signed off by a whole run in the working build folder;
  its clean ``make signoff`` with the other levels and its release run
  have not been made (README).
