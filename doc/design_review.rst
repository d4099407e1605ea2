Design review
=============

The plan was reviewed before design work by reading it against the
requirements alone and working concrete cases through it. Each finding below
has a failing case, and the plan and the specification were changed as stated.
The last column names the testbench run (``+test=NAME``) or the flow run that
covers it. Findings R1 to R5 come from a second review of the plan, after the
specification was first written. Findings 10 to 23 come from the review of the
change from three PEs per stage to two (P = 2), read against the requirements
and the revised specification, with the slots, bank timing, latency, special
cases, floorplan and size worked through again.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - At P = 3 an apply slot of 14 cycles is too short, because PE 0 owns two
       canceller coefficients and needs 16 cycles per sample. A stage then
       takes 48 N + d cycles per block against a block period of 48 N, falls
       behind and overruns.
     - High
     - Adapt slot 30 and apply slot 16 cycles at P = 3. At P = 2 the sample
       slot is 72 cycles, the adapt slot 44 and the apply slot 24, of which
       each PE uses 20. PE 0 owns c_0 and c_1, PE 1 owns c_2 and c_3.
     - ``workload`` (N = 256) and ``short`` (N = 64), each over at least 8
       blocks, with ``cycles_per_sample`` at most 72 and
       ``latency_margin_cycles`` at least 0
   * - 2
     - A change of block length from 256 to 64 in mid-stream. The short block
       fills in 3,072 cycles while stage 1 is busy for 11,776, about 181
       samples find no bank, and the short block leaves about 8,000 cycles
       late.
     - High
     - A shorter length is a restart. Input is discarded and counted until all
       stages are idle, then whole blocks start at the new length. A longer
       length applies from the next block.
     - ``length`` (256, 64, 256), checking the discard count, the restart
       flag and the latency of every processed block
   * - 3
     - Stage 2 disabled in mid-traffic. Gating the whole stage stops its bank
       control, so stage 3 and the residual stop, and an enable register
       behind the same gate never sees the re-enable.
     - High
     - A disabled stage keeps bank control, SRAMs and write path clocked and
       forwards blocks unchanged. The enable travels in the block's tag.
     - ``enable``, disabling and re-enabling each stage in mid-traffic
   * - 4
     - Ring reset alone after an odd number of loads. A toggle-based transfer
       returns to 0, the core sees an edge and loads the defaults. After a
       core reset with an even count no edge is seen and no reload happens.
     - High
     - Four-phase request and acknowledge. A ring reset only lowers the
       request. After its own reset the core asks for one transfer.
     - ``ring_reset`` and ``core_reset``, after odd and even numbers of loads,
       with a strobe or a load in the first cycle after each reset
   * - 5
     - Stage logic only in the strip between macro rows. About 176,000 um2 per
       stage in a 232,000 um2 strip is 76% before the tree, while the west
       corridor is nearly empty.
     - High
     - West channel narrowed to about 200 um, each stage's logic extended west
       of its macros over the band's full height (about 41%).
     - Floorplan check, each stage region at most 65% at placement, and the
       placed layout picture in ``runs/``
   * - 6
     - The tap line cleared only at the start of a block. The apply pass then
       sees x(N-1) and x(N-2) of the adapt pass, so y(0), y(1) and their
       residuals are wrong in every block.
     - Medium
     - The tap line is cleared at the start of each pass.
     - Every run compares the first two captured and residual samples of each
       block with the model
   * - 7
     - SRAM hold. ``A_DIN`` needs 1.08 to 1.25 ns of hold at the slow corner.
       With balanced clocks that is up to 576 pins of hold fixing beside the
       macros.
     - Medium
     - Macro clock pins about 0.9 ns early (useful skew), which also gives the
       read path that margin.
     - Sign-off hold at the slow and fast corners, and the count of hold
       buffers in the run record
   * - 8
     - Broadcast values registered again inside each PE add two cycles to the
       adapt loop, which then does not fit at L = 2.
     - Medium
     - The producer writes one copy of its output register per PE, with no
       extra stage, and the multiplier is a single register stage. At P = 2
       the loop takes 36 of the 44 adapt cycles at L = 1, and 40 at L = 2.
     - Synthesis timing of the multiplier path, and the assertion in
       ``pe`` that each update lands before the next filter starts
   * - 9
     - P = 2. The adapt loop needs 36 cycles against an adapt slot of 32.
     - Withdrawn
     - Wrong case. It held the adapt slot at 32 cycles, while at P = 2 the
       sample slot grows to 72 cycles and the adapt slot grows with it. P is
       now 2 (findings 10 to 23).
     - The slot tables of the specification
   * - R1
     - Re-enabling a stage emptied both of its banks. A block already written
       into the other bank was lost, with no flag set, at a legal input rate.
     - High
     - Settings, the enable among them, travel with each block. Re-enable keeps
       both banks, and the stage starts the next enabled block from the
       initial weights.
     - ``enable``, which counts every block at ``res_data``
   * - R2
     - The block at which new steps, modulus and enables take effect was not
       defined. Each stage could change at its own block boundary, so that
       stages process the same block with different settings.
     - Medium
     - The pending settings are copied into the block's tag at its first
       accepted sample, and each stage uses the tag of the block it processes.
     - ``config``, a load in mid-block, compared bit for bit with the model
   * - R3
     - A ring reset during a transfer. The core's synchronizer has already seen
       the request, and the held words clear while they are captured, so the
       core takes a mixture of old and reset values.
     - High
     - The held words have no reset and are written only while request and
       acknowledge are both low.
     - ``ring_reset``, with the reset placed at several offsets just after a
       load
   * - R4
     - After a core reset alone the first block starts before the ring's
       configuration has arrived, so it runs with reset settings and its
       weights carry over.
     - Medium
     - After a core reset, strobes are ignored and counted until the requested
       transfer is captured.
     - ``core_reset``, with a strobe in the first cycle after the reset
   * - R5
     - Activity averaged over the whole workload run includes the pipeline's
       fill and drain, where stages idle, and understates the peak current by
       about a quarter.
     - Medium
     - Power is taken over whole block periods in which all three stages
       process, given by the workload run as ``power_from_ns`` and
       ``power_to_ns``.
     - Sign-off power and IR with that window, and the current density
       report
   * - 10
     - Outline at P = 2. A core of 2,180 x 1,490 um is 1.46:1, and a stack of
       three bands of 463 um over a 100 um I/O band cannot meet both 52% and
       1.4:1.
     - Medium
     - The die, not the core, has the 1.4:1 aspect, and the floorplan script
       derives the outline from the netlist at 52% (3.25 mm2 of core by the
       estimate).
     - Floorplan check of aspect and starting utilization, and the outline in
       ``runs/freeze.rst``
   * - 11
     - Rows 1, 8 and 9 of this table still quoted 48 cycles, 28 of 30 and c_0
       with c_3 on PE 0. A testbench written from row 1 expects 48 cycles per
       sample and fails against input every 72 cycles.
     - Medium
     - Rows 1, 8 and 9 carry the P = 2 figures. The specification states that
       the requirements' 32-cycle adapt slot is the adapt share at P = 3.
     - ``workload``, ``cycles_per_sample`` at most 72
   * - 12
     - A PE of about 97,000 um2 confined to the half of the strip that faces
       one macro stands at about 75% before the clock tree, which repeats
       finding 5.
     - Low
     - No PE is confined to part of a strip. Any placement guide for a PE is
       sized for 65% at most.
     - Floorplan check of every stage region, and the placed layout picture
   * - 13
     - The opening quoted only the requirements' 32,000 cells against the
       plan's 49,000, and the size table missed 1,200 to 1,600 cells of port
       registers.
     - Low
     - The specification gives both figures, and its size table has a row for
       the port registers and the flat run.
     - ``runs/synth-02.rst``, with its table by unit
   * - 14
     - y in the apply slot. Read as one y register per PE, the combiner's
       y(n) in cycle 14 would replace y(n-1) while the canceller of sample n-1
       still uses it (cycles 15 to 19), so residuals and coefficients would mix
       two samples.
     - High
     - The combiner forms y(n) into a holding register and copies it into the
       PEs' y registers in cycle 11 of the next slot, so the canceller reads
       y(n-1) throughout. The specification now says so.
     - Every run compares each captured and residual sample with the model
       (``workload``, ``random``)
   * - 15
     - The requirements give a 32-cycle adapt slot, and the loop at P = 2 takes
       36 cycles.
     - Medium
     - The specification reads the 32 cycles as the adapt share at P = 3 and
       gives the reason for 44 at P = 2: it covers the loop at L = 1 and L = 2,
       the apply pass needs 20 of its 24 cycles, and 4 cycles per sample are
       left for d.
     - Slot tables, the assertion in ``pe``, and ``workload``
   * - 16
     - SRAM hold. With the macro clock only 0.7 ns early, ``A_DIN`` (1.06 ns of
       hold at the slow corner) misses by about 0.07 ns before OCV against the
       flip-flop's clock-to-output.
     - Medium
     - The specification no longer claims hold without delay cells. The skew
       covers most of the hold and the hold repair the rest.
     - Sign-off hold at the slow and fast corners, and the hold buffers in the
       run record
   * - 17
     - The grid table gave two 26 um Metal5 straps per net in the north
       margin, which need about 106 um against a margin of 75.6 um.
     - Medium
     - The grid has one 26 um strap per net there (the second fell outside the
       die). The table and the power grid script now say one.
     - Sign-off IR drop and ``make check-em`` on the north straps
   * - 18
     - After a core reset alone the core must ask the ring for a transfer, but
       the plan named no signal for it. With the ring idle and no later load,
       the core would discard input for ever.
     - Medium
     - The core's refresh request is set by its reset and crosses into
       ``ring_clk`` through a two-stage synchronizer, and the ring answers
       with a transfer of its current settings. The specification now says so.
     - ``core_reset``, which runs blocks after each reset with no ring load
   * - 19
     - If the status words reset with the core, a core reset while the ring
       captures them gives the ring a mix of old and reset values.
     - Low
     - The status words have no reset and are written only at a capture, as
       the configuration words. The specification now says so.
     - ``core_reset`` and ``ring_reset``, which read the status after each
       reset
   * - 20
     - A disabled stage has its tap line gated, so x(n-1) cannot be forwarded
       from it in apply slot n.
     - Low
     - A disabled stage reads sample n-1 again from its bank and forwards it
       from the read register in cycle 22. The specification now says so.
     - ``enable``
   * - 21
     - The adapt slot table gave overlapping cycle ranges, whose counts did not
       add to the stated 36.
     - Low
     - Inclusive ranges of 0 to 14, 15 to 20 and 21 to 35 at L = 1, with
       14 + L, 4 + 2 L and 14 + L cycles.
     - The assertion in ``pe`` and ``workload``
   * - 22
     - The accumulator bound took 24 products of 2^31, which exceeds 2^35.
     - Low
     - A signed 16 x 16 product is at most 2^30, each PE sums 12 and the
       combiner two PEs, at most 1.5 x 2^34.
     - ``saturation``, which drives full-scale inputs and reaches every
       saturation point
   * - 23
     - Read per square micron of cut, the via current limits would be 28
       (Via1 to Via4) and 5.7 (TopVia1) times lower.
     - Low
     - Not taken, for the reason given below.
     - ``make check-em``

