..
   ------------------------------------------------------------------
   08_sram_clock_paths.rst
   SRAM clock paths that follow the registers at every corner
   ------------------------------------------------------------------

====================================
SRAM clock paths and hold at FF
====================================

The whole run at 1971377 missed hold at FF by 14.0 ps on 48 grant paths
into the buffer SRAMs' read address and read enable pins, in both
modes, with setup at +6.2 ps at SS on the same paths. The port budgets
count from the registers' mean clock arrival, so these paths close only
when each SRAM clock pin lands near that mean at every corner.

Cause
=====

The project's clock insertion check, run on sign-off's extraction of
that layout (``make clock-check CHECK_SPEF_DIR=build/signoff/palmas_rtr/parasitics``),
shows the SRAM clock pins spread from 191.9 to 331.2 ps at SS while the
registers spread from 256.1 to 294.8 ps. The flow hung each SRAM on a
tree net ahead of every clock gate, chosen within 10 um of the nearest
one on the slow corner's estimated arrival. The nets near an SRAM
column lie at every level of the tree, so the SRAMs ended between 85 ps
before and 54 ps after the register mean, and the ECO padded the short
grant paths of the late ones. That spread, rather than a corner flip,
was the main cause: most offsets keep their sign at all three corners
and shrink from SS to FF in proportion to the cell delays.

Fix
===

