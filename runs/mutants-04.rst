mutants-04: the survivors of release 2.0 at 160 MHz
===================================================

Release 3.0 runs the release 2.0 RTL at 6.25 ns. Its testbench is the locked
testbench of release 2.0 with the runs of ``eco/fast/tb.patch`` added, and
``make fast-sources`` applies that patch to a copy in ``build/fast/src``. The
sign-off's mutant check at ``cma_top_lp`` left six survivors, and this record
answers them on that RTL, at the release 3.0 period. It also adds a directed
restart run for the deeper pipeline that release 3.0 may need.

.. code-block:: text

   96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   75 % (at least 70), 15 of 20 caught (1 others proved equivalent, 1 set aside)
   survivor 30 (all): pe.sv:361: u_stage3.u_pe1.c_i is never reset
   survivor 93 (control): bank_ctrl.sv:138: u_stage3.u_bank_ctrl.u_cg_tag_a.enable inverted
   survivor 94 (control): stage_seq.sv:290: 'cyc == A_SHIFT' stuck at 1, in the logic of u_stage2.u_seq.tap_shift
   survivor 104 (control): bank_ctrl.sv:73: u_stage3.u_bank_ctrl.up_first stuck at 0 in '!up_first', ...
   survivor 105 (control): pe_combine.sv:80: u_stage1.u_combine.active stuck at 1 in 'active && load_y_copies', ...
   survivor 110 (control): stage_seq.sv:249: 'cyc == B_READ' inverted, in the logic of u_stage1.u_seq.rd_addr_next

The line numbers are those of ``build/lp/src/rtl``. The sign-off's proof of
each was undecided within its time limit.

New runs
--------

Both runs stand in the last entry of the bench in
``designs/cma_top_fast.json``, after ``reset_access``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Release 2.0 RTL at 6.25 ns
     - Bad input
     - Result on the bad input
   * - ``block_settings``
     - Eight blocks of 64 samples, each with its own enables (stage 1 and
       stage 3 disabled in some), steps per stage and modulus. Each block is
       sent at one strobe per cycle one slot after stage 1 frees a bank, so
       stage 1 holds one block in use and one waiting, and the frame of the
       next block is loaded while a block waits. Every output is checked
       against the model with the settings of the block's first sample.
     - Passes. Stages 2 and 3 take 7 of the 8 blocks in their first idle
       cycle.
     - ``mutant_tag_gate_stage1.patch``, the mutation of 93 in stage 1
     - Fails: ``stage 2 capture, block 2 sample 0: got I 180 Q 726,
       expected I 28 Q -8``
   * - ``block_settings``
     - As above
     - As above
     - ``mutant_93_tag_gate.patch``, mutant 93
     - Passes, so the mutant survives (see below)
   * - ``restart_phase``
     - Six restarts from 65 to 64 samples at the nominal spacing, with a
       strobe 1 to 6 edges after the edge at which stage 3 goes idle. The
       outputs are checked against the model, and the first output of the
       new block names the strobe that started it, which must be the one
       that the rule below gives.
     - Passes
     - ``mutant_restart_end_late.patch``, the restart ends one edge late
     - Fails: ``restart: the new block started with the strobe of cycle
       49583, 74 edges after stage 3's idle point, not with that of cycle
       49511``

The restart run places its strobes from release 2.0's edges, read from the
RTL and stated in the test. Stage 1 sees its bank full one edge after a
block's last strobe, each stage hands its last residual on (A + B) N + 29
edges after it saw its bank full, and the next stage sees that bank full one
edge later. The last ``res_valid`` of a block therefore comes
3 ((A + B) N + 29) + 4 edges after its last strobe (13,351 at N = 65, and the
run checks it). Stage 3 is idle two edges after that ``res_valid``, the
framing logic registers it at the next edge and ends the restart at the one
after.

.. list-table:: Strobe that starts the first block after a restart, release 2.0
   :header-rows: 1

   * - Strobe sampled, edges after stage 3's idle point
     - Strobe that starts the block
   * - 1
     - The next one, 73 edges after the idle point
   * - 2 to 6
     - That strobe

