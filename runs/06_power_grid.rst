..
   ------------------------------------------------------------------
   06_power_grid.rst
   Static drop with the bumps as the only feeds
   ------------------------------------------------------------------

===========================
Static drop and power grid
===========================

The first whole sign-off run fed each rail only under its bumps, one
point on each M7 strap under a bump, and found 13.6% of drop on VDD and
14.2% on VSS against the specification's 3%. The power check counted
424 mW, of which the 48 SRAMs took 298 mW.

::

    FAIL  ir           0 of 2 items passed, 866 s
        fail drop/VDD: 13.617 % (at most 3), 95.3 mV at output5139 (92.151, 52.11)
        fail drop/VSS: 14.223 % (at most 3), 99.6 mV at clkbuf_3_0__f_clk (10.206, 31.86)

SRAM power
==========

The specification takes each buffer SRAM as 2.0 mW and each table SRAM
as 0.6 mW for the drop analysis, and the locked limits give these as
``power.macro_mw``. The sign-off command adds that figure to the power
that the SRAM's own timing view gives, and the fake SRAM views carry
energy tables of about 1.3 pJ a clock edge. Each buffer SRAM therefore
counts 7.4 mW and each table SRAM 3.8 mW. With copies of the views
whose energy tables are removed (``make ir-spec-power``, views from
``flow/sram_views.py``), the same layout drew 134 mW and dropped 6.6%
on VDD and 6.7% on VSS. The sign-off run with the kit's views stays
the figure of record, and the difference is listed in the pending list.

Grid
====

Two causes remained. Each bump fed one point of one or two straps, so
the current crowded into M7 and M6 around that point, and the cells in
the channels next to the SRAMs reached the nearest M5 strap through up
to 5 um of 18 nm M1 rail. The grid now has M2 rails over the M1 rails,
M6 straps of 0.416 um and M7 straps of 0.544 um every 5.4 um for each
net, and each strap under a bump is fed over the bump's height at
points 2 um apart. The M2 rails also cleared 58 markers of the kit's
V1.S.3 rule, which the stacked vias from M1 to M5 had caused next to
signal vias. The figures below come from ``signoff run --only
power,ir`` on trial layouts built from the working tree.

=============================================== =========== ========= =========
Grid and feeds                                  SRAM views  VDD drop  VSS drop
=============================================== =========== ========= =========
M1 rails, M6 0.288 um and M7 every 10.8 um      kit         13.62%    14.22%
same                                            no energy   6.62%     6.75%
M6 0.416 um, M7 every 5.4 um, fed along straps  no energy   4.62%     4.97%
and M2 rails                                    no energy   2.79%     met
and M2 rails                                    kit         3.51%     6.39%
=============================================== =========== ========= =========

In the last row the worst VSS cell lay at the west edge, 34 um from the
nearest VSS bump of an array that started at the die's corner. The
bump array is now centred on the die (integration notes), which puts
both rails' bumps within about 25 um of every edge. The final figures
are in the sign-off run record.

The grid takes 18.7% of the M6 tracks and 23.1% of the M7 tracks
(``make track-report``), inside the 30% that the specification allows.
