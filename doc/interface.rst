bilbao-cma interface
====================

This document gives everything that you can see at the ports of ``cma_top``
and in the registers of its configuration ring. It is written so that a
testbench can be built from it alone, together with the arithmetic of the
specification (``doc/plan.rst``, section Arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 137.5 MHz (160 MHz in release 3.0)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``in_strobe``
     - in
     - 1
     - ``clk``
     - A sample is on ``in_sample`` in this cycle
   * - ``in_sample``
     - in
     - 96
     - ``clk``
     - Four-branch input sample
   * - ``cap1_valid``, ``cap2_valid``, ``cap3_valid``
     - out
     - 1
     - ``clk``
     - A captured sample of stage 1, 2 or 3 is on its data port
   * - ``cap1_data``, ``cap2_data``, ``cap3_data``
     - out
     - 24
     - ``clk``
     - Captured sample, I in bits 23 to 12 and Q in bits 11 to 0
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - A residual sample is on ``res_data``
   * - ``res_data``
     - out
     - 96
     - ``clk``
     - Four-branch residual after stage 3
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - Serial data into the ring
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - Shift the ring by one bit
   * - ``ring_load``
     - in
     - 1
     - ``ring_clk``
     - Load the configuration and capture the status
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - Serial data out of the ring
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in test, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 while scan chains shift
   * - ``scan_in``
     - in
     - 9
     - both
     - Chain inputs, bits 7 to 0 on ``clk``, bit 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - both
     - Chain outputs, as ``scan_in``

Every input and output is sampled or launched on the rising edge of its clock.
In functional use ``test_mode`` and ``scan_en`` are held at 0.

Sample packing. ``in_sample`` and ``res_data`` hold branch 0 in bits 95 to 72,
branch 1 in bits 71 to 48, branch 2 in bits 47 to 24 and branch 3 in bits 23
to 0. Within a branch, I is in the upper 12 bits and Q in the lower 12. Every
value is 12-bit two's complement with full scale of plus or minus 1 (Q1.11).

Sample input
------------

A sample is offered by holding ``in_strobe`` high for one cycle with the
sample on ``in_sample``. The nominal spacing is one sample every 72 cycles
(1.91 Msps at 137.5 MHz and 2.22 Msps at 160 MHz).
The core accepts strobes as close as one per cycle, but a stage takes
(A + B) N + d cycles per block, so sustained input faster than one sample per
72 cycles eventually overruns (see Outcomes).

Samples are grouped into blocks of ``N`` consecutive accepted samples, where
``N`` is the block length in force when the block's first sample is accepted.
There is no framing signal: the first sample accepted after a reset, after a
restart or after a completed block starts a block.

Outputs
-------

Each stage processes a block in an adapt pass and an apply pass. During the
apply pass it emits one captured sample per 24 cycles on its capture port, in
sample order, with its valid high for one cycle. Stage 3's residual leaves on
``res_data`` with ``res_valid``, one sample per 24 cycles during its apply
pass. The data ports hold their last value between valids. Every output is
registered and is 0 after reset.

The values are those of the specification's arithmetic. For each block the
captured samples of stage s are y(0) to y(N-1) of that stage, and the
residuals are the stage-3 residuals r(0) to r(N-1). A stage that the block's
settings disable emits no captured samples for that block and passes the block
on unchanged.

Output range. The capture block negates every value that it receives, and
-2048 has no positive counterpart in 12 bits. From release 1.1 the output
registers therefore move -2048 (12'h800) to -2047 (12'h801) in each of the 14
output values: the I and Q of ``cap1_data``, ``cap2_data`` and ``cap3_data``
and of the four residual branches on ``res_data``. Only bit 0 of such a value
changes. The data that a stage writes into the next stage's bank, and every
other value, keep the arithmetic's result.

.. list-table::
   :header-rows: 1

   * - Release
     - Range of each output value in functional mode
   * - 1.0
     - -2048 to +2047
   * - 1.1
     - -2047 to +2047

The range holds in functional mode only. Scan shift loads the output
registers through their scan inputs, past the clamp, so any pattern
(including 12'h800) can appear on the outputs while ``scan_en`` is high and in
the capture cycle that follows a shift.

Timing. The last residual of a block leaves on ``res_valid`` at most
3 x 72 x N + 64 cycles after the ``in_strobe`` of the block's last sample, for
every block whose samples arrived at least 72 cycles apart. At the nominal
spacing the residual samples leave at an average of 72 cycles per sample.

Configuration ring
------------------

The ring is a 64-bit shift register on ``ring_clk``. At each rising edge of
``ring_clk``:

.. list-table::
   :header-rows: 1

   * - ``ring_load``
     - ``ring_shift``
     - Action
   * - 0
     - 0
     - Hold
   * - 0
     - 1
     - Shift: bit 63 takes ``ring_in``, bit i takes bit i+1
   * - 1
     - x
     - Load: the configuration registers take the frame in the shift
       register, the shift register takes the status frame, and a transfer to
       the core is started

``ring_out`` is bit 0 of the shift register, which resets to all zeros. To
write a frame, shift 64 bits
in with bit 0 first, then pulse ``ring_load``. The 64 bits shifted out while
writing the next frame are the status frame captured at the last load, bit 0
first.

Configuration frame
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 7:0
     - ``len_m1``
     - 63
     - Block length minus 1; values below 63 are taken as 63
   * - 10:8
     - ``enable``
     - 3'b111
     - Stage enables, bit 8 for stage 1
   * - 14:11, 18:15, 22:19
     - ``mu_w``
     - 10
     - CMA step exponent of stages 1, 2 and 3
   * - 26:23, 30:27, 34:31
     - ``mu_c``
     - 5
     - Canceller step exponent of stages 1, 2 and 3
   * - 50:35
     - ``modulus``
     - 16'h2000
     - CMA modulus R2, unsigned with 14 fraction bits
   * - 51
     - ``clear_status``
     - 0
     - Clear the core's status after the snapshot of this transfer. It
       acts once, on the transfer that its load starts, and not on a later
       transfer that a core reset asks for
   * - 63:52
     -
     - 0
     - Reserved, write 0

Bits 50 to 0 are the ``cfg_t`` of the specification.

Status frame
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``overrun``
     - Sticky, a block was discarded at stage 1, 2 or 3 (bit 0 for stage 1)
   * - 3
     - ``restart``
     - Sticky, input was discarded for a shorter block length
   * - 19:4
     - ``dropped``
     - Input strobes of the blocks that an overrun discarded at stage 1,
       saturating at 65535 (release 1.3; see below for earlier releases)
   * - 23:20
     - ``revision``
     - Read-only, 4'd1 from release 1.3
   * - 63:24
     -
     - 0

The status frame is the core's status as snapshotted at the last completed
transfer. A transfer completes within 8 ``ring_clk`` cycles of the load that
started it when none is in progress. To read the current status, load a frame,
wait at least 8 ``ring_clk`` cycles, load again and shift the status out.

Drop count and revision. Up to release 1.2, ``dropped`` counts every strobe
that the core discards: the strobes that it ignores after a core reset until
its post-reset transfer is captured (the strobe of the first cycle after
``rst_n`` rises among them), the strobes that a restart discards, and the
strobes of the blocks that an overrun discards at stage 1. The first two kinds
follow from your own resets and reconfigurations, so from release 1.3 only
the last kind is counted, and a non-zero count always means an overload. The
restart and overrun flags are the same in every release. Read ``revision`` to
tell which rule applies.

.. list-table::
   :header-rows: 1

   * - Release
     - ``dropped`` counts
     - ``revision``
   * - 1.0 to 1.2
     - Strobes ignored after a core reset until the post-reset transfer is
       captured, strobes discarded during a restart, and strobes of blocks
       discarded by an overrun at stage 1
     - 0
   * - 1.3
     - Strobes of blocks discarded by an overrun at stage 1
     - 4'd1

Ring commands after a ring reset. Ring commands in the first ``ring_clk``
edges after ``ring_rst_n`` rises are taken in order. A load in the first three
of them captures a status frame of zeros, ``revision`` included. From
release 1.3 every later load captures ``revision`` = 4'd1.

Transfers
~~~~~~~~~

A load sends the whole configuration frame to the core. The core keeps it as
its pending settings and copies them into the tag of the next block whose
first sample it accepts. All three stages then use that block's settings. The
step exponents, modulus and enables of a block never change while it is in
flight.

If a load comes while a transfer is still in progress, the configuration
registers take the new frame at once and a second transfer follows when the
first has completed. The core ends with the later frame.

Resets
------

Both resets assert asynchronously and are released through two flip-flops
of their own clock. When ``test_mode`` is 1 the synchronizers are bypassed,
and a pulse on a reset port of any width, even one between two clock edges,
is a full reset of its domain.

``rst_n`` alone. All blocks in flight are lost, the outputs go to 0, and the
weights, coefficients, status and pending settings of the core return to their
reset state. The core then asks the ring for a transfer of its current
configuration. Strobes are ignored while ``rst_n`` is low. From the release
until the transfer has been captured, strobes are also ignored, and from
release 1.3 they are not counted in ``dropped``. The first accepted sample
starts a block with the ring's settings.

Post-reset wait. The core's reset is released at the second ``clk`` edge
after ``rst_n`` rises. The ring synchronizes the core's transfer request in
two ``ring_clk`` edges and raises its request on the next, the core
synchronizes that in two ``clk`` edges, captures the transfer on the next and
accepts strobes one edge later. How long the core waits therefore depends on
what the ring is doing when ``rst_n`` rises, and most of the wait is counted
in ``ring_clk`` periods, so it takes more ``clk`` edges at 160 MHz (8 to a
``ring_clk`` period) than at 137.5 MHz (6.875). The table counts the ``clk``
edges after ``rst_n`` rises at which ``in_strobe`` is ignored.

.. list-table::
   :header-rows: 1

   * - Reset order
     - Derived from the RTL
     - 137.5 MHz, derived (measured)
     - 160 MHz, derived (measured)
   * - Long core reset, ring idle and out of reset
     - 5 edges, since the ring's request is already up when ``rst_n`` rises
     - 5 (5)
     - 5 (5)
   * - Core reset pulse shorter than one ``ring_clk`` period
     - 2 to 3 ``ring_clk`` periods from the fall of ``rst_n`` plus 4 edges,
       less the pulse's length in ``clk`` cycles
     - about 17 to 24 less the pulse (14 to 20 for a pulse of 3 cycles)
     - about 20 to 28 less the pulse (17 to 23 for a pulse of 3 cycles)
   * - Both resets rising together
     - 4 to 5 ``ring_clk`` periods plus 4 edges
     - about 31 to 39 (31 to 37)
     - about 36 to 44 (35 to 42)

The derived figures cover every release phase. The measured ones are those
of the testbench's runs ``wait_long``, ``wait_pulse`` and ``wait_both``,
which release the resets once in each of 7 consecutive ``clk`` cycles after
a ``ring_clk`` edge and send a strobe in every cycle from the first one after
``rst_n`` rises. At 160 MHz those 7 phases leave out one of the 8 ``clk``
cycles of a ``ring_clk`` period. The 137.5 MHz figures were measured on the
release 1.3 RTL and again on the release 2.0 RTL, and the 160 MHz figures on
the release 2.0 RTL at 6.25 ns, which is release 3.0's (``make
post-reset-wait``, run wait-01).
Software that waits 40 cycles at 137.5 MHz or 45 cycles at 160 MHz after it
releases the resets, or polls for the first output, is clear of all three
orders.

A core reset that falls within about 100 ns of the acknowledge of a
transfer can rewrite the status snapshot while the ring captures it. That
one status frame can then mix the bits of two snapshots. The settings are not
affected, and the next status read is whole.

``ring_rst_n`` alone. The ring's shift register, configuration registers and
status copy return to their reset values. The core keeps its pending settings
and its traffic. A transfer that the reset cuts short is either taken whole by
the core or not at all. A ring reset starts no transfer, so the core's
settings and the ring's registers differ until the next load.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``in_strobe`` while ``rst_n`` is low
     - Ignored, not counted
   * - ``in_strobe`` in the first cycle after ``rst_n`` rises
     - Ignored, since the core waits for its configuration. Counted in
       ``dropped`` up to release 1.2, not counted from release 1.3
   * - ``in_strobe`` after that and before the post-reset transfer is
       captured
     - Ignored. Counted in ``dropped`` up to release 1.2, not counted from
       release 1.3
   * - ``in_strobe`` after the post-reset transfer is captured
     - Accepted, starts a block
   * - Strobes closer than 72 cycles
     - Accepted. A block whose first sample finds no empty bank at stage 1 is
       discarded whole (all ``N`` strobes counted), overrun bit 0 is set, and
       the blocks already held are processed normally
   * - Ring load during a block
     - Applies from the next block's first sample
   * - Ring load during a transfer
     - The later frame follows in a second transfer
   * - ``ring_load`` and ``ring_shift`` together
     - Load only
   * - Longer block length
     - Applies from the next block
   * - Shorter block length
     - Restart: that block's first strobe and every later one are discarded
       until all three stages are idle, the restart flag is set, and the next
       strobe starts a block at the new length. The discarded strobes are
       counted in ``dropped`` up to release 1.2, not from release 1.3. The
       length is compared with that of the last block whose first sample was
       accepted, even one that an overrun then discarded. The restart holds
       even when the first strobe would find no empty bank, and the overrun
       flag is then not set
   * - Stage enable cleared
     - From the next block that stage forwards blocks unchanged and emits no
       captured samples
   * - Stage enable set again
     - From the next block the stage processes again, from the initial
       weights and zero coefficients; no block is lost
   * - ``rst_n`` in mid-traffic
     - As under Resets; the ring keeps its registers
   * - ``ring_rst_n`` in mid-traffic
     - Traffic goes on with the core's settings
   * - ``ring_load``, ``ring_shift`` and ``ring_in`` in the first ``ring_clk``
       cycles after ``ring_rst_n`` rises
     - Accepted in order. A load starts a transfer and captures the status
       frame given under Status frame
   * - ``clear_status`` set in a frame
     - The status snapshot of that transfer holds the flags and count before
       the clear

Throughput and latency figures of the testbench's workload run are in the
README.
