..
   ------------------------------------------------------------------
   25_four_levels_signoff.rst
   Clean make signoff of releases 1.0 to 1.3, stopped
   ------------------------------------------------------------------

==================================
Four levels in one make signoff
==================================

One ``make signoff SIGNOFF_ARGS=--record`` of releases 1.0 to 1.3
(the target that is now ``make signoff-released``) ran in a clean
clone of commit 423f5cf with an empty build folder, with ``HOME`` set
to an empty folder, at the flow's eight threads. It was meant to give
release 1.3 its clean build, on which the level's release run follows.
It was stopped during the second of its four sign-off runs, since the
four runs and the release run would not have ended within the working
session. Neither release 1.3's clean sign-off run nor its release run
was made, and release 1.3 stays unreleased.

1 Builds
========

The call built all four levels and their hand-off views in 121
minutes, with other work sharing the machine. Every final DEF equals
the committed or released one to the byte, and so does release 1.3's
undated GDS digest, as the following table shows.

=================== ================================== =========================
Level               Final DEF MD5                      Against
=================== ================================== =========================
``palmas_rtr``      f3ada7c53e0a732dec975cd46f1cd742   released, CI's digest list
``palmas_rtr_eco1`` 0c357319183e7a48db95f5f341b994ab   released, CI's digest list
``palmas_rtr_eco2`` 35bd58386afe14a329a4cac18d2c2d7f   run record 24
``palmas_rtr_vc2``  21d77d5cf27a86929686ddad8a5fc3e7   released, CI's digest list
=================== ================================== =========================

Release 1.3's undated GDS digest is f186f73ed9d04b0d2e0a1ca4234034e5,
as in run record 24. The hand-off checks of every level passed, the
digest check passed for the three released layouts and failed, as it
must, on a list with one digit changed, and the frozen lists of 1.1
and 1.3 matched their ECOs' changes.

2 Sign-off runs
===============

The run of ``palmas_rtr`` ended as follows::

    SIGNOFF PASS palmas_rtr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Setup is +6.7 ps and hold +3.4 ps at FF, power 128.43 mW at TT and the
worst drop 2.19%, as in run record 21. Its record left
``runs/signoff.csv`` unchanged, so the 16 recorded figures are those
committed. It took 97 minutes, 36 more than in run record 21: the
clock, exception, constraint and SDC audits ran single-threaded for
96 minutes with up to 20 runnable threads on the machine's 15.

``lock`` was not applicable because the clone's folder had no lock of
the specification's limits beside it when the run started. A lock was
put beside it before the second run, which the call reached at 04:07,
and which was stopped at 04:19 with ``lock`` passed. The runs of
``palmas_rtr_eco2`` and ``palmas_rtr_vc2`` were not started.

3 Project checks
================

The project checks ran beside the sign-off runs and were left to
finish when the sign-off chain was stopped. Those of all four levels
passed, each with its laid-in faults, with ``store_index_bad`` at 1.1
and 1.3 and the island check and its fault at 1.3. The timing model
comparisons of 1.0, 1.1 and 1.3 passed at every corner in the modes
each level's models cover (most optimistic 1.77 ps, bound 2.0 ps), and
the comparison failed on its laid-in faults. The comparison of 1.2 was
not seen to finish before the clone was removed.

4 Not run
=========

The sign-off runs of ``palmas_rtr_eco1``, ``palmas_rtr_eco2`` and
``palmas_rtr_vc2`` in this build, and the release run of
``palmas_rtr_eco2`` on it. At the pace of this call the four runs take
about six hours after two hours of builds, and the release run another
hour, which does not fit before a session's landing; the call needs a
session of its own with nothing else on the machine.