Finding 23 was checked and not taken. It read the current limits of the cut
layers in the technology LEF as per square micron, which would make the via
limits 28 times lower. The SG13G2 process specification (Section 2.15, Maximum
Current Densities) gives Via1 to Via4 as 0.4 mA per via and TopVia1 as 1.4 mA
per via, the same figures as the LEF, so the per-via limits stand.

One note was taken without a failing case. The initial unit weight sits at
tap delay 0, so that y(n) is aligned with x_b(n) for the canceller.

Review of change 1
------------------

Release 1.1 moves -2048 to -2047 on the outputs, as an ECO on the routed
database of release 1.0. The change was read against the requirements and the
released design, working the 14 clamped values, disabled stages, saturation,
resets, scan shift, the frozen layout, the cell count and the sign-off
configuration. The slack into the 14 bit-0 output registers could not be read
from the release 1.0 reports, so the ECO stage reports it before and after the
edit.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 24
     - Copying the resynthesized input cones of the output registers brings
       each bit its own enable multiplexer. The old one then drives nothing:
       removed, it breaks the frozen placement, and kept, it is a dead load.
       Taken over whole vectors, 168 multiplexers and the clamp exceed the
       200-cell target.
     - Medium
     - The clamp cells go between the existing data net and the existing
       multiplexer of the 14 bit-0 registers, by netlist edits, and no cell of
       release 1.0 is removed. Equivalence proves the result against the
       resynthesized patched RTL.
     - ``cma_top_eco`` sign-off: frozen (cells added, moved and removed) and
       equivalence, and ``make equivalence-eco``
   * - 25
     - The locked limits of the ECO level equal those of ``cma_top``, and the
       locked design description names the release 1.0 RTL, so equivalence of
       the ECO level against it fails on 12'h800.
     - Medium
     - The ECO level has its own design description over the patched copy
       (``designs/cma_top_eco.json``), and its own targets as goals on the
       frozen check's figures in ``signoff/cma_top_eco.toml``.
     - ``cma_top_eco`` sign-off: design, equivalence and goals
   * - 26
     - Scan data bypasses the clamp. A walking one in chain 0 makes
       ``res_data[95:84]`` read 12'h800, so "no -2048 on any output" fails in
       shift mode.
     - Low
     - The range is stated for functional mode.
     - ``range`` at the ECO level, and ``make check-scan`` on the ECO netlist
   * - 27
     - With the documents changed only in the patch, the committed interface
       of release 1.1 would still allow -2048 at the outputs.
     - Low
     - The interface document and the specification are edited in place and
       give the range of both releases. Only the locked RTL, model and
       testbench change by patch.
     - This table, and the output range in the interface document

