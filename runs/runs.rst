Runs
====

One row per layout run that reached a stage. Verification runs have their own
records (``mutants-01.rst``, ``mutants-02.rst``, ``mutants-03.rst``, for
release 1.1 ``range-01.rst``, for release 1.3 ``drop-01.rst``, and for the
post-reset wait of both grades ``wait-01.rst``). Runs up to release-02 are
of the first design, with three PEs per stage; from synth-02 on, of the
design with two (``freeze.rst``). ``signoff.csv`` is written by the sign-off
itself (``signoff run ... --record``), from run record-1.1 for ``cma_top``
and ``cma_top_eco``, from run record-1.2 for ``cma_top_spare`` and from run
record-1.3 for ``cma_top_metal``, from run lp-05 for ``cma_top_lp`` and from run fastrec for ``cma_top_fast``, and
``em-ir.txt`` and ``rail-model.txt`` by the checks of run release-1.3 at
``cma_top_metal``. Where a row gives two to five figures, they are those of
``cma_top``, ``cma_top_eco``, ``cma_top_spare``, ``cma_top_metal`` and
``cma_top_lp``. Setup figures are at the
slow corner (1.08 V, 125 C) with 5% derates and 220 ps of uncertainty; before
the clock tree the clocks are ideal. Area is the standard-cell area without
the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-01
     - 14792ab
     - Synthesis
     - -0.95 (estimate)
     - -461 (estimate)
     -
     -
     -
     - 910,006
     - ``synth-01.rst``
   * - place-01
     - 14792ab
     - Detailed placement
     - 0.00 (+0.38 worst)
     - 0.00
     - -0.55
     - not routed
     - not routed
     - 1,032,308 with scan
     - ``place-01.rst``
   * - route-01
     - 30a7062
     - Detailed route, fill
     - +0.79 (nominal RC)
     - 0
     - -0.151
     - 786
     - 0
     - about 1,142,500
     - ``route-01.rst``
   * - route-02
     - efe5965
     - GDS, sign-off cut short
     - +0.89 (nominal RC); -0.589 at sign-off
     - 0; -55.5 at sign-off
     - -0.151; met at sign-off
     - 464
     - 0 (router)
     - about 1,172,300
     - ``route-02.rst``
   * - route-03
     - e95dff1
     - GDS, whole sign-off
     - +0.811 at sign-off
     - 0
     - +0.082 at sign-off
     - 0
     - 0
     - 1,143,752
     - ``route-03.rst``
   * - route-04
     - 7891a3d
     - GDS, whole sign-off
     - +0.579 at sign-off
     - 0
     - +0.102 at sign-off
     - 0
     - 0
     - 1,145,598
     - ``route-04.rst``
   * - release-01
     - 6171bba
     - GDS, whole sign-off from a clean checkout
     - +0.579 at sign-off
     - 0
     - +0.102 at sign-off
     - 0
     - 0
     - 1,145,598
     - ``release-01.rst``
   * - release-02
     - 6417b33
     - GDS, whole sign-off from a clean checkout, SIGNOFF PASS
     - +0.753 at sign-off
     - 0
     - +0.071 at sign-off
     - 0
     - 0
     - 1,142,845
     - ``release-02.rst``
   * - synth-02
     - 371f819
     - Synthesis, two PEs per stage
     -
     -
     -
     -
     -
     - 720,622 without macros; 825,231 with scan
     - ``synth-02.rst``
   * - route-05
     - 050c75e
     - GDS, whole sign-off
     - +0.799 at sign-off
     - 0
     - +0.101 at sign-off
     - 0
     - 0
     - 926,290
     - ``route-05.rst``
   * - release-03
     - d9515ed
     - GDS, whole sign-off from a clean checkout, SIGNOFF PASS, every
       project check passed
     - +0.800 at sign-off
     - 0
     - +0.092 at sign-off
     - 0
     - 0
     - 926,291
     - ``release-03.rst``
   * - route-06
     - 2f127cc
     - GDS, whole sign-off, from the clock tree stage on
     - +0.643 at sign-off
     - 0
     - +0.059 at sign-off
     - 0
     - 0
     - 924,083
     - ``route-06.rst``
   * - release-04
     - 2f127cc
     - GDS, whole sign-off from a clean checkout, SIGNOFF PASS, every
       project check passed
     - +0.643 at sign-off
     - 0
     - +0.059 at sign-off
     - 0
     - 0
     - 924,083
     - ``release-04.rst``
   * - route-07
     - e798c84
     - GDS with supply pins and views, whole sign-off in the working build,
       SIGNOFF PASS; the rail piece check failed to read the new DEF
     - +0.643 at sign-off
     - 0
     - +0.059 at sign-off
     - 0
     - 0
     - 924,083
     - ``release-1.0.rst``
   * - release-1.0
     - a2351c2
     - GDS and views, whole sign-off with ``--release`` from a clean
       checkout, SIGNOFF PASS with nothing pending, every project check
       passed
     - +0.643 at sign-off
     - 0
     - +0.059 at sign-off
     - 0
     - 0
     - 924,083
     - ``release-1.0.rst``
   * - kit-libraries
     - ef64fc1
     - Timing checks of the release-1.0 layout with the kit's current cell
       libraries, all passed
     - +0.384 at sign-off
     - 0
     - +0.032 at sign-off
     - 0
     - 0
     - 924,083
     - ``release-1.0.rst``
   * - eco-01, try 1
     - uncommitted draft of the stage in b286289
     - ECO stage stopped before any edit: no data input found at
       ``res_data_q[2]``, behind a repair buffer
     -
     -
     -
     -
     -
     -
     - ``eco-01.rst``
   * - eco-01, try 2
     - uncommitted draft of the stage in b286289
     - ECO routed, then discarded: the enable taken for data on some bits
       (fan-out 11 against 8), and nets named as their cells
     -
     -
     -
     -
     -
     -
     - ``eco-01.rst``
   * - eco-01
     - b286289
     - ECO on the routed release 1.0: 70 cells added, none moved or
       removed; sign-off's logic, timing, layout and deck checks all passed
     - +0.648 at sign-off
     - 0
     - +0.059 at sign-off
     - 0
     - 0
     - 924,769
     - ``eco-01.rst``
   * - record-1.1
     - b286289
     - Whole sign-off of both levels with ``--record`` and the SRAM access
       power, SIGNOFF PASS at ``cma_top`` and ``cma_top_eco``; every project
       check passed
     - +0.643 (``cma_top``), +0.648 (``cma_top_eco``)
     - 0
     - +0.059, +0.059
     - 0
     - 0
     - 924,083, 924,769
     - ``release-1.1.rst``

   * - release-1.1, try 1
     - e7fea1a
     - Both levels to GDS and views from a clean checkout, SIGNOFF PASS at
       both with ``--release``; ``check-range-bad`` failed without running
       (its folder did not exist)
     - +0.643, +0.648 at sign-off
     - 0
     - +0.059, +0.059 at sign-off
     - 0
     - 0
     - 924,083, 924,769
     - ``release-1.1.rst``
   * - kit-libraries-1.1
     - ac3cc2d
     - Timing checks of both layouts with the kit's current cell libraries,
       all passed
     - +0.384, +0.389 at sign-off
     - 0
     - +0.032, +0.033 at sign-off
     - 0
     - 0
     - 924,083, 924,769
     - ``release-1.1.rst``
   * - release-1.1
     - ac3cc2d
     - Both levels to GDS and views from a clean checkout, whole sign-off of
       each with ``--release``, SIGNOFF PASS at both with nothing pending,
       every project check passed
     - +0.643 (``cma_top``), +0.648 (``cma_top_eco``) at sign-off
     - 0
     - +0.059, +0.059 at sign-off
     - 0
     - 0
     - 924,083, 924,769
     - ``release-1.1.rst``
   * - spare-01, tries 1 to 5
     - uncommitted drafts of the stage before 374a193
     - Spare stage: stopped on an I/O group's centre over a macro row, then on
       instance names at ``write_def``; routed 80 groups with a worst reach
       of 209.7 um and discarded; then stopped on groups without room within
       20 and 40 um of their planned centres
     -
     -
     -
     -
     -
     -
     - ``spare-01.rst``
   * - spare-01
     - ae59926
     - Spare stage on the routed release 1.1: 90 groups, 1,480 cells, worst
       reach 187.7 um, 509 nets rerouted; sign-off at ``cma_top_spare`` with
       every check passed but ``record``
     - +0.292 in the stage, +0.648 at sign-off
     - 0
     - +0.039 in the stage, +0.058 at sign-off
     - 0
     - 0
     - 948,828
     - ``spare-01.rst``
   * - record-1.2
     - ae59926, recorded in 9fef281
     - Sign-off of ``cma_top_spare`` in the working build with ``--record``,
       SIGNOFF PASS with 31 checks passed, and its figures written to
       ``signoff.csv``
     - +0.648 at sign-off
     - 0
     - +0.058 at sign-off
     - 0
     - 0
     - 948,828
     - ``spare-01.rst``
   * - kit-libraries-1.2
     - 9fef281
     - Timing checks of the spare layout with the kit's current cell
       libraries, all passed
     - +0.389 at sign-off
     - 0
     - +0.007 at sign-off
     - 0
     - 0
     - 948,828
     - ``release-1.2.rst``
   * - release-1.2
     - dabd0f3
     - The three levels to GDS and views from a clean checkout, whole
       sign-off of each with ``--release``, SIGNOFF PASS at all three with
       nothing pending, every project check passed
     - +0.643, +0.648, +0.648 at sign-off
     - 0
     - +0.059, +0.059, +0.058 at sign-off
     - 0
     - 0
     - 924,083, 924,769, 948,828
     - ``release-1.2.rst``
   * - metal-01, tries 1 to 4
     - uncommitted drafts of the stage before 7cb60a6
     - Metal-only stage: the select taken from the port buffer 990 um away;
       stopped on a list search; a tie net with 9 pins; the multiplexer
       pushed to group g06, 208.9 um away. Each discarded
     -
     -
     -
     -
     -
     -
     - ``metal-01.rst``
   * - metal-01
     - 7cb60a6 (stage), run at 1d4c0b2
     - Metal-only stage on the routed release 1.2: 1 spare and 5 tie pins
       used, 7 nets rerouted and 1 added, no cell changed, the same DEF on
       two runs; sign-off at ``cma_top_metal`` with every check passed but
       ``record``
     - +0.292 in the stage, +0.648 at sign-off
     - 0
     - +0.039 in the stage, +0.058 at sign-off
     - 0
     - 0
     - 948,828
     - ``metal-01.rst``
   * - record-1.3
     - 1d4c0b2, recorded in d14c252
     - Sign-off of ``cma_top_metal`` in the working build with
       ``--record``, SIGNOFF PASS with 31 checks passed, and its figures
       written to ``signoff.csv``
     - +0.648 at sign-off
     - 0
     - +0.058 at sign-off
     - 0
     - 0
     - 948,828
     - ``metal-01.rst``
   * - release-1.3
     - f3e22a8
     - The four levels to GDS and views from a clean checkout, whole
       sign-off of each with ``--release``, SIGNOFF PASS at all four with
       nothing pending, every project check passed
     - +0.643, +0.648, +0.648, +0.648 at sign-off
     - 0
     - +0.059, +0.059, +0.058, +0.058 at sign-off
     - 0
     - 0
     - 924,083, 924,769, 948,828, 948,828
     - ``release-1.3.rst``
   * - kit-libraries-1.3
     - f3e22a8
     - Timing checks of the metal-only layout of run release-1.3 with the
       kit's current cell libraries, all passed
     - +0.389 at sign-off
     - 0
     - +0.007 at sign-off
     - 0
     - 0
     - 948,828
     - ``release-1.3.rst``
   * - power-01
     - uncommitted, on 129c9bc (scripts as committed in ec853cb)
     - Power breakdown of run release-1.3's ``cma_top_metal`` by group, unit,
       clock rule, buffer size, clock gate and enable register; the groups
       add up to its 68.21 mW
     - 
     - 
     - 
     - 
     - 
     - 948,828
     - ``power-01.rst``
   * - tree-01
     - uncommitted, on 129c9bc
     - Clock tree of release 2.0 on the twice-patched RTL, to GDS;
       ``--only power`` and ``--only timing``, all passed; 62.30 mW
     - +0.795 at sign-off
     - 0
     - +0.040 at sign-off
     - 0
     - 0
     - 
     - ``lp-01.rst``
   * - lp-01
     - uncommitted, on 129c9bc
     - Gated RTL with the new tree, to GDS without the recovery;
       ``--only power,timing``: 45.02 mW, electrical failed (a tap with 9
       loads); outline too small
     - +0.651 at sign-off
     - 0
     - +0.011 at sign-off
     - 0
     - 0
     - 
     - ``lp-01.rst``
   * - lp-02
     - uncommitted, on f678f5f
     - With the split of clock nets over the limit and the recovery, to GDS;
       ``--only power,timing``: 44.51 mW, all passed; outline too small
     - +0.486 at sign-off
     - 0
     - +0.024 at sign-off
     - 0
     - 0
     - 
     - ``lp-01.rst``
   * - lp-03
     - uncommitted, on f678f5f
     - On the outline of release 1.3, whole sign-off of ``cma_top_lp``: 29
       checks passed, frozen (2 TopVia1 vias) and electrical (one load 1%
       over) failed; 44.16 mW
     - +0.484 at sign-off
     - 0
     - +0.047 at sign-off
     - 0
     - 0
     - 
     - ``lp-01.rst``
   * - lp-04
     - a0b0b55
     - With the supply vias of release 1.3, the sized spare leaves and the
       recovery's load margin, whole sign-off of ``cma_top_lp`` with
       ``--record``: SIGNOFF PASS, 31 checks passed; 44.18 mW
     - +0.446 at sign-off
     - 0
     - +0.043 at sign-off
     - 0
     - 0
     - 872,458
     - ``lp-01.rst``
   * - release-2.0
     - 9f79f66
     - The five levels to GDS and views from a clean checkout, whole
       sign-off of each with ``--release``, SIGNOFF PASS at all five, the
       kit-library run of ``cma_top_lp`` with its goals met, and the
       project's checks (every one passed but the rule of ``check-kit-timing-bad``, corrected in 90f9689)
     - +0.643, +0.648, +0.648, +0.648, +0.446 at sign-off
     - 0
     - +0.059, +0.059, +0.058, +0.058, +0.043 at sign-off
     - 0
     - 0
     - 924,083, 924,769, 948,828, 948,828, 872,458
     - ``release-2.0.rst``
   * - kit-libraries-2.0
     - 9f79f66
     - Timing checks and goals of ``cma_top_lp`` in run release-2.0 with the
       kit's current cell libraries, all passed, both goals met
     - +0.255 at sign-off
     - 0
     - +0.022 at sign-off
     - 0
     - 0
     - 872,458
     - ``release-2.0.rst``
   * - antenna-2.0
     - 9f79f66
     - The kit's own KLayout antenna deck and the stricter copy, each once on
       the GDS of release 2.0 (the same sum in run release-2.0 and run
       lp-04): 0 markers in 31 categories each, in about 13 minutes each
     - 
     - 
     - 
     - 
     - 
     - 872,458
     - ``release-2.0.rst``
   * - trunk-trials
     - uncommitted, on 8da673f
     - The supply-via stage of release 2.0 on the recovered database of run
       lp-04 in a scratch folder: put-back pads held clear (8 narrow pieces
       left), supply metal near each piece held too (8 to 6 pieces in four
       rounds), macro edges held locally as well (8 to 3; the SRAM stubs
       moved along the row), and a stage that widened or dropped the pieces
       by editing the wires (1 widened, 5 left, 14 wiring faults): all
       dropped for the stage of lp-05
     - 
     - 
     - 
     - 0
     - 14 wiring faults in the last trial
     - 
     - ``lp-01.rst``
   * - lp-05
     - 8795175
     - The trunk nets with default-width pieces routed again with the
       places that kept them from the rule held clear (8, 1, 0 pieces in
       three rounds), to GDS; whole sign-off of ``cma_top_lp`` with
       ``--record``: SIGNOFF PASS, 31 checks passed; 44.18 mW; the trunk
       check passes with no open item
     - +0.446 at sign-off
     - 0
     - +0.043 at sign-off
     - 0
     - 0
     - 872,458
     - ``lp-01.rst``
   * - antenna-2.0-2
     - 8795175
     - The kit's own KLayout antenna deck and the stricter copy, each once on
       the GDS of run lp-05 (sum 260f1982...): 0 markers in 31 categories
       each, in 12.7 and 11.0 minutes
     - 
     - 
     - 
     - 
     - 
     - 872,458
     - ``release-2.0.rst``
   * - release-2.0-2
     - 8795175
     - The five levels to GDS and views from a clean checkout, whole
       sign-off of each with ``--release``, SIGNOFF PASS at all five, the
       kit-library run of ``cma_top_lp`` with its goals met, and every
       project check passed; the goal exited 0 in 2 h 1 min
     - +0.643, +0.648, +0.648, +0.648, +0.446 at sign-off
     - 0
     - +0.059, +0.059, +0.058, +0.058, +0.043 at sign-off
     - 0
     - 0
     - 924,083, 924,769, 948,828, 948,828, 872,458
     - ``release-2.0.rst``
   * - kit-libraries-2.0-2
     - 8795175
     - Timing checks and goals of ``cma_top_lp`` in run release-2.0-2 with
       the kit's current cell libraries, all passed, both goals met
     - +0.255 at sign-off
     - 0
     - +0.022 at sign-off
     - 0
     - 0
     - 872,458
     - ``release-2.0.rst``
   * - speed-01
     - a3efa34
     - Routed release 2.0 (DEF deff2bfd...) timed by the sign-off at
       6.25 ns, ``--only timing``; setup ends sorted by path group with
       ``scripts/timing_groups.tcl``: 1,224 ends missed, six groups
     - -0.576 at sign-off, -0.767 with the kit's current libraries
     - -311.7
     - 
     - 
     - 
     - 872,458
     - ``speed-01.rst``
   * - fast-01
     - 7213af3
     - Release 3.0 to GDS at 6.25 ns: 30 gates cloned into 202 copies, 14
       delay buffers, 23 reserved spare leaves; ``--only timing`` on
       ``cma_top_fast`` and its kit-library configuration
     - +0.307 at sign-off, +0.221 kit
     - 0
     - +0.010 at sign-off, -0.018 kit (3 scan links from stage 2 to 3)
     - 1 track at global route
     - 0
     - 
     - ``speed-01.rst``
   * - fast-02
     - 7213af3
     - As fast-01 with the bands delayed to the nearest 0.2 ns
     - +0.304, +0.220 kit
     - 0
     - +0.018, -0.007 kit (9 paths into ``u_stage3.u_bank_ctrl.din``)
     - 
     - 0
     - 
     - ``speed-01.rst``
   * - fast-03
     - 7213af3
     - As fast-02 with a hold ECO of 0.06 ns after the supply-via stage
     - +0.304, +0.228 kit
     - 0
     - +0.035, +0.007 kit
     - 
     - 0
     - 
     - ``speed-01.rst``
   * - fast-04
     - 7213af3
     - Hold ECO margin 0.10 ns, 369 cells; the layout that release 3.0
       keeps (GDS c4e41074...)
     - +0.304, +0.227 kit
     - 0
     - +0.082, +0.058 kit
     - 
     - 0
     - 904,776
     - ``speed-01.rst``
   * - antenna-3.0
     - cb80b65
     - The kit's own KLayout antenna deck and the stricter copy, each once on
       the GDS of run fast-04 (sum c4e41074...): 0 markers in 31 categories
       each, in 15.2 and 13.5 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - fastdev-2
     - 7213af3
     - Whole sign-off of ``cma_top_fast`` on the layout of run fast-04 but
       for the testbench, coverage, mutants and gate simulation: every group
       run passed but goals, which lacked the bench's figures; then ``make
       fast-checks`` on it, all passed after the clock figures learned to
       count unloaded drivers apart (00933b7)
     - +0.304 at sign-off
     - 0
     - +0.082 at sign-off
     - 0
     - 0
     - 904,776
     - ``speed-01.rst``
   * - fastdev-3
     - cb80b65
     - Whole sign-off of ``cma_top_fast`` on the layout of run fast-04: 31
       checks passed, mutants 96.7% and 75% (survivors 30, 93, 94, 104,
       105, 110), 53.41 mW; record failed, since ``signoff.csv`` had no row
       for the level
     - +0.304 at sign-off
     - 0
     - +0.082 at sign-off
     - 0
     - 0
     - 904,776
     - ``speed-01.rst``
   * - fastrec
     - cb80b65
     - ``--only bench,size,placement,routing,timing,power --record`` on the
       same build: the 18 figures of ``cma_top_fast`` written to
       ``signoff.csv``
     - +0.304 at sign-off
     - 0
     - +0.082 at sign-off
     - 
     - 
     - 904,776
     - 
   * - release-3.0
     - 43b083f
     - Clean checkout, ``make signoff SIGNOFF_FLAGS=--release``: stopped
       after 12 minutes at the supply tap check, which read the taps from
       ``cma_top.common.toml`` (corrected in c24f90a); no sign-off ran
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release-3.0.rst``
   * - release-3.0-2
     - c24f90a
     - The six levels to GDS and views from a clean checkout, whole sign-off
       of each with ``--release``: SIGNOFF PASS at all six, both kit-library
       runs with their goals met, every project check passed but ``make
       equivalence-fast`` (INCONCLUSIVE); the goal exited 2 after 2 h 31 min
     - +0.643, +0.648, +0.648, +0.648, +0.446, +0.304 at sign-off
     - 0
     - +0.059, +0.059, +0.058, +0.058, +0.043, +0.082 at sign-off
     - 0
     - 0
     - 924,083, 924,769, 948,828, 948,828, 872,458, 904,776
     - ``release-3.0.rst``
   * - kit-libraries-3.0-2
     - c24f90a
     - Timing checks and goals of ``cma_top_lp`` and ``cma_top_fast`` in run
       release-3.0-2 with the kit's current cell libraries, both goals met
       at each
     - +0.255, +0.227 at sign-off
     - 0
     - +0.022, +0.058 at sign-off
     - 0
     - 0
     - 872,458, 904,776
     - ``release-3.0.rst``
   * - eq-fast-2
     - 9fe3f6d
     - ``make equivalence-fast`` with the gate copies folded into their gates
       after the fold's check, on the netlist of run release-3.0-2 (equal to
       run fast-04's): EQUIVALENT in 11 s; ``make
       equivalence-fast-merge-bad`` failed the copy with another enable
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release-3.0.rst``
   * - ci-3.0
     - 19c08bd
     - ``.ci/run`` on a clean checkout with an empty home: CI PASS in 972 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - fastdev-1
     - 7213af3
     - Sign-off of ``cma_top_fast`` on run fast-04's layout, stopped by hand:
       the netlist reader of ``rtl``, ``structure``, ``crossings`` and
       ``equiv`` refused ``clk_spare_leaf_g06``, a net named as its buffer
       (net renamed ``clk_spare_leaf_<group>_out`` in 00933b7)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-restore
     - 7213af3
     - ``make fast-views`` with the flow's constraints overridden rebuilt
       release 2.0's synthesis and stages 1 to 6 under the 6.25 ns SDC; stopped
       in its clock tree stage, then ``make lp-gds`` rebuilt release 2.0 under
       its own SDC to DEF deff2bfd... again (views now take ``VIEW_SDC``,
       00933b7)
     - 
     - 
     - 
     - 
     - 
     - 872,458
     - 
   * - ci-3.0-0
     - 43b083f
     - ``.ci/run`` on a clean checkout, stopped by hand once release-3.0 had
       shown the supply tap check's fault, which CI also runs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-3.0-3
     - 66c991d
     - The six levels to GDS and views from a clean checkout, whole sign-off
       of each with ``--release``: SIGNOFF PASS at all six, both kit-library
       runs with their goals met, every project check passed, the folded
       equivalence of release 3.0 included (76 copies folded, EQUIVALENT);
       the goal exited 0 after 2 h 27 min, with every GDS and view at its
       committed sum
     - +0.643, +0.648, +0.648, +0.648, +0.446, +0.304 at sign-off
     - 0
     - +0.059, +0.059, +0.058, +0.058, +0.043, +0.082 at sign-off
     - 0
     - 0
     - 924,083, 924,769, 948,828, 948,828, 872,458, 904,776
     - ``release-3.0.rst``
   * - kit-libraries-3.0-3
     - 66c991d
     - Timing checks and goals of ``cma_top_lp`` and ``cma_top_fast`` in run
       release-3.0-3 with the kit's current cell libraries, both goals met
       at each
     - +0.255, +0.227 at sign-off
     - 0
     - +0.022, +0.058 at sign-off
     - 0
     - 0
     - 872,458, 904,776
     - ``release-3.0.rst``
   * - ci-3.0-3
     - 2afa113
     - ``.ci/run`` on a clean checkout with an empty home: CI PASS in 1,134 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - wait-01
     - 4a220a2
     - ``make post-reset-wait``: the testbench's three wait runs on the
       release 2.0 RTL at 6.25 ns and 7.272 ns all passed; both resets
       together ignored 35 to 42 and 31 to 37 cycles
     - 
     - 
     - 
     - 
     - 
     - 
     - ``wait-01.rst``
   * - ci-3.0-4
     - 9e7ba11
     - ``.ci/run`` on a clean checkout with an empty home: CI PASS in 1,050 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
