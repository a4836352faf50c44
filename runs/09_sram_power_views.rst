..
   ------------------------------------------------------------------
   09_sram_power_views.rst
   SRAM power in sign-off and the bump array's alignment
   ------------------------------------------------------------------

================================
SRAM power and bump alignment
================================

The specification takes each buffer SRAM as 2.0 mW and each table SRAM
as 0.6 mW, 73.6 mW for the 32 and 16 of them, and the locked
``power.macro_mw`` gives exactly these figures. The sign-off power count
adds that figure to what the SRAM's timing view states, and the kit's
fake SRAM views state energy tables of about 1.3 pJ a clock edge and a
leakage of 128.9 uW. The whole run at 1971377 therefore counted 7.4 mW
for each buffer SRAM and 3.8 mW for each table SRAM (425 mW in all) and
missed the 3% drop on both rails (3.34% and 3.07%).

Fix
===

The ``[[macro]]`` views that sign-off names are now derived at build
time (``make sram-views``, script ``flow/sram_views.py``). The script
removes every ``internal_power`` group and sets the cell leakage to
zero, and fails unless each view loses its energy tables and its one
leakage figure and keeps the number of timing groups that it had. The
flow still times with the kit's views. Every whole run now counts the
specification's SRAM power, and the separate ``make ir-spec-power`` run
and its pending row are gone.

The timing arcs are unchanged. ``signoff run --only slack`` on the same
trial layout (the flow at d9453f8) with the derived views and with the
kit's views gave the same figure for every ``func`` item to the
femtosecond, for example:

========================== ============= ============
Item                       derived views kit views
========================== ============= ============
setup/func/SS              +4.241 ps     +4.241 ps
hold/func/TT               +10.256 ps    +10.256 ps
hold/func/FF               +0.983 ps     +0.983 ps
min_period/func/SS         583.7 ps      583.7 ps
========================== ============= ============

The ``shift`` items of the kit-view run are not comparable, because
the shift constraints changed while that run was going.

What the SRAMs count
====================

On that trial layout the power check counted 127.7 mW in all. Of this,
73.6 mW is ``power.macro_mw``, exactly 32 x 2.0 + 16 x 0.6 mW. The
SRAM instances count 1.08 mW more, all of it switching power of the
read data nets that they drive (the wire and input pins of the logic
behind them), and no leakage and no internal power. With the leakage
still in the views (the first derived views removed the energy tables
only) the same layout counted 133.7 mW, of which 6.19 mW was the views'
leakage. These figures rest on the specification's SRAM estimates.

Bump alignment
==============

The drop depends on where the chip's bump grid falls on the block.
``flow/bump_sources.py`` now writes the feed points for an array
centred on the die (the default, committed in the sign-off
configuration) or aligned to the die's lower left corner, with a VDD
pad on the corner and the first VSS pad 20 um inside it. Both were run
with ``signoff run --only power,ir`` on the layout of commit 1971377,
with the views that removed the energy tables only:

================ ============= ============ =================================
Array            VDD drop      VSS drop     Worst cell
================ ============= ============ =================================
centred          1.98%         1.65%        sram_clock_9, clkbuf_leaf_2_clk
corner-aligned   1.88%         1.68%        sram_clock_32
================ ============= ============ =================================

The centred array gives the higher worst drop of the two (1.98% on
VDD), so it stays the array of record, and the corner-aligned one is
0.03 points worse on VSS only. Both meet 3% with margin. The
integration notes give the alignment the block needs.

Result
======

On the trial layout with the derived views the drop was 1.96% on VDD
and 1.68% on VSS, both at the third buffer of an SRAM clock path in
the channel beside an SRAM column. The grid was not changed. The
figures of the final layout are in the run record of the closing
sign-off run.