Review of change 2
------------------

Release 1.2 adds tied-off spare cell groups to the routed release 1.1, as an
ECO, so that a later change can be made in the metal and via layers alone. The
change was read against the requirements, the released design, its scripts and
checks, and the sign-off's help, in two independent passes, working the frozen
check, the project's checks, the reach over the floorplan, the cell budget,
the names and the use of a spare in a later change. Structure, unconstrained
endpoints, crossings, clocks and equivalence leave out flip-flops and pins
held constant by tie cells, the tie fanout is within 8, and the area and power
figures hold.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 28
     - The frozen check counts every added flip-flop as a sink of the clock
       tree, whatever drives its clock pin, so 60 groups give 120 added sinks
       and ``clock_tree`` fails at ``cma_top_spare``.
     - High
     - The level lists ``spare_*`` under ``[frozen] except``, with the reason
       that the spares' clock pins are tied low. The tree's own cells stay
       checked.
     - ``cma_top_spare`` sign-off: frozen, 7 of 7 with 152 changes let off
       by the exception
   * - 29
     - The floorplan check counts every ``sg13g2_sdf*`` as a scan flip-flop
       that a chain must hold ("chains hold 7,190 of 7,310"), and the clock
       figures fail on register clock pins with no clock.
     - High
     - Both leave out flip-flops whose clock pin is on a tie net, and print
       how many.
     - ``make check-floorplan`` and ``make figures-clocks`` at the spare
       level (152 left out), with ``make check-floorplan-spare-bad`` (a spare
       flip-flop on a ``clk`` leaf and off the chains) and ``make
       figures-clocks-spare-bad`` (one with an open clock pin), each of which
       fails
   * - 30
     - East of x = 931.68 um cells stand only in the I/O band and three strips
       196.6 um high. A uniform 200 um grid leaves a ``res_data`` port
       register 399.6 um from its nearest group, and the coarsest uniform
       grid that reaches 200 um needs 96 groups and 1,728 cells.
     - Medium
     - Groups by region: a grid west of the macro halos and one row on the
       centre line of each strip and of the east I/O band, then groups added
       where the reach is worst until every cell lies within 190 um.
     - ``make check-spare-reach`` (worst 187.7 um in run spare-01), and
       ``make check-spare-reach-bad`` with one group taken out
   * - 31
     - A clamp like that of change 1 needs a 12-bit compare, which takes two
       general groups for one value, and 12 of the 14 output values stand
       east of x = 1,005 um, where the I/O band holds only a few groups.
     - Medium
     - Each output value also gets an I/O group beside its port registers,
       with two ``nor4``, a ``nand4``, a ``nand2b`` and a ``mux2``.
     - The spare list (``views-spare/cma_top_spares.txt``) and ``make
       check-spare-reach``, which holds every group's cells within 25 um of
       its centre
   * - 32
     - ``spare_<group>_<cell>`` repeats in a group that holds two of a cell,
       so the second instance cannot be created.
     - Low
     - Cells are named ``spare_<group>_<cell><k>``.
     - The spare stage, which stops on a name that exists, and the reach
       check, which reads every name against the list

