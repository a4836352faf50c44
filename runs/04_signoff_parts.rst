..
   ------------------------------------------------------------------
   04_signoff_parts.rst
   Sign-off checks run before routing
   ------------------------------------------------------------------

====================================
Sign-off checks before routing
====================================

The sign-off command was run in parts on the RTL and the placed design.
The whole run waits for a routed database.

The first early run on the placed design failed three checks. Six
exceptions shared one comment between a ``set_max_delay`` and its
``set_false_path -hold``, a false path to ``scan_out`` in ``func``
matched no path, the SRAM check derate of 0.90 on the early side helped
hold, and the scan pins in ``func`` and the functional pins in
``shift`` had no delays. Each exception now has its own comment, the
early check derate is 1.10, and those pins have budgets of a tenth of
the core period and half the shift period. The run then read as
follows.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 13 s
    PASS  constrained  19 of 19 items passed, 216 s
    PASS  exceptions   3 of 3 items passed, 216 s
    PASS  sdc          23 of 23 items passed, 218 s
    figures: timed_endpoints=94130 exceptions=18 excepted_endpoints=272 max_delays_ns=0.74
    SIGNOFF PARTIAL palmas_rtr (not signed off)

The function checks on the RTL at commit 4135761 read as follows.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  bench        15 of 15 items passed, 52 s
    figures: bench_port_gbps=345.6 bench_route_latency_cycles=4 bench_pressure_port_gbps=343.8
    PASS  coverage     3 of 3 items passed, 43 s
    PASS  mutants      2 of 2 items passed, 189 s

Before that commit the ``reset_core`` run failed. A read of ``ID`` with
``rst_n`` falling 9 to 15 ns into the access was acknowledged with zero
data and no error, because the core reset cleared the held response
after the acknowledge had left for the register side. The response
register is now not reset.

Five mutants survived the draw: two ring-mask constants in route
compute, one bit of the unit-empty status, the top VC bit in the
servable check of port 6, and the start condition of the register port
with ``csr_req`` held after ``csr_ack``. The bench now sweeps every ring
size in every dimension, checks the unit-empty bit with one packet in
each VC, grants VC numbers 3 to 7 on every port and holds ``csr_req``
across acknowledges. Each of the first four mutants, applied by hand to
a copy of the RTL, then fails a run. The fifth stays a survivor. Its
change shows only when the acknowledge synchronizer falls within one
register cycle, which only a reset does, and the synchronized reset
then blocks the start of an access in any case. A reset sweep in 97 ps
steps over 39 ns did not show it.
