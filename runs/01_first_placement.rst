..
   ------------------------------------------------------------------
   01_first_placement.rst
   First full-size placement at VCS 4
   ------------------------------------------------------------------

==============================
Run 1: first placement, VCS 4
==============================

The RTL at ``VCS`` = 4 synthesized to 72,135 cells (20,702 registers)
and was floorplanned on an outline from 62% utilization at 1.8:1
(core 272.70 x 151.74 um). The channels came out at 12.96 um, the east
strip at 12.42 um and the north strip at 20.37 um. Placement reached
86,327 cells and 68.0% utilization, with 11.9% SLVT.

Without timing repair the placed design missed by 145 ps (TNS
-93.6 ns). The worst paths were route stage 2 (27 levels from the ring
masks decoded out of ``DIM`` through two cost adders and a compare) and
the grant into the VC occupancy counter (a carry chain behind the
grant). One repair after global placement gave -59 ps and a second one
after legalization -33 ps. The synthesis was then run a second time on
the floorplan's DEF, so that its wire estimate sees the south grant pins
and the SRAM columns, which gave +16.1 ps.

========================================= =============
Path                                      Slack (ps)
========================================= =============
Grant to buffer read address              +21.0
Grant to flit output register             +16.1
Worst of ten endpoints                    +16.1 to +18.0
========================================= =============

Both RTL paths were shortened afterwards (run 6 has the result), since
they passed only through repair.
