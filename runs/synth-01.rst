synth-01: first synthesis of the whole design
=============================================

The RTL at commit 14792ab was synthesized flat at the slow corner with every
register kept (``make synth``), and once more with each module kept apart for
area by unit (``make synth-units``). This run decides the planned size.

.. list-table:: Size
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - Cells, macros included
     - 31,000
     - 60,678
   * - Registers
     - about 7,000
     - 8,405
   * - Area, macros included (um2)
     - about 1,560,000
     - 1,760,205

.. list-table:: Area by unit, from the hierarchical run
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Area (um2)
   * - ``pe``, multipliers included
     - 9
     - 43,705
     - 581,245
   * - ``mult16``
     - 18
     - 19,792
     - 201,838
   * - ``pe_combine``
     - 3
     - 6,582
     - 91,205
   * - ``bank_ctrl``
     - 3
     - 4,186
     - 86,423
   * - ``tap_line``
     - 3
     - 1,806
     - 62,862
   * - ``stage_seq``
     - 3
     - 1,677
     - 31,873
   * - ``ring_ctrl``
     - 1
     - 505
     - 10,059
   * - ``cfg_sync``
     - 1
     - 443
     - 9,213
   * - ``frame_ctrl``
     - 1
     - 202
     - 3,344
   * - ``clock_gate``
     - 33
     - 33
     - 1,018

The design is twice the planned 31,000 cells at P = 3. The multipliers come
close to the plan (about 1,100 cells each against 890), but the plan's 8,000
cells for operand selection, accumulators, update adders and control is far
short. Each PE has about 2,700 cells besides its multipliers, for the operand
multiplexers of its 4 weights, 4 tap-line columns and up to 2 coefficients,
the 36-bit accumulators, rounding and saturation of the update paths, and the
one-per-PE copies of the broadcast values. Registers are 8,405 against about
7,000. The count lies within the specification's 64,000 planned cells. The
design was neither padded nor cut, and the planned size in the specification
is corrected to the measured one.

Synthesis' own timing estimate, by ideal clocks and fan-out wire loads before
any repair, has the multiplier paths 0.95 ns short
(``u_stage3.u_pe2.operand_ra[3]`` to ``product_a[31]``). The placed timing in
``place-01.rst`` shows this estimate to be pessimistic.
