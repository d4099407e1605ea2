release-01: whole sign-off from a clean checkout
================================================

A clean checkout of commit 6171bba, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record`` on 6 cores. It rebuilt synthesis,
every layout stage, the GDS and the hand-off views in 7 minutes, then ran the
whole sign-off in 48 minutes. The layout is the same as route-04's, figure
for figure (setup +0.579 ns, hold +0.102 ns), so the flow repeats exactly from
committed files. The run wrote ``runs/signoff.csv``, which is committed as it
came.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 456 s
   PASS  placement    3 of 3 items passed, 461 s
   PASS  antenna      1 of 1 items passed, 540 s
   PASS  electrical   19 of 19 items passed, 1381 s
   PASS  parasitics   3 of 3 items passed, 1385 s
   PASS  corners      12 of 12 items passed, 1386 s
   PASS  slack        39 of 39 items passed, 1386 s
   PASS  rtl          6 of 6 items passed, 1594 s
   PASS  bench        14 of 14 items passed, 1660 s
   PASS  grid         7 of 7 items passed, 1706 s
   PASS  lvs          10 of 10 items passed, 1733 s
   PASS  clocks       16 of 16 items passed, 1790 s
   PASS  constrained  19 of 19 items passed, 1790 s
   PASS  exceptions   3 of 3 items passed, 1790 s
   PASS  sdc          21 of 21 items passed, 1790 s
   PASS  drc          3 of 3 items passed, 1929 s
   PASS  crossings    8 of 8 items passed, 2038 s
   PASS  power        4 of 4 items passed, 2077 s
   PASS  coverage     3 of 3 items passed, 2090 s
   PASS  routing      6 of 6 items passed, 2146 s
   PASS  macros       7 of 7 items passed, 2147 s
   PASS  gatesim      20 of 20 items passed, 2185 s
   PASS  ir           2 of 2 items passed, 2220 s
   PASS  mutants      2 of 2 items passed, 2406 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       pending/*: nothing fails under the pending row cma_top:record: remove the row
   SIGNOFF FAIL cma_top (not signed off): 29 passed; failed: record

The one failure is the pending row that waited for the record, which this run
wrote. The row is removed and the record committed, so the next run compares
its figures with these; that comparison has not run yet. Every other check of
the sign-off passed on this layout.

The project's own checks on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Current density at 1.25 times peak (``runs/em-ir.txt``)
     - FAIL, Metal1 rails 0.451 (VDD) and 0.431 (VSS) mA/um against 0.35;
       every strap and via passes
   * - IR drop at 1.25 times peak
     - 0.766% (VDD) and 0.625% (VSS) against 2%
   * - Clock trunk
     - FAIL, 5 default-width pieces on 491 trunk nets
   * - Scan shift, 9 chains (1,025 or 1,026 flip-flops on ``clk``, 203 on
       ``ring_clk``)
     - PASS
   * - Four-state reset, RTL and final netlist
     - PASS
   * - Floorplan, pin order and scan targets
     - PASS
