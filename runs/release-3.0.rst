release-3.0: six releases signed off from one clean checkout
============================================================

Run release-3.0-3. A clean checkout of commit 66c991d, with an empty build
folder and an empty home folder, ran ``make signoff SIGNOFF_FLAGS=--release
THREADS=8 SIGNOFF_CORES=12``, and the goal exited 0 after 2 hours, 26
minutes and 55 seconds. All six levels gave SIGNOFF PASS, both kit-library
configurations met their goals, and every project check and bad input
passed. Among them was ``make equivalence-fast``, which found that each of
the 76 gate copies takes its gate's enable, scan enable and clock, folded
them and proved the netlist EQUIVALENT to the synthesis of the release 2.0
RTL, while a copy given its scan enable as its enable failed the fold. The
GDS of all six levels and every committed view came out with the committed
sums, and each sign-off figure equals that of run release-3.0-2 below.

Run release-3.0-2. A clean checkout of commit c24f90a, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8
SIGNOFF_CORES=12`` with an empty home folder. The goal rebuilt releases 1.0
to 2.0 as before, built release 3.0 from the release 2.0 RTL synthesized at
6.25 ns through its own clock tree, recovery, supply-via and hold ECO stages,
wrote the views of all six, and ran ``signoff run --release`` at each level
in turn, each followed by the project's checks of its level, and for
``cma_top_lp`` and ``cma_top_fast`` also the kit-library configuration with
``--only timing,goals``. All six levels gave SIGNOFF PASS and both
kit-library configurations met their goals, after 2 hours, 30 minutes and
55 seconds. Every project check and bad input passed but one: ``make
equivalence-fast``, the project's own proof of the release 3.0 netlist
against the synthesis of the release 2.0 RTL, ended INCONCLUSIVE (exit 2),
so the goal exited 2. The checker found no partner for the copies of the
clock gates and then no relation between the registers; the sign-off's own
equivalence check and gate-level simulation of that netlist passed. The
views of releases 2.0 and 3.0 have the committed sums, so the DEF and GDS of
release 3.0 are those of run fast-04 (9cb6d42f... and c4e41074...), and
every figure of ``cma_top_fast`` equals that run's.

Run release-3.0, the first release run, from commit 43b083f, stopped after 12
minutes, before any sign-off: the supply tap check still read the taps from
``signoff/cma_top.common.toml``, from which they had moved to
``signoff/cma_top.shared.toml`` (corrected in c24f90a).

Verdicts
--------

The lines are those of run release-3.0-2, and run release-3.0-3 gave the same
lines but for the last, which it replaced with those that follow the block.

.. code-block:: text

   SIGNOFF PASS cma_top: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS cma_top_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS cma_top_spare: 32 passed; not applicable: levels, faults
   SIGNOFF PASS cma_top_metal: 32 passed; not applicable: levels, faults
   SIGNOFF PASS cma_top_lp: 32 passed; not applicable: levels, faults
   SIGNOFF PASS cma_top_fast: 32 passed; not applicable: levels, faults

   cma_top_fast: period_ns=6.25 setup_slack_ns=0.30362 hold_slack_ns=0.082237
                 power_mw=53.408 synth_cells=41846 cell_area_um2=9.0478e+05
   cma_top_lp with the kit's current libraries, --only timing,goals:
   PASS  goals        2 of 2 items passed
   cma_top_fast with the kit's current libraries, --only timing,goals:
   PASS  goals        2 of 2 items passed      (setup +0.227 ns, hold +0.058 ns)

   LISTED 15 gate-input nets off the trunk rule, 537.3 um, open item
          clock_trunk_gate_inputs of release 1.0 (and of 1.1, 1.2, 1.3)
   LISTED 20 trunk pieces on 7 nets under the rule spacing, at worst 0.215 um,
          open item clock_trunk_spacing of release 1.0 (and of 1.1, 1.2, 1.3)
   LISTED mutant_93_tag_gate survives, as signoff/pending lists under
          mutant_93_settings_run
   [eqcheck] Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
             registers was found           (make equivalence-fast)

