synth-02: synthesis at two PEs per stage
========================================

The RTL at commit 371f819, with two PEs per stage, was synthesized flat at the
slow corner with every register kept (``make synth``), and once more with each
module kept apart for area by unit (``make synth-units``). This run decides
whether P = 2 comes nearer the requirements' 32,000 cells than P = 3 did.

.. list-table:: Size against synth-01
   :header-rows: 1

   * - Figure
     - P = 3 (synth-01, 14792ab)
     - P = 2 (synth-02, 371f819)
     - P = 2, planned
   * - Cells, macros included
     - 60,678
     - 45,968
     - about 49,300
   * - Registers
     - 8,405
     - 7,190
     - about 7,000
   * - Area, macros included (um2)
     - 1,760,205
     - 1,570,821
     - about 1,690,000 with scan
   * - Scan-inserted cell area at the floorplan (um2)
     - 1,032,308
     - 825,231
     - about 840,000

.. list-table:: Cells by unit, from the run that keeps every module
   :header-rows: 1

   * - Unit
     - P = 3 instances
     - P = 3 cells
     - P = 2 instances
     - P = 2 cells
     - P = 2 area (um2)
   * - ``pe``, multipliers included
     - 9
     - 43,705
     - 6
     - 31,067
     - 431,541
   * - ``mult16``, inside the PEs
     - 18
     - 19,792
     - 12
     - 13,092
     - 133,406
   * - ``pe_combine``
     - 3
     - 6,582
     - 3
     - 4,758
     - 67,261
   * - ``bank_ctrl``
     - 3
     - 4,186
     - 3
     - 4,201
     - 86,783
   * - ``tap_line``
     - 3
     - 1,806
     - 3
     - 1,515
     - 48,325
   * - ``stage_seq``
     - 3
     - 1,677
     - 3
     - 1,588
     - 29,074
   * - ``cma_stage`` own registers and multiplexers
     - 3
     -
     - 3
     - 1,377
     - 23,598
   * - ``ring_ctrl``, ``cfg_sync``, ``frame_ctrl``
     - 1 each
     - 1,150
     - 1 each
     - 1,149
     - 22,588

The cell counts of a unit include the clock gates inside it. The flat run
gives 45,968 cells, 817 fewer than the sum of the modules kept apart, since it
shares logic across module edges.

P = 2 comes nearer the requirements' 32,000 cells than P = 3 by 14,710 cells,
so the design stays at P = 2. It remains 44% above 32,000. The PEs account
for the drop: six PEs of about 5,180 cells replace nine of about 4,860, and
the per-PE part (operand selection over six taps, accumulators, the update
rounding and saturation, the copies of the broadcast values) is nearly the
same size at either P. The rest of the design (banks, tap lines, sequencers,
ring, crossing) does not depend on P. The tap line lost its 96-bit held copy
of x(n-1) at each stage, because the canceller now reads x(n-1) from its own
PE's columns.

The specification's planned size is corrected to the measured 45,968 cells.
The design was neither padded nor cut.

Synthesis' own estimate, with a model of the layout's wires, clock tree and
port buffers, meets the 7.27 ns clock with 0.02 ns to spare. Its latest path
is a multiplier, ``u_stage1.u_pe1.operand_ra[1]`` to ``product_a[30]``.
