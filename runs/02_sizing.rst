..
   ------------------------------------------------------------------
   02_sizing.rst
   Choice of VCS from placed cell counts
   ------------------------------------------------------------------

==============================
Runs 2 to 4: choice of VCS
==============================

``VCS`` was taken at 4, 3 and 2 through synthesis, placement, the
clock tree and hold repair on the same flow, four threads each. The
counts are given in the following table.

===== ============ =========== ================= ============ ======= ========
VCS   Synthesized  Placed      After tree, hold  Hold cells   WNS ps  Hold ps
===== ============ =========== ================= ============ ======= ========
4     72,135       86,327      92,814            5,756        +1.6    -12.7
3     66,193       78,379      83,068            3,837        +1.9    -32.3
2     56,989       68,727      72,630            3,341        +2.3    -10.9
===== ============ =========== ================= ============ ======= ========

``VCS`` = 3 is nearest the planned 80,000 placed cells. Most hold cells
pad the link data inputs, whose minimum input delay of 0 counts from
the registers' mean clock arrival, so the 5% early and late derates on
the clock alone open 25 ps at the slow corner.

The hold misses left (about 45 SRAM read address and enable pins) are
on the grant paths, where padding would cost setup. In a first tree the
SRAM clock pins hung on the parent of a leaf net and were clocked up to
50 ps later than the registers. They are now hung on the net whose
arrival meets the registers' mean. The remaining misses are open for the
routed design.