Neither pass showed whether each group has a leaf net of the ``clk`` tree
nearby with fewer than 8 loads, which a change that uses a spare flip-flop
needs. The spare list names the nearest free-running leaf and the nearest
gated leaf of each group. In run spare-01 the free-running leaf lies within
100 um of the centre for 58 of the 90 groups, and up to 486 um away in the
north-west, where stage 3's logic is behind clock gates.

Review of change 3
------------------

Release 1.3 changes the counting rule of ``dropped`` and adds the
``revision`` field, in the metal and via layers of the routed release 1.2.
The change was read against the requirements, the released interface, the
framing, ring and crossing RTL, the spare list of release 1.2 and the
sign-off's help: the post-reset wait was worked cycle by cycle for each reset
order, the counting rule against the software's alarm, and the ring's replay
after its reset. The change adds no crossing, and the ring path that it
touches had 26.7 ns of setup slack in release 1.2 (run metal-01).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 33
     - Post-reset wait (finding 23). After a core reset with the ring idle,
       the ring's request is already up when ``rst_n`` rises, so strobes are
       ignored at only 5 ``clk`` edges, not 25 to 35. At 72-cycle spacing a
       test of "``dropped`` = 0 after reset" passes release 1.2 in about 13
       runs of 14, and at one strobe per cycle stage 1 overruns after 2N
       accepted strobes, so "0" fails release 1.3 as well.
     - Medium
     - The specification gives the wait for each reset order, derived from
       the RTL and measured. The testbench puts a strobe at every ignored
       edge for each order and ends its bursts before 2N accepted strobes.
     - Runs ``wait_long``, ``wait_pulse``, ``wait_both`` and
       ``reset_access`` of the release 1.3 testbench, and ``burst`` (one
       strobe a cycle, ending before stage 1 overruns). Each passes on
       release 1.3 and fails on release 1.2 (``make check-drop-bad``)
   * - 34
     - Restart (finding 24). A change from 256 to 64 samples discards and
       counts about 730 strobes while the stages drain, so the alarm fires on
       the software's own reconfiguration, and an overrun in that interval
       cannot be told apart.
     - Medium
     - ``dropped`` counts only the strobes of blocks that an overrun discards
       at stage 1, and the restart flag reports restarts.
     - Run ``restart_count`` (``dropped`` = 0 with the restart flag set) and
       run ``overrun_count``, which still counts every strobe of the
       discarded block
   * - 35
     - Replay after a ring reset (finding 25). A load held by the ring's
       reset synchronizer and followed by two shifts is replayed over a zero
       frame, where the field's 1 would belong at bit 18, so a patch that
       sets bit 20 on a replayed load reads ``revision`` = 4 or 2.
     - Low
     - The specification states that the replayed frame reads ``revision`` =
       0 like the rest of that frame. The multiplexer takes the inverted
       first-cycle register of the ring, so bit 20 alone changes.
     - Run ``revision``, with a load in each of the first three edges after
       ``ring_rst_n`` rises and ``revision`` = 4'd1 in every later frame
   * - 36
     - Spare checks (finding 26). The release 1.2 check fails a spare output
       on a net, a spare input off its tie net and a tie net that reaches an
       existing cell, which the change needs.
     - Low
     - At release 1.3 the check takes the used spares and tie pins from the
       spare list of release 1.3 and holds every other spare as before.
     - ``make check-spare-metal``, and ``make check-spare-metal-bad`` with a
       used spare that the list does not name

