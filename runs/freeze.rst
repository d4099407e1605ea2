RTL freeze
==========

The RTL is frozen at commit 14792ab. No file under ``rtl/`` has changed since,
and later changes need a reason from a report, a review or a failing test.

The freeze rests on these results on that RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Testbench, 10 runs
     - pass, 48 cycles per sample, latency margin 1,533 cycles at N = 256 and
       381 at N = 64
     - ``make test``
   * - Coverage
     - 100% of lines (523) and branches (256)
     - mutants-01 testbench, ccdb233
   * - Mutants
     - 29 of 30 and 16 of 20 caught
     - mutants-01
   * - Equivalence and RTL match of the routed netlist
     - pass
     - route-03 sign-off
   * - Setup and hold in both modes at every corner
     - pass
     - route-03 sign-off

The outline follows from the frozen netlist at 52% starting utilization and
1.4:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,322.72 x 1,659.42 um, 3,854,368 um2
   * - Core
     - 2,302.56 x 1,572.48 um, 3,620,730 um2, from (10.08, 11.34)
   * - Scan-inserted cell area
     - 1,032,308 um2
   * - Macro area
     - 850,199 um2
