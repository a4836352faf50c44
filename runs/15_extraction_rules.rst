..
   ------------------------------------------------------------------
   15_extraction_rules.rst
   Seven-layer extraction rules against the kit's own
   ------------------------------------------------------------------

===============================
Extraction rules of the stack
===============================

The technology script trims the kit's extraction rules to the seven
metal levels of the stack. Extracted with that copy, the block's wires
carry more capacitance than with the kit's own file, which sign-off
reads together with the seven-layer technology LEF. This record finds
the cause of the difference and decides whether the script must change.

Every command ran at commit a948d82 in a build folder ``R`` outside the
checkout. The platform was built with the committed script, the release
1.0 final DEF (MD5 f3ada7c53e0a732dec975cd46f1cd742) was copied there,
and each extraction used the hand-off's parasitics script, which reads
the layout as the hand-off does. ``KIT_RULES`` is the kit's
``rcx_patterns.rules``.

::

    tclsh flow/make_platform.tcl /opt/orfs/flow/platforms/asap7 $R/asap7_7m
    PALMAS_PLATFORM=$R/asap7_7m PALMAS_DEF=$R/palmas_rtr.def \
        PALMAS_RULES=RULES PALMAS_SPEF=$R/NAME.spef \
        openroad -threads 2 -exit -no_splash flow/handoff/parasitics.tcl
    python3 flow/extraction_compare.py patterns KIT_RULES $R/asap7_7m/rcx_patterns.rules
    python3 flow/extraction_compare.py remap KIT_RULES $R/asap7_7m/rcx_patterns.rules $R/remapped.rules
    python3 flow/extraction_compare.py blank KIT_RULES $R/blank_above7.rules
    python3 flow/extraction_compare.py compare $R/palmas_rtr.def $R/kit.spef seven=$R/seven.spef

Each extraction took 32 seconds. The project's clock insertion check,
which extracts as sign-off does, had written a SPEF of the same layout
that equals the one from the kit's rules except for its date line.

1 Difference
============

The copy holds 166 of the kit's 368 sections, and all 166 hold the
kit's values unchanged. Besides the sections of levels 8 to 10 and the
tables against them, the script drops the empty ``Metal 7 OVERUNDER``
header, writes the ``Metal 7 UNDER`` and ``Metal 7 DIAGUNDER`` headers
in the empty form that the kit gives its own top level, and sets
``LayerCount`` to 7. No table that an M1 to M7 layout can use is
missing or rewritten.

The nets still differ, as the following table shows, grouped by the
highest metal that each net's wires use in the DEF. No net has wires on
M1 alone. Nets whose wires end on M2 are equal, and the difference is
largest on M3 and falls towards M7. Over all nets the ground
capacitance of the copy is 13.05% higher and the coupling 1.47% lower.

========= ====== ============ ============ ============= ============
Top layer Nets   Median (%)   Max (%)      Nets >= 1 fF  Max >= 1 fF
                                                         (%)
========= ====== ============ ============ ============= ============
M2        9,747  +0.00        +0.00        3             +0.00
M3        48,204 +6.70        +895.72      652           +31.14
M4        17,452 +5.75        +62.97       4,738         +31.18
M5        6,232  +5.36        +30.05       4,887         +29.84
M6        7,029  +2.84        +19.70       5,674         +19.70
M7        5,113  +2.06        +35.23       4,412         +19.20
All       93,777 +4.34        +895.72      20,366        +31.18
========= ====== ============ ============ ============= ============

The largest figures belong to short M3 stubs, such as ``_046345_`` with
126 nm of M3, which has 0.0016 fF with the kit's rules and 0.0159 fF
with the copy.

2 Cause
=======

OpenROAD's extractor (OpenRCX, as its public source reads) keeps each
metal's over-under tables (a wire with metal below and above it) in one
array. When the file is read, a table's
place is computed from the file's ``LayerCount``. When a wire is
measured, the place is computed from the smaller of the file's count and
the technology's routing layer count, which is 7 for the stack. With the
kit's file the two agree only where the level below is M1. The other 20
of the 35 over-under patterns of an M1 to M7 layout read the table of
another pattern, and 4 of them an empty one. The copy is read and
measured with the same count, so every wire gets its own pattern's
table. Lines from the ``patterns`` report (ratios are the kit read over
the copy read, at the smallest spacing):