Review of change 4
------------------

Release 2.0 implements the function of release 1.3 anew, in the footprint of
release 1.3, to draw at most 61.0 mW in the workload. The change was read
against the requirements, the plan, the run records of releases 1.0 to 1.3,
the clock tree stage, the ECO stage, the sign-off configurations and the
kit's Liberty. The recovery's effect on hold and setup was worked through, as
were the guard band's enforcement, the function rule, the chip's view of the
new base, the leaf sizing against later changes and the trunk rule at clock
gates. 61.0 mW is 10.57% below 68.21 mW, the power window of 475,440 to
1,145,630 ns is 92,160 cycles (5 blocks of 256 samples at 72 cycles), and
about 7,200 sinks under a fanout limit of 8 need five levels.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 37
     - Hold after recovery (finding 27). Removing every buffer that no slew,
       load or fanout rule needs also removes the hold buffers of release 1.0
       and those on the SRAM inputs (``A_DIN`` misses by about 0.07 ns
       without them, row 16), with fast hold at +0.058 ns at the sign-off and
       +0.007 ns with the kit's current libraries. Downsizing the logic that
       a register drives speeds its scan-data path, and removing setup
       buffers had no slack condition.
     - High
     - The recovery (``flow/lp/recover.tcl``) is a scripted, timing-driven
       stage. It keeps every hold buffer, found by its origin in the hold
       repair, keeps a change only if setup stays at or above +0.10 ns with
       the kit's current libraries and hold above the repair margin at both
       corners, and repairs hold again at its end.
     - Hold at both corners in the release 2.0 sign-off, and the kit-library
       run of ``cma_top_lp``
   * - 38
     - Guard band (finding 28). A goal on ``setup_slack_ns`` at
       ``cma_top_lp`` reads the sign-off's older libraries, 0.259 ns kinder
       than the kit's current ones in release 1.3, so +0.12 ns there passes
       where the current libraries give about -0.14 ns. The kit-library run
       was ``--only timing``, which leaves goals out, and ran by hand.
     - High
     - ``signoff/cma_top_lp.kit_libraries.toml`` carries goals of +0.10 ns
       setup and 0 hold and no goal that a timing run cannot measure, so it
       restates the level's clocks and port budgets instead of including the
       locked limits. ``make signoff`` runs it with ``--only timing,goals``.
     - ``make signoff`` (kit-library run with goals), ``make
       check-kit-timing`` and ``make check-kit-timing-bad``
   * - 39
     - Trunk rule at clock gates (finding 29). A gate that drives a buffered
       subtree lies above the last branching level, so the net into its clock
       pin must be a trunk net, but the rule assignment and the trunk check
       followed buffers and inverters only. Releases 1.0 to 1.3 each have 15
       such nets at the default rule, 537.3 um of wire.
     - Medium
     - A clock gate whose output branches is a branching node in the release
       2.0 clock tree stage and in ``scripts/check_clock_trunk.tcl``. The
       nets of releases 1.0 to 1.3 stay as routed and are listed as their
       open item.
     - ``make check-clock-trunk`` at every level, ``make
       check-clock-trunk-gate-bad`` (a gate input at the default rule)
   * - 40
     - Leaf sizing (finding 30). Leaves built to just meet the clock slew
       limit of 150 ps at typical fail it when a later change clocks a spare
       flip-flop (2.9 fF and 100 to 486 um of wire) on them, and a
       metal-only change cannot resize a buffer. More gating leaves fewer
       free-running leaves.
     - Medium
     - The clock tree stage hangs a register at each spare group's centre on
       the group's nearest free-running leaf with a load to spare and sizes
       that leaf's buffer until its slew at the slow corner is 0.2 ns or
       less. The spare list names the leaf and its distance for each group.
     - Spare list of release 2.0 (``views-lp/cma_top_spares.txt``) and the
       clock tree stage's log
   * - 41
     - Drop-in (finding 31). The scan chains are stitched anew, so the chip's
       scan patterns no longer fit, the netlist, scan view, SPEF and DEF
       change, and a 0.3 ns change of insertion delay moves the 3.3 ns and
       3.6 ns port budgets in chip terms unless the chip balances its clock
       again.
     - Medium
     - Only the footprint (ports, pins, pin order, outline and TopMetal1) is
       kept. The integration notes list every changed view and the new
       insertion delay against that of release 1.3.
     - Integration notes, Releases; frozen check at ``cma_top_lp``
   * - 42
     - Operand isolation (finding 32). The multiplier operand and product
       registers load in every cycle, so holding them in unused cycles
       changes their next state and fails the register-by-register
       equivalence that the function rule requires.
     - Low
     - Operand isolation is left out of this change.
     - None needed
   * - 43
     - Wording (finding 33). IR drop and the worst Metal1 rail were listed as
       reported figures without targets, although the requirements set both.
     - Low
     - IR drop and current density stay targets at ``cma_top_lp``. Only
       their comparison with release 1.3 is reported.
     - ``make check-em``, ``make check-rail-pieces`` and the sign-off's
       ``ir`` check at ``cma_top_lp``

