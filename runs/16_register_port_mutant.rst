..
   ------------------------------------------------------------------
   16_register_port_mutant.rst
   Register port mutant proved unseen at the ports
   ------------------------------------------------------------------

===============================
Register port mutant
===============================

The register port starts an access when ``csr_req`` is 1 and the port
is idle, with the start condition at line 62 of ``rtr_csr_port.sv``::

    assign start = csr_req & !csr_ack & !request & !acknowledge_sync & !core_reset;

The mutant check of releases 1.0 and 1.1 leaves one control survivor
there, ``!csr_ack`` stuck at 1. Release 1.1 changes only the width of
the write data in this file, and the derivative of release 1.2 uses
1.1's sources unchanged, and the derivative's mutant run leaves the
same survivor. A miter proof shows that the mutant is never seen at
the block's ports, so the survivor is answered by that proof and not
by a test.

Every command ran on top of commit 0bd8ecd, with the build folders
outside the checkout::

    make CSR_PROOF_DIR=$R/proof ECO_BUILD=$R/eco1 VC2_BUILD=$R/vc2 \
        csr-port-mutant-proof csr-port-mutant-proof-bad

1 Where the term decides
========================

The mutated term changes ``start`` only in a register cycle with
``csr_req`` = 1, ``csr_ack`` = 1, ``request`` = 0 and
``acknowledge_sync`` = 0. ``start`` loads only ``request`` and the held
access, and both take ``handshake_reset`` first, so a change also needs
both synchronized resets low in that cycle.

``csr_ack`` is 1 only in the cycle after a finish or an abort. After a
finish, ``acknowledge_sync`` was 1 in the cycle before. The register
file lowers ``acknowledge`` only after it has seen ``request`` fall, or
under its handshake reset (the core reset, or the register reset
synchronized into ``clk``). ``request`` falls at the same edge that
raises ``csr_ack``, so ``acknowledge_sync`` can already be 0 with
``csr_ack`` only when a reset cleared ``acknowledge``. That reset
reached the register side's synchronizer before ``acknowledge`` fell,
and it is still asserted there in the ``csr_ack`` cycle unless it was
taken by fewer register edges than the specification allows. After an
abort, ``core_reset`` was 1 in the cycle before and would have to be 0
again, which takes a synchronized core reset one register cycle long.
In every case the specification's reset length keeps a reset asserted
in the cycle where the term could decide.

2 Proof set-up
==============

The miter (``formal/csr_port_mutant_miter.sv``) holds the original port
and the mutant, the four reset synchronizers connected as in the top in
functional mode, and the register file, which serves the original
port. The mutant is the released file with line 62 changed by
``formal/csr_port_mutant.sed`` under another module name, and make stops
if that changes any other line. The RTL is read without its own
assertions. The proof asserts, from the
fourth register edge after power-up, that the two ports give the same
``csr_ack``, ``csr_rdata``, ``csr_err`` and ``csr_irq`` and drive the
same ``request``, ``request_we``, ``request_addr`` and
``request_wdata``. A ninth assertion states the argument of section 1
directly: in a cycle where the term decides, a synchronized reset is
asserted.

The assumptions of the proof are listed in the following table with
the reason each one keeps the proof sound.

=========================== ====================================== ==========================================
Item                        In the proof                           Why it is sound
=========================== ====================================== ==========================================
Clocks                      Any phase, at least 1 ``clk`` edge in  The clocks give 6 or 7, so the real
                            every ``reg_clk`` cycle                clocks are one case of many
Reset length                A reset may end once 3 register        The specification's 20 ns hold 4 edges,
                            edges have taken it low                3 of them clear of the ends, where a
                                                                   synchronizer can resolve either way
Power-up                    Every flop at any value, at least one  The specification leaves outputs and
                            reset low; compared from the fourth    registers undefined until a reset
                            register edge
Mode                        ``scan_mode`` and ``scan_en`` at 0     Functional operation, as the
                                                                   specification requires
Register port pins          Free in every step, no handshake rule  None assumed
Register file read data,    Cut to free values in every step, and  More behaviour than the register file
error and interrupt         the capture clock gate with them       has; the handshake side is the RTL itself
Other core units            Free inputs of the register file       More behaviour than those units have
One register file           Driven by the original port            The mutant's requests are asserted equal,
                                                                   so its own register file would see the
                                                                   same accesses and answer the same way
