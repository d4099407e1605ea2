lp-01: the layout of release 2.0, from the clock tree trials to the last run before release
===========================================================================================

Release 2.0 is laid out anew from the gated RTL (``doc/plan.rst``, Peak
power recovery). The runs below led to the flow that ``make lp-gds`` runs.
Each power figure is the sign-off's ``power_mw`` at the typical corner in the
workload, with the SRAM access estimate, from ``signoff run --only
power,timing`` on a configuration of the same files unless a row says
otherwise. Release 1.3 draws 68.21 mW (run release-1.3).

Clock tree options. On the placement of the twice-patched RTL, the clock tree
stage was first run with the tree builder's own choice of cells and then with
other options, each judged by the clock group of an estimate at the slow
corner with default activity. Release 1.0's tree reads 13.2 mW there.

.. list-table::
   :header-rows: 1

   * - Options
     - Clock group (mW)
     - Band latency (ns)
     - Result
   * - ``-buf_list`` of the 2x, 4x and 8x buffers, span limit 60 um
     - 17.7
     - 1.7 to 2.5
     - 1,259 leaves and branches on ``sg13g2_buf_16``: the tree builder
       sized the cells up past its list
   * - the same list, ``sg13g2_buf_16`` out of use
     - 12.4
     - 1.5 to 2.5
     - 
   * - 2x and 4x buffers alone, 8x and 16x out of use
     - 10.0
     - 2.3 to 3.2
     - lowest power, but 0.6 to 1.2 ns more insertion delay
   * - 2x to 8x, slew aim 0.3 ns
     - 10.7
     - 1.2 to 1.7
     - band skew 86 to 138 ps
   * - 2x to 8x, slew aim 0.25 ns
     - 10.5
     - 1.2 to 1.8
     - taken, and the aim later lowered to 0.22 ns for the typical corner's
       150 ps
   * - 2x to 8x, slew aim 0.3 ns, span limit 50 um
     - 12.4
     - 1.3 to 1.8
     - a span limit made the tree larger

Run tree-01. The new clock tree alone, on the twice-patched RTL, through
routing and the ECO stage of release 1.0: 62.30 mW, clock network 15.64 mW
against 21.32 mW in release 1.3, registers 29.29 mW, logic 15.34 mW. Timing
at the sign-off: setup +0.795 ns, hold +0.040 ns, all timing checks passed.

Run lp-01. The gated RTL with the new tree and no recovery: 45.02 mW, clock
network 10.20 mW, registers 18.41 mW, logic 14.39 mW. The electrical check
failed on one pin, ``clk_tap_stage2/X`` with 9 loads against the limit of 8:
the tree builder had hung 9 buffers on a tap that the stage places itself.
The stage now splits any clock net over the limit behind two buffers.

Run lp-02. With the split and the recovery stage: 44.51 mW, so the recovery
saved 0.51 mW. Setup +0.486 ns and hold +0.024 ns at the sign-off, and +0.238
ns and +0.009 ns with the kit's current libraries (``--only timing,goals`` on
the kit-library configuration, both goals met). The first try of the recovery
stopped on 2 load violations that its repair on routed wires left; it now
repairs for up to three rounds. This run and lp-01 had a smaller outline,
2,163.36 x 1,546.02 um, because the floorplan derives the outline from the
netlist's area and the gated netlist is smaller. The floorplan now takes the
core area that release 1.0 derived (``FLOW_CORE_AREA``), and gives the
outline of releases 1.0 to 1.3; release 1.0's floorplan DEF from the same
script is unchanged (sum 37abbd8b8...).

Run lp-03. The whole sign-off of ``cma_top_lp`` on the kept outline: 44.16
mW, IR drop 0.287%, setup +0.484 ns, hold +0.047 ns, and 29 checks passed.
Two failed:

.. code-block:: text

   fail layer/TopMetal1: 2 changes: VDD (via5_6_6000_440_1_4_840_840 new at 560.08 279.72), VSS (via5_6_6000_440_1_4_840_840 new at 1710.08 1266.3)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer26738/X 303.9 fF (at most 300)

The ECO stage takes rail via stacks out where the clock trunk runs beside
them, so the vias to the TopMetal1 straps followed each release's trunk.
``flow/lp/supply_vias.tcl`` now takes out the vias to TopMetal1 that release
1.3 does not have and puts back those it has, routing the nets that a
put-back pad touches again (3 taken out, 6 put back, 9 nets rerouted). The
over-load was on a net that the flow's own extraction read under the limit,
so the recovery now repairs loads and slews to a tenth under their limits.

Trunk rule. The ECO stage of release 1.0 took 5 rail stacks off the trunk of
release 2.0 and left 3 narrow trunk wires after its four rounds, and the
rerouting round the put-back vias left 3 more nets with narrow pieces: 6
nets with 12 pieces of 0.2 to 0.3 um at the default width. A trial that
routed each such net again with the signal nets beside it, for three
rounds, went from 14 pieces to 23, 8 and 11, and was dropped. The pieces are
listed as an open item of release 2.0 (``clock_trunk_narrow`` in
``signoff/pending``), which ``make check-clock-trunk`` holds to the exact
count, and ``make check-clock-trunk-narrow-bad`` shows it failing on a count
one short.

