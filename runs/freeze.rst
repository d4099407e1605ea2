RTL freeze
==========

The RTL is frozen at commit 371f819, with two PEs per stage. No file under
``rtl/`` has changed since, and later changes need a reason from a report, a
review or a failing test.

The first freeze, at commit 14792ab with three PEs per stage, was lifted for
this change. Its reason is the size that synth-01 measured (60,678 cells
against the requirements' 32,000), and ``runs/synth-02.rst`` records the new
count against it.

The freeze rests on these results on that RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Testbench, 10 runs
     - pass, 72 cycles per sample, latency margin 3,045 cycles at N = 256 and
       741 at N = 64
     - ``make test``, testbench 7fc99e7
   * - Coverage
     - 100% of lines and branches
     - ``make test``, testbench 7fc99e7
   * - Mutants
     - 29 of 32 caught (2 proved equivalent), 17 of 22 in control logic
     - mutants-02
   * - Synthesis
     - 45,968 cells, 7,190 registers
     - synth-02

The outline follows from the frozen netlist at 52% starting utilization and
1.4:1, by the floorplan script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,195.52 x 1,568.70 um, 3,444,112 um2, aspect 1.3996
   * - Core
     - 2,175.36 x 1,481.76 um, 3,223,361 um2, from (10.08, 11.34)
   * - Scan-inserted cell area
     - 825,231 um2
   * - Macro area
     - 850,199 um2
   * - Starting utilization
     - 51.98%
