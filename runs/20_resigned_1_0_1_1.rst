..
   ------------------------------------------------------------------
   20_resigned_1_0_1_1.rst
   Releases 1.0 and 1.1 signed off with the seven-layer rules
   ------------------------------------------------------------------

===============================================
Releases 1.0 and 1.1 with the seven-layer rules
===============================================

Releases 1.0 and 1.1 were signed off, and their timing models written,
with the kit's ten-level extraction rules read against the seven-layer
technology, which take 20 of the 35 over-under tables of an M1 to M7
layout from other patterns (run record "Extraction rules of the
stack"). Both levels were signed off again with the seven-layer
platform's copy of the rules on every corner, on their released
layouts, and their SPEF and timing models were written again with it.

1 Change
========

Only the extraction changed. The sign-off configurations of both
levels name the copy for SS, TT and FF, through a ``rules`` variable,
and give the reason. The hand-off SPEF, the clock insertion check and
the timing model comparison of every level read the file that the
level's configuration names (``flow/level_rules.py``) and print its
path. The committed timing models in ``views/`` and ``views/eco1/``
were written again at commit c965c10 from the working build; the
abstracts did not change.

The first clean ``make signoff`` with this change, at commit bd07dfe,
rebuilt release 1.1 into another layout (final DEF MD5 7bef8ab0 against
the released 0c357319, undated GDS digest 55e1db92 against 25308d79).
The ECO starts from sign-off's extraction of the 1.0 layout, and that
now read the copy, so its repair saw other parasitics. No check before
the whole sign-off runs failed on it, and the run was stopped during
the 1.0 sign-off run. The ECO's start run now passes the kit's file as
``-D rules=``, which gives the SPEF that the released ECO read, equal
at all three corners but for the date line, and
``flow/layout_digests.sh`` compares the released final DEFs with their
MD5 in CI and in ``make signoff`` (commit 4ac6f9b). It fails on a list
with one digit of 1.0's MD5 changed.

2 Layouts
=========

The clean ``make signoff`` at commit 4ac6f9b (run record "Three levels
in one make signoff") rebuilt both layouts to the byte:

=================== ================================== ==================================
Level               Final DEF MD5                      Undated GDS digest
=================== ================================== ==================================
``palmas_rtr``      f3ada7c53e0a732dec975cd46f1cd742   6b42513ac8a17f72cafa6a88c65c1d63
``palmas_rtr_eco1`` 0c357319183e7a48db95f5f341b994ab   25308d79e6d9cf7d09d4f3ddab668b95
=================== ================================== ==================================

3 Figures
=========

The following table gives the figures of each level with the kit's
file (the release runs at c4c5012 and d283948) and with the copy (the
clean ``make signoff`` at 4ac6f9b). Slack is the worst over both modes
at each corner, with 5% OCV and 22 ps of setup uncertainty.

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

Setup at SS loses 1.2 ps in 1.0 and 1.4 ps in 1.1, as run record 15
foresaw with a timing script of its own (2.0 ps on 1.0), and hold at
FF gains 0.4 ps in 1.0 and 0.8 ps in 1.1. The clock insertion check
and the timing model comparison read the same copy (section 1). The
wire capacitance that sign-off reported with the kit's file was not
kept in the records. Every figure
stays within its limit, so both levels are signed off with the
corrected rules and ``signoff/pending`` stays empty.

The timing models of both levels, written from the copy, lie within
1.21 ps of flat timing with the top's 5% derate at every corner in both
modes, against 1.23 ps before (integration notes, section 1.3):

The following table gives the most optimistic difference in ps per
interface, in mode ``func``, from the comparison in the same call.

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

The sign-off runs of the clean call printed, for 1.0 and then 1.1::

    N/A   antenna      the kit has no antenna rules
    PASS  rebuilt      4 of 4 items passed, 27 s
    PASS  parasitics   3 of 3 items passed, 212 s
    PASS  slack        36 of 36 items passed, 219 s
    PASS  clocks       16 of 16 items passed, 3655 s
    SIGNOFF PASS palmas_rtr: 29 passed; not applicable: frozen, antenna, levels, faults, record

    PASS  rebuilt      4 of 4 items passed, 53 s
    PASS  parasitics   3 of 3 items passed, 266 s
    PASS  slack        36 of 36 items passed, 286 s
    PASS  frozen       7 of 7 items passed, 332 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS palmas_rtr_eco1: 30 passed; not applicable: antenna, levels, faults, record

4 Not checked
=============

The timing models were compared with flat timing of their own routed
block only, not inside a top. The drop was checked with the centred
bump array only.
