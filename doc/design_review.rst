Design review
=============

The plan was reviewed before design work by reading it against the
requirements alone and working concrete cases through it. Each finding below
has a failing case, and the plan and the specification were changed as stated.
The last column names the testbench run (``+test=NAME``) or the flow run that
covers it. Findings R1 to R5 come from a second review of the plan, after the
specification was first written.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - At P = 3 an apply slot of 14 cycles is too short, because PE 0 owns two
       canceller coefficients and needs 16 cycles per sample. A stage then
       takes 48 N + d cycles per block against a block period of 48 N, falls
       behind and overruns.
     - High
     - Adapt slot 30 and apply slot 16 cycles (A + B = 46). PE 0 owns c_0 and
       c_3.
     - ``workload`` (N = 256) and ``short`` (N = 64), each over at least 8
       blocks, with ``cycles_per_sample`` at most 48 and
       ``latency_margin_cycles`` at least 0
   * - 2
     - A change of block length from 256 to 64 in mid-stream. The short block
       fills in 3,072 cycles while stage 1 is busy for 11,776, about 181
       samples find no bank, and the short block leaves about 8,000 cycles
       late.
     - High
     - A shorter length is a restart. Input is discarded and counted until all
       stages are idle, then whole blocks start at the new length. A longer
       length applies from the next block.
     - ``length`` (256, 64, 256), checking the discard count, the restart
       flag and the latency of every processed block
   * - 3
     - Stage 2 disabled in mid-traffic. Gating the whole stage stops its bank
       control, so stage 3 and the residual stop, and an enable register
       behind the same gate never sees the re-enable.
     - High
     - A disabled stage keeps bank control, SRAMs and write path clocked and
       forwards blocks unchanged. The enable travels in the block's tag.
     - ``enable``, disabling and re-enabling each stage in mid-traffic
   * - 4
     - Ring reset alone after an odd number of loads. A toggle-based transfer
       returns to 0, the core sees an edge and loads the defaults. After a
       core reset with an even count no edge is seen and no reload happens.
     - High
     - Four-phase request and acknowledge. A ring reset only lowers the
       request. After its own reset the core asks for one transfer.
     - ``ring_reset`` and ``core_reset``, after odd and even numbers of loads,
       with a strobe or a load in the first cycle after each reset
   * - 5
     - Stage logic only in the strip between macro rows. About 176,000 um2 per
       stage in a 232,000 um2 strip is 76% before the tree, while the west
       corridor is nearly empty.
     - High
     - West channel narrowed to about 200 um, each stage's logic extended west
       of its macros over the band's full height (about 41%).
     - Floorplan check, each stage region at most 65% at placement, and the
       placed layout picture in ``runs/``
   * - 6
     - The tap line cleared only at the start of a block. The apply pass then
       sees x(N-1) and x(N-2) of the adapt pass, so y(0), y(1) and their
       residuals are wrong in every block.
     - Medium
     - The tap line is cleared at the start of each pass.
     - Every run compares the first two captured and residual samples of each
       block with the model
   * - 7
     - SRAM hold. ``A_DIN`` needs 1.08 to 1.25 ns of hold at the slow corner.
       With balanced clocks that is up to 576 pins of hold fixing beside the
       macros.
     - Medium
     - Macro clock pins about 0.9 ns early (useful skew), which also gives the
       read path that margin.
     - Sign-off hold at the slow and fast corners, and the count of hold
       buffers in the run record
   * - 8
     - Broadcast values registered again inside each PE add two cycles to the
       adapt loop, which then does not fit at L = 2.
     - Medium
     - The producer writes one copy of its output register per PE, with no
       extra stage, and the multiplier is a single register stage.
     - Synthesis timing of the multiplier path, and the assertion in
       ``pe`` that each update lands before the next filter starts
   * - 9
     - P = 2. The adapt loop needs 36 cycles against an adapt slot of 32.
     - Medium
     - P is fixed at 3.
     - The slot tables of the specification
   * - R1
     - Re-enabling a stage emptied both of its banks. A block already written
       into the other bank was lost, with no flag set, at a legal input rate.
     - High
     - Settings, the enable among them, travel with each block. Re-enable keeps
       both banks, and the stage starts the next enabled block from the
       initial weights.
     - ``enable``, which counts every block at ``res_data``
   * - R2
     - The block at which new steps, modulus and enables take effect was not
       defined. Each stage could change at its own block boundary, so that
       stages process the same block with different settings.
     - Medium
     - The pending settings are copied into the block's tag at its first
       accepted sample, and each stage uses the tag of the block it processes.
     - ``config``, a load in mid-block, compared bit for bit with the model
   * - R3
     - A ring reset during a transfer. The core's synchronizer has already seen
       the request, and the held words clear while they are captured, so the
       core takes a mixture of old and reset values.
     - High
     - The held words have no reset and are written only while request and
       acknowledge are both low.
     - ``ring_reset``, with the reset placed at several offsets just after a
       load
   * - R4
     - After a core reset alone the first block starts before the ring's
       configuration has arrived, so it runs with reset settings and its
       weights carry over.
     - Medium
     - After a core reset, strobes are ignored and counted until the requested
       transfer is captured.
     - ``core_reset``, with a strobe in the first cycle after the reset
   * - R5
     - Activity averaged over the whole workload run includes the pipeline's
       fill and drain, where stages idle, and understates the peak current by
       about a quarter.
     - Medium
     - Power is taken over whole block periods in which all three stages
       process, given by the workload run as ``power_from_ns`` and
       ``power_to_ns``.
     - Sign-off power and IR with that window, and the current density
       report

One further finding was checked and not taken. It read the current limits of
the cut layers in the technology LEF as per square micron, which would make
the via limits 28 times lower. The SG13G2 process specification (Section 2.15,
Maximum Current Densities) gives Via1 to Via4 as 0.4 mA per via and TopVia1 as
1.4 mA per via, the same figures as the LEF, so the per-via limits stand.

The initial unit weight sits at tap delay 0, so that y(n) is aligned with
x_b(n) for the canceller.
