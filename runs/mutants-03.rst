mutants-03: the four survivors against the ports and the state
===============================================================

The sign-off's mutant check ran on the frozen RTL (P = 2) with the testbench
of commit 3bf8584, from commit 95996d9, by ``signoff run
signoff/cma_top.toml --only design,bench,mutants -j 4 --out
build/signoff/mutants`` on 4 cores. It took 15 min 49 s, of which the bench
took 342 s and the mutants 948 s. It gave the same verdicts as mutants-02.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 948 s
   96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Run
     - Draw
     - Drawn
     - Caught
     - Proved equivalent
     - Set aside by rule
     - Survivors
   * - mutants-02
     - All
     - 32
     - 29
     - 2
     - 0
     - 25
   * - mutants-02
     - Control
     - 22
     - 17
     - 1
     - 1
     - 92, 96, 104
   * - mutants-03
     - All
     - 32
     - 29
     - 2
     - 0
     - 25
   * - mutants-03
     - Control
     - 22
     - 17
     - 1
     - 1
     - 92, 96, 104

``make test THREADS=4 SIGNOFF_CORES=4`` then ran on the same commit in
25 min 23 s. Design, bench, coverage (529 of 529 lines, 257 of 257 branches)
and mutants passed, with the mutant verdicts above. The lock item failed on
``signoff/cma_top.limits.toml``, because commit 95996d9 branched off before
commit 0a16941 copied the new limits (64,000 cells there against 92,000, and
no die area goal). The release run checks the lock again.

Each survivor's proof log in ``mutants/proofs`` is empty. The proof runs
under a CPU limit of 20 s (``prlimit --cpu=20`` in its ``.cmd`` file) and
gave no answer.

Port sequences
--------------

No sequence of port inputs shows any of the four, so the testbench is
unchanged and its ten runs still take about 10 s (about 11 ms simulated) in
the sign-off. These candidates were worked through against the RTL:

- Stage enables. A disabled stage keeps the schedule of an enabled one, so
  enables move no block earlier or later.
- Block lengths. Without a restart a length can only grow, which delays the
  next block. A shorter length is a restart, which discards input until all
  three stages are idle.
- Ring reset. It leaves the core's traffic and settings alone.
- Core reset, also as a test-mode pulse with no clock edge inside. It acts
  on all three stages at once, and the PE's init strobe is set by the reset,
  so the weight and coefficient clock gates open at the first edge after it.

A reference from the bench into the design cannot stand in for a port. The
sign-off's mutant runs compile ``mutants/mutated.v``, one flat module whose
registers carry generated names such as ``_04930_``, and only macro and
clock gate instances keep theirs. The bench rules of the sign-off forbid
such a reference as well.

State checks
------------

``make check-state`` binds three checkers of ``tb/state/state_checks.sv``
into the RTL and runs the bench's core_reset, enable and overrun tests in the
simulator, in about 12 s. The sign-off's bench never compiles that file.
``make check-state-bad`` applies each case of ``tests/cases`` to a copy of
``rtl/`` and needs the named check to fail. The bench passes all three
patched designs, so the ports do not show them. Both targets passed on
commit 95996d9, in 30 s together.

.. list-table::
   :header-rows: 1

   * - Checker
     - Rule
     - Deliberate bug that fails it
   * - ``pe_reset_check``, every PE
     - Weights and coefficients hold their initial values 10 ps after the
       core reset falls and while it is held
     - ``coefficient_no_reset.patch``, ``c_i`` of every PE without its reset
   * - ``tap_shift_check``, every tap line
     - The tap line shifts once per slot, so never twice within the 24-cycle
       apply slot
     - ``tap_shift_first_read.patch``, stage 2 shifts in every cycle of the
       first read
   * - ``stage_pace_check``, stages 2 and 3
     - No complete block waits in the next bank while the stage is busy
     - ``stage3_long_drain.patch``, stage 3 drains one cycle longer

.. code-block:: text

   FAIL cma_tb.dut.u_stage3.u_pe1.u_reset_check: coefficient c_i[0] is ff95 just after the core reset fell
   FAIL cma_tb.dut.u_stage2.u_tap_line.u_shift_check: the tap line shifted again after 1 cycles, within one 24-cycle apply slot
   FAIL cma_tb.dut.u_stage3.u_seq.u_pace_check: stage 3 has a complete block waiting while it is busy

Survivors
---------

.. list-table::
   :header-rows: 1

   * - #
     - Mutant
     - Sign-off
     - Answer
   * - 25
     - ``pe.sv:341``, stage 3 PE 1's ``c_i`` without reset
     - Survives
     - Caught by ``pe_reset_check``. The register keeps its adapted value
       from the fall of the reset to the next clock edge, which loads zero
       because the init strobe is high in reset. Nothing reads it in between.
       The core_reset run meets it at three resets (the second ``rst_n``, the
       test-mode pulse and the reset with the ring held).
   * - 92
     - ``stage_seq.sv:255``, stage 2's tap shift in every cycle of the first
       read
     - Survives
     - Caught by ``tap_shift_check``. The three extra shifts load stale read
       data into the x(n) column and clear x(n-1) and x(n-2) three cycles
       early. The fourth loads sample 0 with the clear, as without the
       mutation, and no PE operation reads the tap line before it.
   * - 96
     - ``stage_seq.sv:105``, stage 3's ``reinit`` written whenever its next
       bank is full
     - Survives
     - Changes no state. The mutation acts only while stage 3's next bank is
       full outside idle. Stage 3 starts block k one cycle after stage 2 has
       delivered it, and stage 2 starts block k + 1 at the earliest one cycle
       after finishing block k. Both take the same cycles for a block of one
       length, so at equal lengths block k + 1 is complete at the earliest in
       the cycle in which stage 3 returns to idle. A longer length completes
       it later, and a shorter one is a restart. ``stage_pace_check`` holds
       this condition, but cannot catch the mutant.
   * - 104
     - ``bank_ctrl.sv:72``, stage 3's discard term without ``!up_first``
     - Survives
     - Changes no state. The term matters only while ``discard_left`` is not
       zero, which needs stage 3 to reject a block. A block's first residual
       reaches stage 3 during stage 2's apply pass, long after stage 3 emptied
       the bank that the block fills. The bench reads overrun bit 2 as 0 in
       every status frame that it compares.

The margin behind 96 is zero cycles. With the checkers bound into all ten
bench runs (once, by hand, outside ``make check-state``), stage 3 took 112
blocks, 11 of them in its first idle cycle, and never had a full bank while
busy. Any change that made stage 3 one cycle slower than stage 2 would let
the mutation act.

Not checked
-----------

- The mutants were drawn by the sign-off's default seed only.
- ``coefficient_no_reset.patch`` takes the reset off ``c_i`` in all six PEs,
  not only in stage 3 PE 1, because the PE has no stage parameter.
  ``check-state-bad`` requires the failure of stage 3 PE 1 in particular.
- The state checks run in the project's four-state simulator, not in the
  simulator of the sign-off, and only in three of the ten bench runs.
- The margin of zero behind 96 is read from the RTL and from those runs. It
  is not proved.
- ``make ci`` does not call ``check-state`` and ``check-state-bad`` yet.