``flow/cts_post.tcl`` now clocks each SRAM like the register nearest
its clock pin that takes its read data (found by the fan-out of the
SRAM's outputs). That register's clock path from the last tree net
ahead of its clock gate is copied: a buffer of the same master for each
tree buffer, an RVT ``BUFx2`` for the clock gate, placed where the
originals stand, and the last buffer at the SRAM's clock pin. A buffer
SRAM thus gets three buffers after the net that feeds a head register's
gate, and a table SRAM one buffer after the net that feeds a route
register's leaf buffer. Where an SRAM then lands more than 5 ps from
the register mean in either corner of the flow, its first buffer moves
to another tree net within 15 um, chosen on the worse of the slow and
fast offsets (two rounds; four SRAMs moved in the final layout). The
cells and their offsets are written into the flow's log at the tree
and again after detailed routing on extracted wires.

The route ECO keeps 6 ps of hold margin at the SRAM inputs, where the
flow's extraction read hold up to 4.2 ps better than sign-off's (one
trial layout missed by 1.2 ps at FF with 3 ps), and 3 ps elsewhere
(with 6 ps everywhere the ECO grew from 1,607 to 3,092 cells).

Offsets before and after
========================

The following table gives each buffer SRAM's read clock arrival minus
the register mean, in ps, from the clock insertion check on sign-off's
extraction: before at 1971377, after on the layout of commit fb5ea2b
(the flow that the closing sign-off run rebuilds). The write clock pin
of each SRAM is within 1.4 ps of its read clock pin.

================================= ========= ========= ========= ========= ========= =========
SRAM                              SS before TT before FF before SS after  TT after  FF after
================================= ========= ========= ========= ========= ========= =========
u_port0.u_buffer.u_slice0.u_macro +53.8     +46.2     +41.8     +15.4     +6.5      +0.5
u_port0.u_buffer.u_slice1.u_macro +14.3     +16.5     +17.6     +21.8     +13.9     +8.6
u_port0.u_buffer.u_slice2.u_macro +52.8     +45.3     +40.9     +16.4     +8.7      +3.3
u_port0.u_buffer.u_slice3.u_macro +50.7     +43.2     +39.0     +18.1     +10.9     +5.9
u_port1.u_buffer.u_slice0.u_macro -58.2     -41.4     -32.4     -3.2      -5.9      -8.6
u_port1.u_buffer.u_slice1.u_macro +46.5     +36.1     +29.9     +14.0     +5.1      -0.6
u_port1.u_buffer.u_slice2.u_macro -58.1     -41.2     -32.2     -0.6      -4.0      -7.0
u_port1.u_buffer.u_slice3.u_macro +8.0      +7.0      +6.7      +13.3     +5.0      -0.4
u_port2.u_buffer.u_slice0.u_macro -52.3     -40.8     -34.5     +1.9      -1.2      -3.4
u_port2.u_buffer.u_slice1.u_macro +5.2      +4.2      +3.9      +10.2     +4.9      +1.5
u_port2.u_buffer.u_slice2.u_macro -51.8     -40.3     -34.0     +4.1      +0.7      -1.7
u_port2.u_buffer.u_slice3.u_macro +5.9      +4.9      +4.6      +13.5     +8.1      +4.5
u_port3.u_buffer.u_slice0.u_macro -55.6     -41.5     -33.7     +1.7      -1.6      -3.9
u_port3.u_buffer.u_slice1.u_macro +43.6     +34.8     +30.4     +7.0      +3.5      +1.1
u_port3.u_buffer.u_slice2.u_macro -56.7     -42.5     -34.8     -2.0      -3.6      -4.8
u_port3.u_buffer.u_slice3.u_macro +2.8      +4.6      +6.0      +7.2      +3.6      +1.2
u_port4.u_buffer.u_slice0.u_macro -60.6     -45.3     -36.9     +0.8      -0.8      -2.2
u_port4.u_buffer.u_slice1.u_macro +31.7     +23.5     +19.6     +3.5      +1.8      +0.5
u_port4.u_buffer.u_slice2.u_macro +40.4     +31.7     +27.0     +1.8      +0.0      -1.4
u_port4.u_buffer.u_slice3.u_macro -6.7      -4.8      -3.2      -4.5      -4.0      -3.8
u_port5.u_buffer.u_slice0.u_macro +38.9     +30.0     +25.2     +12.5     +7.7      +4.5
u_port5.u_buffer.u_slice1.u_macro +39.5     +31.0     +27.2     +19.4     +13.2     +9.2
u_port5.u_buffer.u_slice2.u_macro +37.8     +29.0     +24.3     +4.2      +0.7      -1.5
u_port5.u_buffer.u_slice3.u_macro +39.3     +30.8     +27.0     +21.3     +14.8     +10.8
u_port6.u_buffer.u_slice0.u_macro -84.4     -65.0     -54.2     -1.2      -1.3      -1.8
u_port6.u_buffer.u_slice1.u_macro -2.8      +1.5      +4.6      +4.5      +4.3      +3.9
u_port6.u_buffer.u_slice2.u_macro -84.9     -65.4     -54.6     +13.3     +8.4      +5.2
u_port6.u_buffer.u_slice3.u_macro -2.1      +2.2      +5.3      +5.2      +4.8      +4.3
u_port7.u_buffer.u_slice0.u_macro +26.0     +25.9     +26.8     +5.9      +3.6      +1.8
u_port7.u_buffer.u_slice1.u_macro +34.0     +27.4     +24.6     +16.1     +11.4     +8.5
u_port7.u_buffer.u_slice2.u_macro +26.4     +26.3     +27.3     +4.0      +1.2      -0.7
u_port7.u_buffer.u_slice3.u_macro -5.6      -1.5      +1.4      +9.2      +5.9      +3.9
================================= ========= ========= ========= ========= ========= =========


The same check gives the following summary.

========================== ================ ================
Figure (SS / TT / FF)      before           after
========================== ================ ================
SRAM offsets, min to max   -84.9 to +53.8   -4.5 to +21.8
SRAM clock skew, ps        139.4 / 112.2 /  26.3 / 21.5 /
                           97.0             21.2
Register skew, ps          38.7 / 34.7 /    24.0 / 27.6 /
                           33.1             30.6
Insertion at SS, ps        331.2            304.7
========================== ================ ================

Timing and cells
================

The figures below come from ``signoff run --only slack`` on each
layout; the ECO figures from the route stage's log.

================================== ============ ============
Figure                             1971377      fb5ea2b
================================== ============ ============
Worst hold, FF                     -14.0 ps     +3.0 ps
Worst setup, SS                    +6.2 ps      +7.9 ps
Worst hold before the route ECO    -47.7 ps     -15.7 ps
SRAM inputs short of hold, round 1 152          183
Route ECO cells                    1,883        1,478
Hold buffers at the clock tree     4,171        3,736
Cells after the tree and repair    84,291       83,324
================================== ============ ============

The SRAM inputs short of hold after routing did not fall, since most
buffer SRAMs still land 5 to 20 ps late at SS and up to 11 ps late at
FF. Routing adds a few ps to the copied paths over the placement
estimate. The padding is now a second step at a window that stays
closed by a few ps, and it stays a script of the route stage.

A trial of the same structure before scan_en was timed (its placement
differed) met hold at FF by 1.0 ps and setup by 4.2 ps, with 1,183
ECO cells.