Spare leaves. The clock tree stage first sized the leaves that it found
nearest each group, which were not always those that the spare list names
(a net into a clock gate's clock pin counted as a register leaf). It now
takes the groups' centres that the spare stage records and the same leaf
rule as the list, and sizes exactly the 80 listed leaves: 34 stay on
``sg13g2_buf_2``, 43 on ``sg13g2_buf_4`` and 3 go to ``sg13g2_buf_8``. With
most stage registers behind gates, 19 of the 80 groups have their nearest
free-running leaf with a load to spare more than 200 um away, at worst 588.9
um (group g36).

Run lp-04. The whole sign-off of ``cma_top_lp`` on the files of commit
a0b0b55, with ``--record``, which wrote the level's row of ``signoff.csv``:
SIGNOFF PASS, 31 checks passed. Power 44.18 mW, IR drop 0.294% (VDD) at
peak, setup +0.446 ns, hold +0.201 ns slow and +0.043 ns fast, mean ``clk``
insertion delay 1.863 ns at the slow corner (2.027 ns in release 1.3) and
0.571 ns of register skew (0.188 ns). The kit-library configuration with
``--only timing,goals`` gave setup +0.255 ns and hold +0.022 ns, both goals
met. The project's checks then failed twice on faults of their own:

- The floorplan check held the start to 52% utilization, which the gated
  netlist cannot meet in the kept core (50.42%). A release in an earlier
  footprint now has its kept core area checked instead (9f79f66).
- The view comparison took paths that start at the registers
  ``in_sample_q[*]``, whose names begin like the ``in_sample`` ports, as
  input paths, and so read the input hold of the sign-off 100 ps low (0.204
  against 0.307 ns), below the views' 0.305 ns. It now takes ports alone
  (961a15f). On releases 1.0 to 1.3 the ports' own paths were the worst, so
  their figures do not change.

The rest passed: current density (worst Metal1 rail 0.170 mA/um), rail
pieces, the trunk (its narrow pieces listed), scan shift through the nine
chains, the reset runs, figures, state checks, SRAM access power, the spare
reach (worst 185.9 um) and the bad input of each.

Run lp-05. The narrow trunk pieces of run lp-04 were read one by one
(``flow/lp/supply_vias.tcl`` on the same recovered database, in a scratch
folder). Two kinds stood:

- Five stubs of 0.12 um on Metal4 where the trunk drops from Metal5 just
  above an SRAM row (``clknet_0__00836_`` at y = 693.84 um over
  ``u_stage2.u_bank_b_lo``, ``clknet_0__00799_`` and ``clknet_0__00786_``
  at y = 1,155.06 um over ``u_stage3.u_bank_b_lo``). The wide wire began
  0.12 um above the via, 0.42 um from the macro's outline, and the router
  wrote the piece between at the default width, 0.40 um from it. Routing the
  nets again with the metal round them held clear only moved the drop along
  the row (x = 1,023, 1,025, 1,029 um in three rounds).
- Jogs of ``clk_band_stage3`` round TopVia1 pads that the supply-via stage
  puts back at (1,080.08, 1,277.64) and beside the kept stack at (1,060.08,
  1,277.64), and two Metal4 stubs beside the pads put back at (930.08,
  442.26) and (550.08, 396.90). The router keeps the rule's spacing by
  stepping aside on a default-width wire and does not detour.

A stage that widened or dropped the pieces by editing the wires was tried
and dropped: the widened Metal4 stubs come within 0.30 um of the macro
outline, a jog widened to one side breaks the joints that the router's
wiring check follows (14 faults on ``clk_band_stage3``), and dropping a
covered stub would leave the via pad 0.355 um from the macro.

The supply-via stage now holds the put-back pads clear while it routes the
touched nets again, and then routes each trunk net that keeps a piece at
the default width away from its pins again, for up to four rounds, with
routing blockages (grown by the layer's spacing) over the spot of each
piece, the part of any supply metal within a micron of it, and the whole
edge of an SRAM within four spacings of it on Metal3 and Metal4. Round 1
found the 8 pieces that the put-back routing left, round 2 one new stub
(``clknet_0__00799_`` at 1,155.74 um) and round 3 none; 20 blockages were
taken out again, and the router then counted no violation and its wiring
check no fault (commit 8795175). The trunk check now passes with no open
item for release 2.0: 748 trunk nets, 82 into clock gates, every piece on
Metal3 to Metal5 at double width away from the pins.

The whole sign-off of ``cma_top_lp`` on these files, with ``--record``,
wrote the level's rows of ``signoff.csv``: SIGNOFF PASS, figures below. The
routed DEF changed (sum deff2bfd...), and with it the GDS (260f1982...),
the SPEF files, both Liberty views (the fast ``clk`` arc by up to 9 ps) and
the fast-corner SDC files; the netlist did not change.

.. code-block:: text

   SIGNOFF PASS cma_top_lp: 31 passed; not applicable: levels, faults, record
   power_mw=44.176 setup_slack_ns=0.4464 hold_slack_ns=0.042736 wire_length_um=3.2031e+06

Against run lp-04: power 44.1762 to 44.1764 mW, setup +0.446375 to
+0.446404 ns, wire 3,203,140 to 3,203,130 um. The kit-library configuration
with ``--only timing,goals`` gave setup +0.255 ns and hold +0.022 ns, both
goals met, and ``make lp-checks`` passed every check and bad input, the new
trunk bad case among them (a 3 um default-width piece added to
``clk_trunk`` on Metal4 fails as ``clk_trunk has 1 wire shapes under double
width``).