::

    kit rules: 20 of 35 over-under patterns read another pattern's table, 4 of them an empty one
    pattern                      kit rules read               copy read                     coupling    fringe
    Metal 3 OVER 2 UNDER 4       Metal 3 OVER 1 UNDER 8       Metal 3 OVER 2 UNDER 4           1.142     0.351
    Metal 3 OVER 2 UNDER 6       Metal 3 OVER 1 UNDER 10      Metal 3 OVER 2 UNDER 6           empty     empty
    Metal 4 OVER 3 UNDER 5       Metal 4 OVER 2 UNDER 5       Metal 4 OVER 3 UNDER 5           1.061     0.685
    Metal 5 OVER 4 UNDER 6       Metal 5 OVER 2 UNDER 7       Metal 5 OVER 4 UNDER 6           1.135     0.405
    Metal 6 OVER 5 UNDER 7       Metal 6 OVER 2 UNDER 7       Metal 6 OVER 5 UNDER 7           1.200     0.617

An M3 wire between M2 and M4 thus takes the table of an M3 wire over
M1 under M8, with a third of the fringe. The empty tables (``Metal N
OVER 1 UNDER 10``, ``DIST count 0``) give such wires next to no
over-under capacitance at all.

3 Proof
=======

Three more extractions each changed one part:

* ``remap`` writes the copy with its 20 over-under tables replaced by
  the kit's tables that the measurement reads from the kit's file. On
  the seven-layer platform its SPEF equals the SPEF of the kit's rules
  byte for byte except for the date line.
* The kit's rules on the kit's own ten-layer technology LEF, from a copy
  of the DEF whose non-default rule ``palmas_trunk`` names M8 and M9
  (the kit's LEF rejects the DEF without them). The file and the
  technology then agree on 10 levels, and the SPEF equals the copy's on
  every net whose wires end below M7 (one M4 net differs in its sixth
  digit).
* ``blank`` writes the kit's file with every capacitance table of or
  against a level above M7 set to 0. On the ten-layer LEF its SPEF
  equals that of the kit's unchanged file, so no data of M8 to M10
  reaches this layout.

The following table compares the two ten-layer extractions with the
copy on the seven-layer platform.

========= ======================== ========================
Top layer Kit's rules, 10 levels   Kit's rules with levels
          (median, max %)          above M7 set to 0 (%)
========= ======================== ========================
M2 to M6  +0.00, +0.00             +0.00, +0.00
M7        +0.00, +5.67             +0.00, +5.67
All       +0.00, +5.67             +0.00, +5.67
========= ======================== ========================

The residual is confined to 3,045 nets with M7 wires (+0.10% of the
capacitance of the M7 group, ground capacitance only). Since no table
above M7 causes it, it follows from M7 being the file's top level in the
copy and not in the kit's file. It was not traced further. The copy on
the ten-layer LEF was also tried, and openroad stopped with a
segmentation fault.

4 Decision
==========

The script changes nothing but the removed layers, so it stays as it is.
A default build with the committed script and one with ``git show
HEAD:flow/make_platform.tcl`` gave no difference in ``diff -r``. The
difference is not a property of a stack that ends at M7: the copy
extracts what the kit's own rules give on the kit's own technology,
while the kit's ten-level file read against the seven-layer LEF takes
wrong tables. Sign-off, and the release 1.0 and 1.1 hand-off SPEF and
timing models that follow it, therefore carry about 4.3% (median over
nets) less wire capacitance than the kit's rules give this block.

Timing of the 1.0 layout in mode ``func`` with each SPEF (openroad with
the platform's SRAM timing views, not a sign-off run) moved as in the
following table. The SRAM read enable ``u_port4.u_buffer.u_slice1``
holds the worst hold at FF with either SPEF.

=================== ============= ===========
Worst slack (ps)    Kit's rules   Copy
=================== ============= ===========
Setup at SS         +8.1          +6.1
Hold at TT          +16.3         +16.4
Hold at FF          +3.0          +3.5
=================== ============= ===========

5 Not checked
=============

Only the release 1.0 layout was extracted. The ECO layout of release
1.1 and the derivative were not. Timing was read in mode ``func`` only,
by a script of this run and not by the sign-off command, and the M7
residual of section 3 was not traced into the extractor. The hand-off,
the views and the sign-off configuration were not changed.

6 Use
=====

Releases 1.0 and 1.1 stay as they were signed off, with the kit's
rules in sign-off, the hand-off and the project's checks. The two-VC
derivative extracts with the seven-layer copy everywhere: its flow
already did, its sign-off configuration names the copy for each corner,
and its hand-off, clock insertion check and timing model comparison
read the copy too. The integration notes say which rules a top must use
for each revision.
