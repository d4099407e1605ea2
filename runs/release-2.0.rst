release-2.0: five releases signed off from one clean checkout
=============================================================

Run release-2.0-2. A clean checkout of commit 8795175, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8
SIGNOFF_CORES=12`` with an empty home folder. The goal rebuilt releases 1.0
to 1.3 as before, built release 2.0 from the gated RTL through its own
placement, spare, clock tree, recovery and supply via stages, wrote the
views of all five, and ran ``signoff run --release`` at ``cma_top``,
``cma_top_eco``, ``cma_top_spare``, ``cma_top_metal`` and ``cma_top_lp`` in
turn, each followed by the project's checks of its level, and for
``cma_top_lp`` also the kit-library configuration with ``--only
timing,goals``. All five gave SIGNOFF PASS, the kit-library goals were met,
every project check and bad input passed, and the goal exited 0, after 2
hours, 0 minutes and 39 seconds. The routed DEF and GDS of release 2.0 have
the sums of run lp-05 (deff2bfd... and 260f1982...), and every figure of
``cma_top_lp`` equals that run's. ``release-2.0.png`` was drawn by ``make
lp-picture`` in this build.

Run release-2.0, the first release run, from commit 9f79f66, also gave
SIGNOFF PASS at all five levels, but its trunk kept 12 pieces at the default
width on 6 nets, listed then as an open item, and its goal exited 2 on a
fault of the ``check-kit-timing-bad`` rule (corrected in 90f9689). Its
DEF and GDS sums were cfd4aa67... and 09c5d6be...; the supply-via stage of
8795175 routed 6 trunk nets and 9 signal nets again; power and setup moved
by under 0.01%, and the ``clk`` register skew at the slow corner went from
0.571 to 0.583 ns (run lp-05 in ``lp-01.rst``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cma_top: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS cma_top_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS cma_top_spare: 32 passed; not applicable: levels, faults
   SIGNOFF PASS cma_top_metal: 32 passed; not applicable: levels, faults
   SIGNOFF PASS cma_top_lp: 32 passed; not applicable: levels, faults

   PASS  frozen       5 of 5 items passed      (cma_top_lp: ports, pins,
                                                pin_order, outline, TopMetal1)
   PASS  goals        4 of 4 items passed      (cma_top_lp: power_mw 44.18
                                                against 61.0, and the three
                                                goals of the locked limits)
   PASS  record       20 of 20 items passed    (each of the five levels)
   PASS  rebuilt      11 of 11 items passed    (views-lp/ with its sums)

   cma_top_lp with the kit's current libraries, --only timing,goals:
   PASS  goals        2 of 2 items passed      (setup +0.255 ns, hold +0.022 ns)

Project checks
--------------

The checks of releases 1.0 to 1.3 ran as in run release-1.3, with the
corrected trunk check: each of the four releases has the same 15 nets into
clock gates at the default rule, 537.3 um, which ``signoff/pending`` lists as
``clock_trunk_gate_inputs``, so each gave ``LISTED``. At ``cma_top_lp``:

- ``make equivalence-lp``: the routed netlist EQUIVALENT to the synthesis
  of the gated RTL, with ``scan_en`` held at 0. ``make equivalence-lp-rtl``:
  that synthesis EQUIVALENT to the twice-patched RTL with the clock gates as
  enables, from both resets and with ``race: hold``. ``make equivalence-lp-rtl-bad``: with the ring's
  shift gate enabled by ``ring_in``, the proof gave NOT-EQUIVALENT (exit 1),
  as it must.
- ``make check-kit-timing``: the restated clocks and port budgets equal the
  locked ones. The kit-library run: setup +0.255 ns and hold
  +0.022 ns, both goals met.
- The trunk check: 748 trunk nets, 82 of them into clock gates, each with
  the rule and every piece on Metal3 to Metal5 away from its pins at double
  width; it passed with no open item of release 2.0. The copies with the
  trunk rule taken off two nets and off one gate input failed, and so did
  the copy with a 3 um default-width piece added to ``clk_trunk``. The
  supply-via stage found 8, 1 and then 0 narrow pieces in its three rounds,
  and the router counted no violation without the blockages.
- Scan shift through the nine chains (873 or 874 flip-flops on each ``clk``
  chain, 203 on ``ring_clk``), the reset runs on the gated RTL and the
  netlist, the floorplan (kept core area 3,223,361 um2, region densities 47.2%,
  46.9% and 46.0%), the views against the sign-off (inputs within 2.3 ps slow
  and 1.5 ps fast, outputs at most 72 ps lower), the clock, tap and power
  figures, the state checks, and the SRAM access power.
- Current density at 1.25 times peak: worst Metal1 rail 0.170 mA/um (VDD)
  against 0.35, 51.4% margin, and no rail piece over the limit.
- The spare reach: 80 groups, 1,300 cells, 372 tie nets of at most 8 pins,
  worst reach 185.9 um; the list without the group whose loss leaves a cell
  farthest failed on 153 cells.
- ``make power-breakdown`` and ``make power-breakdown-lp``: the groups add up
  to each level's ``power_mw`` (tables below), and the cut power file failed.

The recovery stage in this build (``build/lp/recover/recover.rpt``) removed
1,178 of 1,503 candidate buffers (762 of them fanout buffers, 190 from setup
repair and 144 from synthesis) and downsized 710 cells, mostly from drive 2
to drive 1. It kept all 707 hold cells (187 hold buffers, 163 delay cells
and 357 drivers of SRAM inputs) and the 5 changes next to watched scan-data
ends, and one load repair round on the routed wires mended the one load it
left over. Setup with the kit's current libraries went from +0.337 to
+0.154 ns at the slow corner, and fast hold from +0.002 to +0.022 ns. Its own
vectorless estimate saved 1.02 mW; between runs lp-01 and lp-02 the
sign-off's figure fell by 0.51 mW.

Power against release 1.3
-------------------------

By group, from ``make power-breakdown`` (release 1.3) and ``make
power-breakdown-lp`` (release 2.0) in this build, in mW at the typical corner
in the workload:

==============================  ===========  ===========  ======
Group                           Release 1.3  Release 2.0  Change
==============================  ===========  ===========  ======
Clock buffers and inverters          17.664        7.343  -10.321
Clock gates                           0.126        0.360   +0.234
Clock wires                           3.524        2.205   -1.319
Register clock pins                  23.486       10.697  -12.789
Register data                         5.856        7.809   +1.953
Logic, ``u_stage1``                   5.189        4.584   -0.605
Logic, ``u_stage2``                   5.099        4.580   -0.519
Logic, ``u_stage3``                   5.191        4.533   -0.658
Logic, rest of the block              0.039        0.028   -0.011
SRAM macros                           0.115        0.115    0.000
SRAM access estimate                  1.908        1.908    0.000
Leakage                               0.014        0.013   -0.001
Total (``power_mw``)                 68.210       44.176  -24.034
==============================  ===========  ===========  ======

The register data rises because a register behind a closed gate keeps its
clock pin still while its D input goes on switching, and the held-data run
that separates the two books that to the data.

By unit, logic and registers together:

==============  ===========  ===========
Unit            Release 1.3  Release 2.0
==============  ===========  ===========
``u_stage1``         21.564       14.172
``u_stage2``         21.281       14.689
``u_stage3``         21.506       13.980
``u_frame``           0.371        0.216
``u_ring``            0.195        0.029
``u_cfg_sync``        0.850        0.093
Top level             2.443        0.997
==============  ===========  ===========

Each unit carries its share of the clock tree, its gates, its registers'
clock and data power, the logic it feeds and, for the stages, its SRAMs.

Clock network and supply
------------------------

================================================  ===============  ===============
Figure                                            Release 1.3      Release 2.0
================================================  ===============  ===============
Clock network power (``clock_power_mw``)          21.32 mW         9.91 mW
Clock buffers: 16x, 8x, 4x, 2x and 1x, inverters  692, 213, 290,   5, 1,405, 135,
                                                  32, 7; 164       181, 0; 0
Clock gates                                       24               126
Clock wire, trunk rule and default (um)           94,924; 96,107   109,591; 100,878
``clk`` register insertion, slow: min, max, mean  1.925, 2.113,    1.455, 2.038,
                                                  2.027 ns         1.864 ns
``clk`` register skew, slow and fast              0.188, 0.128 ns  0.583, 0.239 ns
Worst Metal1 rail at 1.25 times peak              0.316 mA/um      0.170 mA/um
Worst tap current at peak, VDD and VSS            12.820, 12.940   8.032, 8.135 mA
IR drop at peak, VDD and VSS                      0.467%, 0.370%   0.294%, 0.237%
IR drop at 1.25 times peak, VDD and VSS           0.584%, 0.463%   0.368%, 0.296%
================================================  ===============  ===============

Release 1.3's clock buffers are those of run power-01, its taps those of the
integration notes, and its IR figures and worst rail those of run
release-1.3.

Not run or not met
------------------

- The gate inputs of releases 1.0 to 1.3 at the default rule, listed as
  above. The trunk's double spacing has no check of its own (the trunk
  check measures width, the sign-off holds nets with a rule to the LEF's
  spacing).
- 19 of the 80 spare groups are more than 200 um from their nearest
  free-running ``clk`` leaf with a load to spare, 588.9 um at worst (group
  g36), against the plan's aim of 200 um (``spare_leaf_reach`` in
  ``signoff/pending``).
- 13 of the 126 clock gates have their registers more than 200 um from their
  centroid on average (the clock tree stage's log): each stage's tap-line
  gate 561 to 611 um, SRAM data-in gate 442 to 747 um and ``dn_data`` gate
  491 to 529 um, so those registers are not placed together
  (``clock_gate_register_spread``).
- Mutants at ``cma_top_lp``: 29 of 30 and 15 of 20 in control logic caught,
  75% against the bar of 70% (release 1.3 85%); the new gates leave
  survivors 93 and 105.
- The kit's own antenna deck and the stricter copy ran once on the GDS of
  release 2.0 (``runs.rst``, run antenna-2.0-2): 0 markers in 31 categories
  from each, on the GDS whose sum this run rebuilt (260f1982...). The kit's
  extra and density DRC rules were not run.