Note that a strobe one edge after stage 3's idle point is still discarded in
release 2.0. If a deeper pipeline moves the idle point, the run's check of
the last residual fails first, and its edges and the rule in the
specification must be derived again together.

Survivors
---------

By the arguments below, none of the six changes an output for any sequence
at the ports, so no run can catch one. The sign-off's bench may not reach into the
design, so the project's state checks (``tb/state/state_checks.sv``), which
catch two of them, cannot stand in the bench.

.. list-table::
   :header-rows: 1

   * - #
     - What it changes
     - Answer
     - Result
   * - 93
     - Stage 3's bank A tag loads stage 2's block tag in every cycle except
       the one in which a block starts into the bank
     - Argument. The tag is read only as the block length while the bank
       fills and into the sequencer when stage 3 takes the bank. Stage 2
       changes its block tag only when it takes its next block, after the
       last residual of the block that fills the bank. Stage 3 takes a full
       bank at the latest in the cycle in which it returns to idle
       (mutants-03), and stage 2 takes its next block two cycles after that
       at the earliest, so both reads see the tag written at the block's
       start.
     - Survives every run, ``block_settings`` included.
       ``check-fast-bench-bad`` lists it as not caught.
   * - 94
     - Stage 2's tap line shifts in all four cycles of the first read, not
       only in the last
     - Argument. The tap line is cleared in those cycles, and the last shift,
       which the RTL also makes, loads sample 0 with the clear, before any PE
       reads the tap line
     - Survives every run. ``tap_shift_check`` fails it in all 12 runs.
   * - 104
     - Stage 3 discards every sample, first samples too, while
       ``discard_left`` is not zero
     - Argument. ``discard_left`` is set only when stage 3 rejects a block,
       and stage 3 never does, because stage 2 delivers at most one block per
       68 N + 32 cycles, the time that stage 3 takes for one (mutants-02)
     - Survives every run
   * - 105
     - Stage 1's y copy gate opens on ``load_y_copies`` alone
     - Argument. ``load_y_copies`` and ``comb_active`` are registered at the
       same edge from the same cycle's phase and enable, both reset to 0, and
       the condition of the first (enabled, apply pass) implies that of the
       second (enabled, not idle). The gate's enable is the same in every
       cycle.
     - Survives every run
   * - 110
     - A disabled stage 1 reads word n - 1 in every cycle of apply slot n
       except cycle 19, where it should read
     - Argument. The word forwarded in cycle 22 is the one read in cycle 19.
       Without that read the macro output holds the word read in cycle 18,
       the same address of the bank in use, which is never written. Only the
       number of reads changes.
     - Survives every run
   * - 30
     - Stage 3 PE 1's ``c_i`` keeps its value while the core reset is held
     - Argument. The init strobe is high in reset, so the coefficient gate
       opens and loads zero at the first edge after any reset, also after a
       test-mode pulse with no edge inside it, before any canceller reads the
       register
     - Survives every run. ``pe_reset_check`` fails it in all 12 runs.

Each planted copy changes only the instance that the sign-off named.
``bank_ctrl``, ``pe_combine`` and ``pe`` serve all three stages, so the
patches of 93, 104, 105 and 30 give the module a stage number through
``cma_stage.sv``. The patch of 30 takes the reset off both halves of
``c_i``, where the sign-off's mutant took it off ``c_i[0]``.