=========================== ====================================== ==========================================

The write-data width is 12 bits in release 1.0 and 32 bits from 1.1.
Release 1.1 runs on the copy with the ECO patches applied, and release
1.2 on the derivative's copy, with the register file elaborated at
``VCS`` = 2. ``VCS`` reaches only the ``ID`` read data, which is cut.
A cover run with the same rules reaches a normal acknowledge, an
aborted access and the state of section 1 (with a reset), so the rules
leave the handshake and the mutated term exercised.

3 Results
=========

The proofs use ``abc pdr`` in prove mode. The results are listed in the
following table.

======= ======================= =================== ========= ========= ========== =======
Release Sources                 AIG inputs, latches Frames    Proved    Cover      Time
======= ======================= =================== ========= ========= ========== =======
1.0     ``rtl/``                361, 321            29        9 of 9    3 of 3     16 s
1.1     ECO copy                401, 401            28        9 of 9    3 of 3     14 s
1.2     Derivative copy         401, 401            27        9 of 9    3 of 3     14 s
======= ======================= =================== ========= ========= ========== =======

The report lines of release 1.0 end with the term assertion, which PDR
proved last::

    engine_0: Proved output 8 in frame 0 (converged).
    engine_0: Property proved.  Time =    16.36 sec
    DONE (PASS, rc=0)

Both targets together took 48 s. k-induction with ``smtbmc z3`` at a
depth of 24 did not close, because the induction step failed on the
term assertion after 18 s, so the targets use PDR alone.

4 Reset length
==============

The proof was run again on release 1.0 with the two rules changed, to
see how much of the specification's reset length it needs. The results
are listed in the following table, with the assertion that failed.

============== ================ ======== =====================================
Reset edges    ``clk`` edges    Result   Failed assertion
               per cycle
============== ================ ======== =====================================
1              1                FAIL     Mutant's ``request``, step 7
1              7                FAIL     Mutant's ``request``, step 44
2              1                FAIL     Term decides without a reset, step 12
2              2                FAIL     Term decides without a reset, step 28
2              4                FAIL     Term decides without a reset, step 40
2              6                PASS
3              1                PASS
3              2                PASS
4              1                PASS
============== ================ ======== =====================================

The term decides a start only after a reset that one register edge
takes low, or two with a core clock at most four times as fast as
``reg_clk``. The reset sweep of the run record "Sign-off checks before
routing" held every reset for the specification's length, so it could
not show the mutant. These
failures are on the miter's internal assertions, and whether such a
short reset also changes a port was not established.

5 Failing case
==============

``make csr-port-mutant-proof-bad`` runs the same proof against the
mutation in ``tests/cases/csr_port_mutant_bad``, ``csr_req`` stuck at 1
on the same line. It passes only when the proof ends in FAIL with a
counterexample::

    failed assertion ... at csr_port_mutant_miter.sv:301.13-301.47 step 11

The testbench kills this mutant. It was applied by hand to a copy of
release 1.0 with the port's assertions removed, and the bench was built
as the store index check builds it. The ``registers`` run ended with
BENCH FAIL, first at ``cycle=1447: csr_ack without an open access``.
``!acknowledge_sync`` stuck at 1 on the same line also fails the proof,
at step 12. In the testbench its ``registers`` run stops at 7,056 ns
on the port's assertion ``request_rises_when_closed``, but passes
without the port's assertions. Only that one run was tried, so whether
another run of the bench catches that mutation without the assertions
is not known, and it stands as a weakness of the bench.

6 Not covered
=============

* Scan mode, in which the resets come from the pins.
* The register cycles before the power-up reset has reached the port,
  in which both designs' outputs are undefined.
* Synchronizers are modelled as two ideal flops. A metastable sample is
  covered as a sample taken before or after the change, which the free
  clock phase allows.
* The mutant check still counts the mutant as a survivor. The proof
  runs in CI, and must be revisited if
  a patch of a later level changes ``rtr_csr_port.sv``, ``rtr_csr.sv``
  or the reset connections of the top.