Run release-3.0-3, ``make equivalence-fast`` and its bad case:

.. code-block:: text

   every copy takes its gate's enable, scan enable and clock: 76 copies folded
   [eqcheck] Verdict: EQUIVALENT (exit 0)
   PASS the fold of a gate copy with another enable failed, as expected

Project checks of release 3.0
-----------------------------

``make fast-checks`` ran every check of the level on the release 3.0 layout
and its sign-off folder, and all passed: current density (worst Metal1 rail
0.154 mA/um against 0.35 at 1.25 times peak), the rail pieces and the rail
model (0.206 mA/um at worst, no section over), the trunk check (711 nets, 94
into clock gates, no piece under double width, nearest other net 0.420 um),
scan shift through the nine chains, the reset runs on the RTL and the
netlist, the floorplan, the views against the sign-off, the clock, tap and
power figures, the state checks, the SRAM access power (each macro within
the 0.186 mW of the level), the gate spread (202 copies, farthest register
178.3 um; release 2.0's layout failed it with 34 gates over 200 um), the
spare reach and ties with the leaf distance of each group (80 groups,
farthest leaf 142.6 um, worst reach 185.9 um; release 2.0's list failed it
with 19 groups), the twelve testbench runs at 6.25 ns (72 cycles per sample)
and their planted cases, the kit-library configuration against the locked
limits, and the power breakdown. The trunk's bad copies failed, as did the
view, figure and state bad inputs.

Timing by path group
--------------------

Release 2.0 at 6.25 ns is run speed-01. Release 3.0 is this run's sign-off
folder of ``cma_top_fast`` with the sign-off's libraries, and run fast-04
with the kit's current ones, whose DEF and GDS have this run's sums. Each was
sorted by ``scripts/timing_groups.tcl`` from the sign-off's layout and
parasitics at the slow corner. Release 3.0 has no failing end, so its column
gives each group's worst slack among the ends within 1.5 ns.

.. list-table:: Worst setup slack by path group at 6.25 ns (ns), sign-off's libraries, with the kit's current ones in brackets
   :header-rows: 1

   * - Group
     - Release 2.0, ends missed
     - Release 2.0, worst
     - Release 3.0, worst
   * - Accumulate and saturate
     - 501 (591)
     - -0.508 (-0.767)
     - +0.450 (+0.227)
   * - Weight update
     - 510 (570)
     - -0.497 (-0.751)
     - +0.446 (+0.234)
   * - Multiplier
     - 58 (131)
     - -0.389 (-0.715)
     - +0.498 (+0.249)
   * - Control and clock gate enables
     - 15 (23)
     - -0.520 (-0.679)
     - +0.959 (+0.733)
   * - Reset release
     - 95 (110)
     - -0.576 (-0.670)
     - +1.143 (+1.016)
   * - CMA error
     - 45 (45)
     - -0.207 (-0.498)
     - +0.959 (+0.714)
   * - SRAM read
     - 0
     - 
     - +0.304 (+0.286)
   * - Operand select
     - 0
     - 
     - +1.235 (+1.151)
   * - Tap line
     - 0
     - 
     - +1.465 (+1.372)
   * - Ports
     - 0
     - 
     - +0.879 (+0.833)
   * - SRAM write, crossings
     - 0
     - 
     - over 1.5

Power against release 2.0
-------------------------

By group, from ``make power-breakdown-lp`` (release 2.0 at 137.5 MHz) and
``make power-breakdown-fast`` (release 3.0 at 160 MHz) in this build, in mW
at the typical corner in the workload:

==============================  ===========  ===========  ======
Group                           Release 2.0  Release 3.0  Change
==============================  ===========  ===========  ======
Clock buffers and inverters           7.343        8.049  +0.706
Clock gates                           0.360        0.682  +0.322
Clock wires                           2.205        2.774  +0.569
Register clock pins                  10.697       12.447  +1.750
Register data                         7.809        9.040  +1.231
Logic, ``u_stage1``                   4.584        6.016  +1.432
Logic, ``u_stage2``                   4.580        6.158  +1.578
Logic, ``u_stage3``                   4.533        5.835  +1.302
Logic, rest of the block              0.028        0.030  +0.002
SRAM macros                           0.115        0.132  +0.017
SRAM access estimate                  1.908        2.232  +0.324
Leakage                               0.013        0.013   0.000
Total (``power_mw``)                 44.176       53.408  +9.232
==============================  ===========  ===========  ======

Release 2.0's 44.18 mW scaled by 160 / 137.5 is 51.40 mW. The other
2.01 mW come from the logic that repair sized up for 6.25 ns, the 76 added
gate copies and the 369 cells of the hold ECO.

By unit, logic and registers together:

==============  ===========  ===========
Unit            Release 2.0  Release 3.0
==============  ===========  ===========
``u_stage1``         14.172       17.357
``u_stage2``         14.689       17.651
``u_stage3``         13.980       16.790
``u_frame``           0.216        0.252
``u_ring``            0.029        0.028
``u_cfg_sync``        0.093        0.110
Top level             0.997        1.221
==============  ===========  ===========

Clock network and supply
------------------------

================================================  ==================  ==================
Figure                                            Release 2.0         Release 3.0
================================================  ==================  ==================
Clock network power (``clock_power_mw``)          9.91 mW             11.51 mW
Clock buffers: 16x, 8x, 4x and 2x                 5, 1,405, 135,      5, 1,319, 94,
                                                  181                 235
Clock gates (copies)                              126                 202
Clock wire, trunk rule and default (um)           109,591; 100,878    96,841; 99,528
Trunk nets, into clock gates                      748, 82             711, 94
Nearest other net to a trunk piece, Metal3 to 5   0.420 um            0.420 um
``clk`` register insertion, slow: min, max, mean  1.455, 2.038,       1.403, 1.988,
                                                  1.864 ns            1.740 ns
``clk`` register skew, slow and fast              0.583, 0.239 ns     0.584, 0.265 ns
SRAM clock pins, slow: min, max                   0.841, 1.034 ns     0.795, 1.300 ns
Worst Metal1 rail at 1.25 times peak              0.170 mA/um         0.154 mA/um
Worst tap current at peak, VDD and VSS            8.032, 8.135 mA     9.712, 9.721 mA
IR drop at peak, VDD and VSS                      0.294%, 0.237%      0.350%, 0.276%
IR drop at 1.25 times peak, VDD and VSS           0.368%, 0.296%      0.438%, 0.345%
================================================  ==================  ==================

Not run or not met
------------------

- ``make equivalence-fast`` ended INCONCLUSIVE, as above. After the run,
  the same proof with the checker's setting for cloned gates ended
  NOT-EQUIVALENT on ``ring_out`` with 414 registers unpaired, so that setting
  was not kept. The proof now folds each gate copy into its gate once
  ``scripts/merge_gate_copies.py`` has found that the copy's enable, scan
  enable and clock come through buffers alone from the gate's own (76
  copies folded), and on this run's netlist it gave EQUIVALENT in 11 s (run
  eq-fast-2, commit 9fe3f6d). A copy given its scan enable as its enable
  fails the fold. Run release-3.0-3 ran the new proof, and it passed.
- Mutant 93 survives the ``block_settings`` run, listed as
  ``mutant_93_settings_run`` with the argument of ``mutants-04.rst``.
- The ``clk`` register skew did not fall: the gate copies and branch delays
  balance each copy's mean against its band's free-running registers, not
  the spread within a band.
- The trunk's spacing bad case runs on release 2.0's layout, since the check's
  case finds no signal wire within 3 um of a long piece of ``clk_trunk`` in
  release 3.0.
- The kit-library runs cover timing and goals only. The kit's extra and
  density DRC rules were not run. The kit's antenna deck and the stricter
  copy ran once on the GDS of release 3.0 (run antenna-3.0), not in this
  build.