.. list-table:: Planted copies, the 12 runs at 6.25 ns
   :header-rows: 1

   * - Planted copy
     - Bench
     - With ``tb/state/state_checks.sv`` bound in
   * - none (release 2.0 RTL)
     - 12 of 12 pass
     - 12 of 12 pass. Stage 3 took 213 blocks, 43 in its first idle cycle,
       and never had a complete block waiting while busy
   * - ``mutant_93_tag_gate``
     - 12 of 12 pass
     - 12 of 12 pass, the same 213 and 43 blocks
   * - ``mutant_94_tap_shift``
     - 12 of 12 pass
     - 12 of 12 fail: ``u_stage2.u_tap_line.u_shift_check: the tap line
       shifted again after 1 cycles``
   * - ``mutant_104_discard``
     - 12 of 12 pass
     - 12 of 12 pass
   * - ``mutant_105_copy_gate``
     - 12 of 12 pass
     - not run
   * - ``mutant_110_read``
     - 12 of 12 pass
     - not run
   * - ``mutant_30_coefficient_reset``
     - 12 of 12 pass
     - 12 of 12 fail: ``u_stage3.u_pe1.u_reset_check: coefficient c_i[0] is
       xxxx while the core reset is held``

A probe bound in by hand, and not kept, confirmed that each mutation acts
inside the design in ``block_settings``, ``enable`` and ``random``. With 93,
stage 3's bank A tag differs from the tag written at the block's start in
40,829 cycles of ``block_settings`` against 8,243 (before the first block)
without it, and in none of the 4 cycles in which stage 3 takes bank A. With
110, stage 1 makes 3,074 reads while it forwards disabled blocks, against
258, for the same 128 forwarded samples. With 105, ``load_y_copies`` was
high in 384 cycles and ``comb_active`` low in none of them. With 104,
``discard_left`` of stage 3 was zero in every cycle.

Commands
--------

.. code-block:: text

   make fast-sources
   make fast-bench
   make check-fast-bench-bad
   make fast-bench-planted-mutant_93_tag_gate        (and 94, 104, 105, 110, 30)
   make fast-bench-planted-mutant_30_coefficient_reset FAST_BENCH_EXTRA=tb/state/state_checks.sv
                                                     (and 94, 93, 104)
   signoff run signoff/cma_top_fast.toml --only lock,design,bench -j 4

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 385 s
   figures: bench_cycles_per_sample=72 bench_latency_margin_cycles=3045 bench_power_from_ns=4.095e+05 bench_power_to_ns=9.855e+05 bench_latency_margin_n64_cycles=741

Run times
---------

The last sign-off ran the 12 runs in 26.8 s of Verilator time together, and
the one before it, on the same runs, in 22.9 s, against the sign-off's 40 s.
Most of its 385 s went to building the bench's C++. ``make fast-bench``
takes 35 to 40 s in the project's simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off (s)
     - ``make fast-bench`` (s)
   * - workload
     - 2.1
     - 4
   * - ring_reset
     - 4.6
     - 6
   * - overrun
     - 2.9
     - 5
   * - The other eight single runs
     - 0.5 to 2.3 each, 8.6 in all
     - 1 to 2 each
   * - The last entry, ``wait_long`` to ``restart_phase``
     - 8.6 (5.4 at release 2.0, at 7.272 ns and without the two new runs)
     - 13

``restart_phase`` alone simulates about 199,000 cycles and ``block_settings``
about 47,000.

Not checked
-----------

- Mutant 93 is not caught by any run, and ``check-fast-bench-bad`` fails on
  it. The runs ``config``, ``enable`` and ``random`` already load a new
  frame in every block while blocks are in flight, and ``block_settings``
  adds stage 1 with two blocks held, but the mutation cannot reach an
  output.
- All six survivors are answered by argument, read from the RTL and not
  proved. 30 and 94 are also caught by the state checks, which run outside
  the sign-off's bench.
- The first sign-off run stopped while building the bench, with the C++
  compiler terminated after about six minutes and no verdict. The cause was
  not found. The two runs after it passed, the last one on the final
  sources.
- The planted copies, the state checks and the probe ran in the project's
  simulator only. The mutants were drawn by the sign-off's default seed
  only.
- ``block_settings`` times its blocks from the testbench's block time
  (68 N + 32 cycles). A change of the slot schedule makes its blocks overrun,
  which the run reports as errors.
- ``restart_phase`` restarts from 65 samples only, and the rule of the
  table above is that of release 2.0.
