..
   ------------------------------------------------------------------
   22_release_1_2.rst
   Release run of Palmas-RTR 1.2
   ------------------------------------------------------------------

====================
Release 1.2 run
====================

The release run of the derivative, ``signoff run
signoff/palmas_rtr_vc2.toml --release``, ran as a run of its own on the
build of the clean ``make signoff`` at commit 4ac6f9b (run record
"Three levels in one make signoff"), with the checkout moved to commit
02b5ada. The commits between the two change documents and
``runs/signoff.csv`` only, whose rows the recorded call had written in
that checkout; no script, source, constraint or configuration that the
flow or sign-off reads changed.

1 Verdict
=========

The run ended ``SIGNOFF PASS`` under the release bars with 30 checks
passed and nothing pending, in 47 minutes. Its record check found the
18 figures of ``runs/signoff.csv`` unchanged, and its figures equal
those of the recorded call: setup +13.6 ps (``func``, SS), hold
+5.2 ps (FF), power 123.4 mW, static drop 2.36%, die 38,421 um2 against
the goal of at most 38,450 um2. The run printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  rebuilt      4 of 4 items passed, 52 s
    PASS  slack        36 of 36 items passed, 209 s
    PASS  lvs          7 of 7 items passed, 255 s
    PASS  drc          3 of 3 items passed, 713 s
    PASS  clocks       16 of 16 items passed, 2787 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS palmas_rtr_vc2: 30 passed; not applicable: frozen, antenna, levels, faults

2 Not run
=========

The other two levels had their release runs at 1.0 and 1.1 (run
records "Release 1.0 run" and "Release 1.1 sign-off run"), with the
kit's ten-level extraction rules, and were not given release runs with
the seven-layer rules; their recorded runs of the clean call passed
with nothing pending.