Review of change 5
------------------

Release 3.0 is the release 2.0 function at 6.25 ns, laid out anew in the
footprint of release 2.0. The change was read against the requirements, the
specification's slot schedule and restart rules, the SRAM data sheet and
Liberty, the port budgets, the power window and the spare rules, together
with the review of release 2.0's layout. The shortfall of release 2.0 at
6.25 ns is about 0.58 ns with the sign-off's libraries and 0.87 ns with the
guard band on the kit's current ones, the block keeps 2.95 ns of the input
budget and 2.65 ns of the output budget, and the SRAM read path keeps about
1.2 ns with the 0.9 ns clock lead.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 44
     - Restart at a deeper pipeline (finding 34). At L = 2 each stage writes
       its last residual at least 2 cycles later, so stage 3 goes idle at
       least 6 cycles later. Where release 2.0's stage 3 goes idle 1 to 6
       cycles before a strobe, a deeper release starts the new block one
       slot later, and a rule that its outputs equal release 2.0's sample for
       sample fails on a correct design.
     - High
     - The timing table gives no reason for the two-stage multiplier
       (run speed-01), so release 3.0 keeps L = 1 and the restart and
       setting rules of release 2.0, which the specification states for
       this grade (160 MHz speed grade, Function and schedule). Outputs are
       checked against the model, not against release 2.0's streams.
     - The ``restart_phase`` run of the release 3.0 testbench, against the
       model
   * - 45
     - SRAM access estimate (finding 35). The shared figure of 0.159 mW per
       macro is derived at 137.5 MHz, and at 160 MHz the same access rate
       draws 0.196 mW, so the peak and the currents that IR and EM scale by
       1.25 would be understated by about 0.3 mW.
     - Low
     - ``signoff/cma_top_fast.toml`` carries 0.186 mW per macro, and the
       137.5 MHz figure stays with the earlier levels' settings
       (``signoff/cma_top.common.toml``).
     - ``make sram-power`` at ``cma_top_fast``
   * - 46
     - Weight fanout (finding 36). Each PE already holds its own weights and
       broadcast registers, so registering the weight operands again would
       add an adapt cycle that no equivalence proof covers.
     - Low
     - No operand select path misses at 6.25 ns, so the select is left as
       it is and no cycle is added.
     - Timing table by path group (runs speed-01 and fast-04); the
       assertion in ``pe``
   * - 47
     - Clocked spare flip-flops (finding 37). Clocking the spares from the
       tree puts 130 to 160 unscanned sinks on it and breaks release 1.2's
       rule that every spare input is tied.
     - Low
     - The clock tree stage reserves a free-running leaf with no load at
       each spare group that has none within 180 um. The spares stay
       unclocked and tied.
     - ``make check-fast-spare-reach`` with the leaf distance of every group,
       and ``make check-fast-spare-reach-bad`` on release 2.0's list
   * - 48
     - Trunk spacing. The specification asks for double width and spacing on
       the trunk, but the trunk check measured width alone, and the sign-off
       holds a net with a rule to the LEF spacing.
     - Medium
     - The trunk check measures each trunk piece's clearance to the nearest
       shape of another net on its layer against the rule's spacing.
       Releases 1.0 to 1.3 miss on 20 pieces of 7 gate-input nets (0.215 um
       at worst), listed as ``clock_trunk_spacing``, since they are not
       routed again. Releases 2.0 and 3.0 keep 0.420 um.
     - ``make check-clock-trunk`` at every level, ``make
       check-clock-trunk-spacing-bad`` (a signal wire 0.300 um from
       ``clk_trunk``)
   * - 49
     - Settings held by a stage (survivor 93). No run changed the settings
       while a stage held a block, so inverting the enable of stage 3's tag
       gate left every output unchanged.
     - Medium
     - The ``block_settings`` run changes the settings at every block of a
       sustained stream and checks each block against the model with its
       own settings.
     - ``make check-fast-bench-bad`` (the run fails with mutant 93 planted
       in release 2.0's RTL), mutants at ``cma_top_fast``
   * - 50
     - A comment of release 2.0's clock tree stage said that placement keeps
       a gate's registers together, which the stage's own log contradicts
       (13 gates, up to 747 um).
     - Low
     - The comment is corrected. The stage's database is unchanged, so the
       release 2.0 sums still rebuild. Release 3.0 clones such gates.
     - Rebuilt views at ``cma_top_lp``; ``make check-gate-spread`` at
       ``cma_top_fast``, which fails release 2.0's layout (34 gates with a
       register over 200 um)
