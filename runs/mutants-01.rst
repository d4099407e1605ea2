mutants-01: mutant survivors answered
=====================================

The first mutants run on the RTL of commit 14792ab, with the testbench of
commit ef7157f, passed its bars but left eight survivors. Each was read
against the RTL and answered with a directed case where a port can show it.
The run was repeated with the testbench of commit ccdb233.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, caught of 30
     - Control, caught of 20
     - Survivors
   * - Testbench ef7157f
     - 27 (1 proved equivalent)
     - 15
     - 3, 12, 26, 92, 96, 106, 110, 111
   * - Testbench ccdb233
     - 29 (2 proved equivalent)
     - 16 (2 proved equivalent, 1 set aside)
     - 26, 92, 96, 106, 111

.. list-table:: Survivors of the first run
   :header-rows: 1

   * - #
     - Mutant
     - Answer
   * - 3
     - ``ring_ctrl.sv:60``, a replayed ring bit stuck at 1
     - Caught by ``ring_reset``: patterns shifted in from the edge where
       ``ring_rst_n`` rises are read back on ``ring_out``
   * - 12
     - ``cma_stage.sv:297``, stage 3's ``dn_valid`` without reset
     - Caught by ``core_reset``: with ``test_mode`` at 1, a reset pulse
       between two clock edges in the cycle before a residual leaves must
       stop every output
   * - 110
     - ``bank_ctrl.sv:94``, stage 1's ``start_block`` inverted for bank B's tag
     - Caught by ``overrun``: a block arriving in the one cycle where bank A
       is free and bank B still waits must leave the waiting block's settings
       alone
   * - 26
     - ``pe.sv:334``, a coefficient register without reset
     - Not observable. The coefficient clock gate opens at the first edge
       after any reset and loads zero before anything reads the register
   * - 92
     - ``stage_seq.sv:257``, stage 2's tap shift in every adapt cycle
     - Not observable. The extra shifts fall in cycles where the tap line is
       being cleared, and the last regular shift overwrites the column before
       a PE reads it
   * - 96
     - ``stage_seq.sv:103``, stage 3's reload condition stuck at 1
     - Not observable in stage 3, whose next bank can only be full while it
       drains, because stage 2 takes the same time per block. The same
       mutation applied by hand to stage 1 fails the ``enable`` run
   * - 106
     - ``bank_ctrl.sv:72``, stage 3's discard term
     - Not observable. Stage 3 never overruns, because stage 2 sends the
       first sample of a block at least 30 N cycles after taking it
   * - 111
     - ``stage_seq.sv:214``, stage 1's read address in a disabled block
     - Not observable. The bank in use is never written, so the extra reads
       return the word that leaves anyway

The reasons for the five survivors come from reading the RTL. The sign-off's
own proof of each was undecided after its time limit, so they stand as
survivors. The bars (85% of all, 70% of control) are met.
