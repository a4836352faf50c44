..
   ------------------------------------------------------------------
   18_register_port_pins.rst
   Register port accesses back to back at the pins
   ------------------------------------------------------------------

=====================================
Register port at the pins
=====================================

The register port starts an access at line 62 of ``rtr_csr_port.sv``::

    assign start = csr_req & !csr_ack & !request & !acknowledge_sync & !core_reset;

With ``!acknowledge_sync`` stuck at 1 on that line, the testbench's
``registers`` run stopped on the port's own assertion
``request_rises_when_closed``, but passed with the RTL's assertions
removed (run record "Register port mutant", section 5). A bench of its
own now drives the block's register port pins, checks every response
against the interface specification, and fails on that mutation with
the RTL's assertions dropped.

Every command ran on top of commit 2b09655::

    make csr-port-pins csr-port-pins-bad

1 Where the term decides
========================

A finish lowers ``request`` and raises ``csr_ack`` at the same
register edge. The register file sees ``request`` fall two core edges
later and lowers ``acknowledge`` at the third, and
``acknowledge_sync`` follows two register edges after that. With
``csr_req`` kept at 1 into the cycle after ``csr_ack``, the original
starts the next access at the first edge with ``acknowledge_sync`` at 0.
The mutant starts it at the first edge after the ``csr_ack`` cycle,
whatever ``acknowledge_sync`` holds.

At the specification's clocks (6.75 core edges in a register cycle)
``acknowledge`` falls within 2.2 ns of the finish, so
``acknowledge_sync`` is 0 in the cycle after the mutant's start and the
access runs normally, one cycle early. ``csr_ack`` then comes 5 cycles
after the one before, where section 2.5 of the interface specification
gives 6.

When the register file needs more than one register cycle to lower
``acknowledge`` (fewer than about three core edges in a register
cycle), the mutant's ``request`` meets ``acknowledge_sync`` still at 1
and finishes at once. ``csr_ack`` then carries the response that the
register file still holds from the access before, and the core sees the
new request late, as a short pulse, or not at all. A read returns the
previous read's data, and a write is acknowledged before it has
reached the register, or never reaches it.

2 Bench
=======

``tests/csr_port/csr_port_tb.sv`` drives the ports of the top with the
links idle and no grants. At each clock setting both resets are held
for 8 register cycles, and then a chain of 64 accesses runs with
``csr_req`` at 1 throughout. Each access is presented at the edge that
ends the ``csr_ack`` cycle of the one before. The accesses are drawn
from a fixed seed: writes and reads of ``DIM``, ``COORD``, ``TWIST``,
``PATCH``, ``DATELINE`` and ``REPATCH``, reads of ``ID``, ``EPOCH`` and
``OLD_PACKETS``, reads and writes of ``ERRORS{p}`` and of unmapped
addresses, and writes to read-only registers, with address bits 1 and
0 drawn as well. The clock settings are listed in the following table.

======= =========== ============== ================= ====================
Setting ``clk`` ns  ``reg_clk`` ns Core edges a      Cycle counts checked
                                   register cycle
======= =========== ============== ================= ====================
1       0.7407      5.0            6.75              yes
2       1.9         5.0            2.6               no
3       3.3         5.0            1.5               no
4       4.7         5.0            1.06              no
5       0.7407      2.1            2.8               no
======= =========== ============== ================= ====================

Settings 2 to 5 leave the specified frequencies but keep the clock rule
of the mutant proof, at least one core edge in every register cycle.
They check only the response rules of section 2.5, which name no clock
ratio. The checks, all at the pins and sampled in the middle of the
register cycle, are these:

* every ``csr_ack`` closes an open access and lasts one cycle,
* ``csr_rdata`` and ``csr_err`` are 0 outside the acknowledge cycle,
* the response is the register's contents for a read, 0 for a write,
  and ``csr_err`` with 0 for an unmapped address or a read-only
  register written,
* every access is acknowledged within 200 cycles, and none after the
  chain,
* at setting 1, the first ``csr_ack`` of the chain comes in the fourth
  cycle after the edge that takes ``csr_req``, and each later one 6
  cycles after the one before.

Releases 1.1 and 1.2 run the same bench on their patched copies with
``ID`` revision 1, and release 1.2 on a copy that drives
``palmas_rtr_vc2`` at ``VCS`` = 2. Registers start at 0 in these RTL
runs, because the ports' assertions fire in the first core cycles while
the synchronized resets are still unknown.

3 Results
=========

The results are listed in the following table.

=========================== =========================== ====================
Run                         Sources                     Result
=========================== =========================== ====================
Release 1.0                 ``rtl/``                    PASS
Release 1.1                 ECO copy                    PASS
Release 1.2                 Derivative copy             PASS
Mutant, assertions on       ``rtl/``, line 62 mutated   305 assertion reports
Mutant, assertions off      same                        FAIL, 160 errors
=========================== =========================== ====================

``make csr-port-pins`` took 1.4 s with the patched copies already
built, and ``make csr-port-pins-bad`` 0.7 s.
Each release passed with 0 errors at every setting, 320 accesses in all
(153 reads and 167 writes, 46 of them refused, in release 1.0). Eight
more seeds passed on release 1.0 by hand.

The failing case applies ``tests/cases/csr_port_pins_bad/mutation.sed``
to a copy of release 1.0's RTL and runs the bench twice. With
assertions on, the run must report ``request_rises_when_closed``, which
shows that the copy holds the mutation. It did, first at 143.6 ns. With
assertions dropped, the run must report no assertion and end in FAIL.
The lines of that run were::

    csr_ack 5 cycles after the one before at 156.100 ns, expected 6
    clk 0.741 ns reg_clk 5.000 ns: 64 accesses back to back (...), 63 errors, cycle counts checked
    read 0001 at 2286.100 ns: csr_err 0 csr_rdata 00000000, expected 0 52540003
    clk 1.900 ns reg_clk 5.000 ns: 64 accesses back to back (...), 28 errors
    read 0008 at 3951.100 ns: csr_err 0 csr_rdata 52540003, expected 0 00000424
    clk 3.300 ns reg_clk 5.000 ns: 64 accesses back to back (...), 21 errors
    clk 4.700 ns reg_clk 5.000 ns: 64 accesses back to back (...), 45 errors
    clk 0.741 ns reg_clk 2.100 ns: 64 accesses back to back (...), 3 errors
    FAIL register port: 160 errors at the pins over 5 clock settings
    csr_port_pins_bad: 0 assertion reports with assertions off, 305 with them on

Setting 1 fails on the cycle counts alone, and settings 2 to 5 on wrong
responses alone, so either part of the bench kills the mutation. Four
more seeds failed in the same way. By hand, the survivor of run record
"Register port mutant" (``!csr_ack`` stuck at 1) passed the bench, as
the proof there says it must, and its failing case (``csr_req`` stuck at
1) failed with ``csr_ack`` without an open access.

4 Not covered
=============

* The sign-off command's mutant check runs the testbench, not this
  bench, so its scores do not change.
* The mutation was applied to release 1.0 only.
* No reset falls inside a chain, and the core clock is never slower
  than one edge in a register cycle.
* The cycle counts are checked at the specified clocks only, where the
  simulation resolves every crossing the same way.
