range-01: the range run on release 1.0 and on the patched RTL
=============================================================

Change. The testbench of release 1.1 (``eco/tb.patch`` with the model of
``eco/model.patch``) checks in every run that no output value is -2048 while
``test_mode`` and ``scan_en`` are low and ``rst_n`` is high, and gains the run
``+test=range``. The run uses blocks of 64 samples. Every third sample of a
block carries, in all four branches, the 12 single-bit neighbours of -2048 and
then -2048 itself, with zeros between:

.. list-table::
   :header-rows: 1

   * - Block
     - Stage enables and settings
     - Values driven to -2048 ahead of the clamp
   * - 0, 1, 2
     - One stage enabled (1, 2, then 3), step exponents 15, modulus 2.0
     - I and Q of that stage's captured signal, through the rounding of
       y = -16384 under the unit weight
   * - 3
     - All stages disabled
     - The eight residual values, forwarded unchanged
   * - 4
     - All stages enabled, step exponents 0, modulus at its maximum, after
       the pipeline has drained
     - All 14, by saturation on full-scale input

The run fails if any of the 14 values never left as -2047 from -2048, or if a
neighbour of -2048 was changed.

Run on release 1.0. ``make check-range-bad`` runs the range run on the frozen
``rtl/`` with the patched model and testbench, and passes only if the run
fails on all 14 values. It did:

.. code-block:: text

   ERROR at 66144.3 ns, cycle 9096: cap1_data I is -2048 in functional mode
   ERROR at 66144.3 ns, cycle 9096: cap1_data Q is -2048 in functional mode
   ERROR at 66144.3 ns, cycle 9096: stage 1 capture, block 0 sample 36: got I -2048 Q -2048, expected I -2047 Q -2047
   ERROR at 131519.6 ns, cycle 18086: cap2_data I is -2048 in functional mode
   ERROR at 196894.9 ns, cycle 27076: cap3_data I is -2048 in functional mode
   ERROR at 230629.7 ns, cycle 31715: res_data branch 0 I is -2048 in functional mode
   ERROR at 230629.7 ns, cycle 31715: res_data branch 3 Q is -2048 in functional mode
   BENCH FAIL: 21 errors in test range
   PASS the range run failed the release 1.0 RTL in all 14 output values, as expected

Each value's first failure is followed by the model's mismatch on the same
sample. With the patched testbench, 9 of the 11 runs fail on release 1.0;
``core_reset`` and ``random`` never put -2048 on an output.

Run on the patched RTL. All 11 runs pass. In the range run each of the 14
values left as -2047 from -2048 between 21 and 34 times, and every neighbour of
-2048 left unchanged. At the sign-off (``--only lock,design,bench`` at
``cma_top_eco``) the 11 runs took 5.6 s together, the range run 0.16 s, within
the 40 s of the design description. The workload figures are unchanged: 72
cycles per sample, and latency margins of 3,045 cycles at N = 256 and 741 at
N = 64.

Mutants. The sign-off's mutant check at ``cma_top_eco`` (8 cores, 485 s)
caught 29 of 30 in all logic and 17 of 20 in control logic. The survivors are
25, 92, 96 and 104, those of release 1.0 (``mutants-03.rst``); the ECO
level's ``make eco-checks`` runs the state checks on the patched copy, which
catch 25 and 92. One mutant fell in the change, a stuck bit of
``res_data_limited``, and the ``config`` run caught it. None fell inside the
clamp's comparators, so ``make check-clamp-faults`` plants 38 faults there
(each bit of the compared constant flipped, for the captured signals and the
residual, and the clamp left off for each of the 14 values). The range run
caught all 38.

Weaknesses. The range check pauses while ``scan_en`` or ``test_mode`` is
high, which the testbench never drives, so that exception is not exercised
there; scan shift is checked on the netlist by ``make check-scan``. Values
other than -2048 and its 12 neighbours are compared with the model only where
a run happens to produce them. The model's flags, which count the values
moved, would not show a fault that the model and the RTL share ahead of the
clamp. The bench's frozen self-test of the model (``tb/cma_model_check.sv``)
tests the release 1.0 model only, and was run by hand once on the patched
model (MODEL PASS). The first -2048 of ``cap1_data`` is reported twice in the
same cycle.
