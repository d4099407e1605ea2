mutants-02: mutants at two PEs per stage
========================================

The sign-off's mutant check ran on the RTL of commit 371f819 (P = 2) with the
testbench of commit 7fc99e7, by ``make test`` (``--only
lock,design,bench,mutants,coverage``, 6 cores, 654 s for the mutants). It
passed its bars, and line and branch coverage stayed at 100%.

.. list-table::
   :header-rows: 1

   * - Draw
     - Drawn
     - Caught
     - Proved equivalent
     - Set aside by rule
     - Survivors
   * - All
     - 32
     - 29
     - 2
     - 0
     - 25
   * - Control
     - 22
     - 17
     - 1
     - 1
     - 92, 96, 104

Each survivor was read against the RTL. All four repeat survivors of
mutants-01 (26, 92, 96 and 106 there), and the reasons hold at the 72-cycle
slot. The sign-off's own proof of each was undecided within its time limit,
so they stand as survivors.

.. list-table:: Survivors
   :header-rows: 1

   * - #
     - Mutant
     - Answer
   * - 25
     - ``pe.sv:341``, stage 3 PE 1's ``c_i`` without reset
     - Not observable. The init strobe is high in reset, so the coefficient
       clock gate opens at the first edge after any reset, also after a short
       pulse in test mode, and loads zero before a canceller reads the
       register
   * - 92
     - ``stage_seq.sv:255``, stage 2's tap shift in every cycle of the first
       read
     - Not observable. The tap line is cleared in those cycles, and the last
       of them loads the first sample, as without the mutation
   * - 96
     - ``stage_seq.sv:105``, stage 3's reload condition stuck at 1
     - Not observable in stage 3, whose next bank can only be full while it
       drains, because stage 2 takes the same time per block. The same
       mutation applied by hand to stage 1 fails the ``enable`` run
       (mutants-01)
   * - 104
     - ``bank_ctrl.sv:72``, stage 3's discard term
     - Not observable. Stage 3 never rejects a block. Stage 2 delivers at
       most one block per 68 N + 32 cycles, the time stage 3 takes for one,
       so a block's first sample reaches stage 3 about 112 N cycles after
       stage 3 took the block before the last, whose bank is free after
       68 N + 32

Not run here: the mutants were drawn by the sign-off's default seed only.
