..
   ------------------------------------------------------------------
   23_release_runs_1_0_1_1.rst
   Release runs of Palmas-RTR 1.0 and 1.1 with the seven-layer rules
   ------------------------------------------------------------------

======================================================
Release runs of 1.0 and 1.1 with the seven-layer rules
======================================================

Releases 1.0 and 1.1 had their release runs with the kit's ten-level
extraction rules (run records "Release 1.0 run" and "Release 1.1
sign-off run"), and were signed off again with the seven-layer
platform's copy of the rules only in the recorded runs of the clean
``make signoff`` at commit 4ac6f9b (run record "Three levels in one
make signoff"). This record gives their release runs with the copy,
and the CI rehearsal that followed a failed CI run.

1 Runs
======

The two runs ran one after the other, each as a run of its own, at
commit 55f0e11, in the working build folder:

* ``signoff run signoff/palmas_rtr.toml --release``: 71 minutes, peak
  resident memory 8.7 GB;
* ``signoff run signoff/palmas_rtr_eco1.toml --release``: 66 minutes,
  peak resident memory 11.9 GB.

Commit 55f0e11 differs from 4ac6f9b in documents, ``runs/signoff.csv``
and the CI entry script only; no source, constraint, flow script or
sign-off configuration changed. The build folder was not a clean one:
it is the working build of the previous sessions. Before the runs,
``flow/layout_digests.sh`` found its three final DEFs equal to the
released ones (1.0 f3ada7c5, 1.1 0c357319, 1.2 21d77d5c), and the
``rebuilt`` check of each run found the committed views equal to the
built hand-off views. Both reports list
``build/flow/platform/asap7_7m/rcx_patterns.rules``, the seven-layer
copy, among the run's inputs.

2 Verdicts
==========

Both runs ended ``SIGNOFF PASS`` under the release bars with nothing
pending, and the record check of each found the 18 figures of
``runs/signoff.csv`` unchanged. 1.0 passed 30 checks, not applicable
frozen, antenna, levels and faults; 1.1 passed 31, not applicable
antenna, levels and faults. The runs printed, for 1.0 and then 1.1::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  rebuilt      4 of 4 items passed, 30 s
    PASS  slack        36 of 36 items passed, 382 s
    PASS  ir           2 of 2 items passed, 1276 s
    PASS  clocks       16 of 16 items passed, 4254 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS palmas_rtr: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  rebuilt      4 of 4 items passed, 48 s
    PASS  slack        36 of 36 items passed, 245 s
    PASS  frozen       7 of 7 items passed, 286 s
    PASS  clocks       16 of 16 items passed, 3945 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS palmas_rtr_eco1: 31 passed; not applicable: antenna, levels, faults

3 Figures
=========

The figures equal those of the recorded runs of the clean call (run
record "Releases 1.0 and 1.1 with the seven-layer rules") at the
precision given there. Slack is the worst over both modes at each
corner.

============================== ============ ============
Figure                         1.0          1.1
============================== ============ ============
Setup, ``func`` at SS (ps)     +6.7         +9.3
Setup, ``shift`` at SS (ns)    +0.53        +0.53
Hold at FF (ps)                +3.4         +3.3
Hold at TT (ps)                +16.4        +16.4
Hold at SS (ps)                +26.1        +26.1
Clock slew at TT, worst (ps)   35.8         52.9
``clk`` arrival at SS (ps)     279.4        279.6
Static drop, worst rail        2.19%        2.19%
Power, TT workload (mW)        128.4        128.5
Wire capacitance at SS (pF)    127.0        130.1
Instances after routing        88,602       90,665
============================== ============ ============

The arrival of ``clk`` is sign-off's mean clock arrival at the
registers; the insertion delay of the project's clock check (307.2 ps
at SS for both) is the latest arrival at any clock pin, SRAMs included.
The worst setup path of 1.0 runs from ``sa0_gnt_vc[0]`` into the read
address of port 0's fourth buffer SRAM, and its worst hold path at FF
from ``sa4_gnt_vc[0]`` into the read enable of port 4's second buffer
SRAM.

4 CI
====

The CI run of the previous submission (commit 21eb812) stopped after
27 minutes with ``No space left on device``: the scan chain check could
not create its folder. The disk then held about 11 GB free, since the
build folders of three earlier CI rehearsals and of the clean
``make signoff`` (75 GB together) were still on it. Those folders were
removed, and ``.ci/run`` now stops at its start when the build folder's
disk holds less than the 20 GB that a run fills (about 17 GB in the
rehearsal at 4ac6f9b); it was seen failing with the bar set to 500 GB
through ``PALMAS_CI_DISK_GB``.

A CI rehearsal, ``.ci/run`` in a clean clone of 55f0e11 with ``HOME``
unset, passed in 56 minutes beside the 1.0 release run. It printed
``disk space: 92 GB free under build (a run needs 20 GB)`` and ended::

    PASS released layouts: palmas_rtr_vc2 build/vc2/flow/final/palmas_rtr_vc2.def MD5 21d77d5cf27a86929686ddad8a5fc3e7
    CI rc=0 after 3348 s

A second rehearsal, in a clean clone of e84a8a3 (documents only since
55f0e11) with ``HOME`` unset and alone on the machine, passed in 52
minutes (``CI rc=0 after 3130 s``).

5 Not run
=========

The release runs did not rebuild the layouts from an empty build
folder; the clean call at 4ac6f9b did, to the byte. The timing models
were not compared with flat timing inside a top.
