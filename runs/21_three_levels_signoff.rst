..
   ------------------------------------------------------------------
   21_three_levels_signoff.rst
   Clean make signoff of releases 1.0, 1.1 and 1.2
   ------------------------------------------------------------------

=================================
Three levels in one make signoff
=================================

One ``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 4ac6f9b with an empty build folder, with ``HOME`` set to an
empty folder, at the flow's eight threads. It built release 1.0 to
GDS, the release 1.1 ECO on it and the derivative of release 1.2, made
the hand-off views of all three with their checks, compared the
released final DEFs with their MD5, and ran the whole sign-off of
``palmas_rtr``, ``palmas_rtr_eco1`` and ``palmas_rtr_vc2`` one after
another, with the project's own checks and the timing model
comparisons of every level beside the first. Every level extracts with
the seven-layer rules (run record "Releases 1.0 and 1.1 with the
seven-layer rules").

A first call at commit bd07dfe was stopped during its 1.0 sign-off run,
since it had rebuilt release 1.1 into another layout (that record,
section 1). A CI rehearsal, ``.ci/run`` in a clean checkout of 4ac6f9b
with an empty ``HOME``, passed in 45 minutes beside this call.

1 Verdicts
==========

Each level ended ``SIGNOFF PASS`` with ``signoff/pending`` empty, and
the call wrote the levels' figures into ``runs/signoff.csv``. The
following table gives the verdicts and the times of the sign-off runs.

=================== ============================================================ ========
Level               Verdict                                                      Minutes
=================== ============================================================ ========
``palmas_rtr``      ``SIGNOFF PASS``, 29 passed; not applicable: frozen,         60
                    antenna, levels, faults, record
``palmas_rtr_eco1`` ``SIGNOFF PASS``, 30 passed; not applicable: antenna,        64
                    levels, faults, record
``palmas_rtr_vc2``  ``SIGNOFF PASS``, 29 passed; not applicable: frozen,         46
                    antenna, levels, faults, record
=================== ============================================================ ========

``record`` has nothing to judge in a run that writes the record, and
``antenna`` nothing in a kit without antenna rules (specification,
section 10). The whole call took 220 minutes, about an hour of
it for the three builds and their hand-off views::

    SIGNOFF PASS palmas_rtr: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS palmas_rtr_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS palmas_rtr_vc2: 29 passed; not applicable: frozen, antenna, levels, faults, record

2 Layouts and views
===================

All three final DEFs equal the released or frozen ones to the byte,
and so do the undated GDS digests:

=================== ================================== ==================================
Level               Final DEF MD5                      Undated GDS digest
=================== ================================== ==================================
``palmas_rtr``      f3ada7c53e0a732dec975cd46f1cd742   6b42513ac8a17f72cafa6a88c65c1d63
``palmas_rtr_eco1`` 0c357319183e7a48db95f5f341b994ab   25308d79e6d9cf7d09d4f3ddab668b95
``palmas_rtr_vc2``  21d77d5cf27a86929686ddad8a5fc3e7   12a73db6693fcb823c81e881336080e5
=================== ================================== ==================================

The hand-off checks of every level passed, each naming the rules file
it extracted with. Sign-off's ``rebuilt`` check found the committed
abstracts and timing models of each level equal to those built.

3 Project checks
================

The project's own checks ran beside the 1.0 sign-off run: fifteen
checks of release 1.0, sixteen of release 1.1 (with the store index
fault) and fifteen of the derivative, each with its laid-in faults, and
the timing model comparison of each level at every corner in both
modes. All passed. Each extraction names its rules file, for example::

    clk at SS, wires extracted with rules /var/cache/palmas-rtr/clean/flow/platform/asap7_7m/rcx_patterns.rules to build/eco1/checks/clock_spef/SS.spef
    Parasitics of the flat side: extracted with rules /work/clean/build/vc2/flow/platform/asap7_7m/rcx_patterns.rules
    PASS timing models func TT: 8986 arcs paired, most optimistic 1.62 ps with the top's derate (bound 2.0 ps), 20.03 ps as written

The comparison of the released final DEFs passed at all three levels
and failed on its laid-in wrong digest::

    PASS released layouts: palmas_rtr build/flow/final/palmas_rtr.def MD5 f3ada7c53e0a732dec975cd46f1cd742
    PASS released layouts: palmas_rtr_eco1 build/eco1/final/palmas_rtr.def MD5 0c357319183e7a48db95f5f341b994ab
    PASS released layouts: palmas_rtr_vc2 build/vc2/flow/final/palmas_rtr_vc2.def MD5 21d77d5cf27a86929686ddad8a5fc3e7

4 Figures
=========

The following table gives the main figures of each level in this call.
Those of 1.0 and 1.1 differ from their release runs by the extraction
alone (run record "Releases 1.0 and 1.1 with the seven-layer rules"),
and those of the derivative equal its first whole runs.

=============================== ============= ============= =============
Figure                          1.0           1.1           1.2
=============================== ============= ============= =============
Setup, ``func`` at SS (ps)      +6.7          +9.3          +13.6
Hold at FF (ps)                 +3.4          +3.3          +5.2
Power, TT workload (mW)         128.4         128.5         123.4
Static drop, worst rail         2.19%         2.19%         2.36%
``clk`` insertion at SS (ps)    307.2         307.2         314.0
Timing models, worst (ps)       1.21          1.21          1.62
Instances after routing         88,602        90,665        78,762
=============================== ============= ============= =============

5 Not run
=========

The release run of 1.2 (``signoff run signoff/palmas_rtr_vc2.toml
--release`` on this build) was not made in this session. The
congestion maps are not part of ``make signoff``; they were drawn in
run record 19.
