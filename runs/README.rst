..
   ------------------------------------------------------------------
   README.rst
   Run table of palmas_rtr
   ------------------------------------------------------------------

==================
Palmas-RTR runs
==================

Every run that decided something is listed in the following table,
newest last. Setup figures are at the SS corner in ``func`` with 5%
OCV and 22 ps of uncertainty. Before the clock tree the clocks are
ideal with the planned 380 ps insertion. Cells exclude macros, taps,
fill and decap. A dash means the stage was not reached.

===== ======== ===== ================= ======== ========= ======== ========= ===== ========= =========== ========
Run   Commit   VCS   Stage reached     WNS ps   TNS ns    Hold ps  Overflow  DRC   Cells     Cell um2    Record
===== ======== ===== ================= ======== ========= ======== ========= ===== ========= =========== ========
1     9605514  4     placement         +16.1    0         \-       \-        \-    86,327    \-          1
2     9605514  4     clock tree, hold  +1.6     0         -12.7    \-        \-    92,814    \-          2
3     9605514  3     clock tree, hold  +1.9     0         -32.3    \-        \-    83,068    \-          2
4     9605514  2     clock tree, hold  +2.3     0         -10.9    \-        \-    72,630    \-          2
5     2b4e324  3     placement         -55.5    -1.84     \-       \-        \-    77,316    11,929.4    3
6     6ef8fc7  3     placement         +12.7    0         \-       \-        \-    77,821    11,972.8    3
===== ======== ===== ================= ======== ========= ======== ========= ===== ========= =========== ========

Runs 2 to 4 used the clock-tree hooks in development at that commit's
RTL, which are not in the commit itself, so they cannot be rebuilt from
it. Their figures decided ``VCS`` and nothing else.
