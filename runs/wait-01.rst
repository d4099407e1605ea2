wait-01: the post-reset wait at 160 MHz
=======================================

The interface gave the post-reset wait in ``clk`` cycles worked at
137.5 MHz only, and advised software to wait 40 cycles after it releases
the resets. Most of the wait is counted in ``ring_clk`` periods: the ring's
reset synchronizer, the synchronizer of the core's refresh request and the
request register take five ``ring_clk`` edges when both resets rise
together, and only the last four edges of the wait are ``clk`` edges. At
137.5 MHz a ``ring_clk`` period is 6.875 cycles and at 160 MHz it is 8, so
the same derivation gives about 31 to 39 edges at 137.5 MHz and about 36 to
44 at 160 MHz. A strobe 41 to 44 cycles after the release of both resets is
ignored at 160 MHz, and from release 1.3 such strobes are not counted in
``dropped``.

Run wait-01 is ``make post-reset-wait`` on commit 4a220a2. It runs the
testbench's ``wait_long``, ``wait_pulse`` and ``wait_both`` on the release
2.0 RTL, which is release 3.0's, at 6.25 ns and at 7.272 ns. Each run
releases the resets once in each of 7 consecutive ``clk`` cycles after a
``ring_clk`` edge and sends a strobe in every cycle from the first one after
``rst_n`` rises. All six runs passed. An earlier run of the same six runs,
before the target was committed, gave the same lines. The target with a run
name that the testbench does not know (``WAIT_RUNS=wait_bogus``) failed with
"FAIL wait_bogus at 6.25 ns ended without BENCH PASS", as it should.

.. code-block:: text

   6.25 ns: post-reset wait after a long core reset with the ring idle: 5 to 5 cycles (by phase: 5 5 5 5 5 5 5)
   6.25 ns: post-reset wait after a core reset pulse shorter than a ring_clk period: 17 to 23 cycles (by phase: 23 22 21 20 19 18 17)
   6.25 ns: post-reset wait after a reset of both domains, released together: 35 to 42 cycles (by phase: 38 37 36 35 42 41 40)
   7.272 ns: post-reset wait after a long core reset with the ring idle: 5 to 5 cycles (by phase: 5 5 5 5 5 5 5)
   7.272 ns: post-reset wait after a core reset pulse shorter than a ring_clk period: 14 to 20 cycles (by phase: 20 19 18 17 16 15 14)
   7.272 ns: post-reset wait after a reset of both domains, released together: 31 to 37 cycles (by phase: 33 32 31 37 36 34 34)

.. list-table::
   :header-rows: 1

   * - Reset order
     - 137.5 MHz, derived
     - 137.5 MHz, measured
     - 160 MHz, derived
     - 160 MHz, measured
   * - Long core reset, ring idle
     - 5
     - 5
     - 5
     - 5
   * - Core reset pulse of 3 cycles
     - about 14 to 21
     - 14 to 20
     - about 17 to 25
     - 17 to 23
   * - Both resets together
     - about 31 to 39
     - 31 to 37
     - about 36 to 44
     - 35 to 42

The 7.272 ns figures equal those that the release 1.3 testbench measured on
the release 1.3 RTL (``drop-01.rst``), so the clock gating of release 2.0
did not move the wait. The interface now gives the wait of both grades, with
40 cycles at 137.5 MHz and 45 at 160 MHz as the fixed wait that clears every
order, and the integration notes give 5 to 39 and 5 to 44 cycles.

Not covered. The 7 phases of each run leave out one of the 8 ``clk``
cycles of a ``ring_clk`` period at 160 MHz, and no run releases the resets
between two ``clk`` edges, so the measured ranges can be narrower than the
derived ones. The derived bounds, not the measured ones, set the advised
waits.
