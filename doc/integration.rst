Integration notes
=================

``cma_top`` is delivered as a hard block for the monitor's top level. It sits
north of the down-converter and the spectrum-capture block, takes its samples
and sends its results across its south edge, and is fed from the chip's
TopMetal2 at five taps per supply net along its north edge. This document gives
what you need to place it, feed it, connect it, time it and test it. The ports
and their behaviour are specified in the bilbao-cma interface.

Releases
--------

Six releases of the block are built from this repository, and ``make
signoff`` signs off all six. Release 1.0 (sign-off level ``cma_top``) is
the design as frozen. Release 1.1 (level ``cma_top_eco``) is release 1.0 with
one change, made as an ECO on its routed database: every output value lies in
-2047 to +2047 in functional mode (bilbao-cma interface, Outputs). Release
1.2 (level ``cma_top_spare``) is release 1.1 with tied-off spare cell groups
added as an ECO on its routed database, for later changes in the metal and
via layers alone (bilbao-cma specification, Spare cells). Release 1.3 (level
``cma_top_metal``) is release 1.2 with one change made in those layers alone,
from its spare cells: ``dropped`` counts only the strobes of blocks that an
overrun discards at stage 1, and status bits 23:20 carry the read-only field
``revision`` = 4'd1 (bilbao-cma interface, Status frame; bilbao-cma
specification, Metal-only change). Release 2.0 (level ``cma_top_lp``) has the
function of release 1.3 in a new implementation that draws less power, in
the footprint of release 1.3 (Release 2.0 on a chip that used release 1.3,
below). Release 3.0 (level ``cma_top_fast``) is the function of release 2.0
laid out anew for a 160 MHz core clock, in the footprint of release 2.0
(Release 3.0 on a chip that used release 2.0, below). Use release 3.0 for a
chip whose slot runs the core clock at 160 MHz and release 2.0 for one at
137.5 MHz. The table gives what changes for the chip between the six.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
     - Release 2.0
     - Release 3.0
   * - Output values in functional mode
     - -2048 to +2047
     - -2047 to +2047
     - as release 1.1
     - as release 1.1
     - as release 1.1
     - as release 1.1
   * - ``dropped`` in the status frame counts
     - every discarded strobe: before the post-reset transfer, during a
       restart and in an overrun
     - as release 1.0
     - as release 1.0
     - only the strobes of blocks that an overrun discards at stage 1
     - as release 1.3
     - as release 1.3
   * - Status bits 23:20 (``revision``)
     - 0
     - 0
     - 0
     - 4'd1
     - 4'd1
     - 4'd1
   * - Committed views
     - ``views/``
     - ``views-eco/``
     - ``views-spare/``, with the spare list ``cma_top_spares.txt``
     - ``views-metal/``, with the spare list marking the used spare and tie
       pins
     - ``views-lp/``, with a spare list of its own
     - ``views-fast/``, with a spare list of its own that names the reserved leaves
   * - Build outputs (GDS, DEF, netlist, SPEF)
     - ``make views``, into ``build/views/``
     - ``make eco-views``, into ``build/eco/views/``
     - ``make spare-views``, into ``build/spare/views/``
     - ``make metal-views``, into ``build/metal/views/``
     - ``make lp-views``, into ``build/lp/views/``
     - ``make fast-views``, into ``build/fast/views/``
   * - Outline, pins, pin order, supply pins, grid
     - as placed
     - unchanged (the abstract differs in its header line only, and the pin
       list is the same file)
     - unchanged, as in release 1.1
     - unchanged, as in release 1.1
     - outline, pins, pin order and supply pins of release 1.3; the abstract
       differs from that of release 1.3 in its header line and in the antenna figures of the pins (ANTENNADIFFAREA, ANTENNAGATEAREA, ANTENNAPARTIALMETALAREA and the antenna ratios), which follow the new cells at the ports; the grid below TopMetal1 built anew by the script
       of release 1.0
     - outline, pins, pin order and supply pins of release 2.0; the abstract differs from that of release 2.0 in its header line and in the antenna figures of the pins
   * - Cells
     - as routed
     - 70 cells added beside the output registers, none moved or removed;
       412 nets rerouted
     - 1,480 spare and tie cells added in 90 groups, none of release 1.1
       moved, removed or resized; 509 nets rerouted, none reconnected
     - none added, removed, moved or resized; one spare multiplexer and five
       spare tie pins used; 7 nets rerouted and 1 added
     - every cell placed and routed anew: 48,718 cells, of them
       1,300 spare and tie cells in 80 groups;
       enable registers behind clock gates
     - every cell placed and routed anew: 51,645 cells, of them 1,300 spare and tie cells in 80 groups; 202 copies of the 126 clock gates
   * - Masks made again
     - all
     - all
     - all
     - the nine below, metal and via layers only
     - all
     - all
   * - Scan chains
     - 8 on ``clk``, 1 on ``ring_clk``
     - unchanged (the same file)
     - unchanged (the same file); the 152 spare flip-flops are on no chain
     - unchanged (the same file)
     - 8 on ``clk``, 1 on ``ring_clk``, stitched anew; the spare flip-flops
       are on no chain
     - 8 on ``clk``, 1 on ``ring_clk``, stitched anew; the spare flip-flops are on no chain
   * - Clock arrival in the plain SDC
     - 1.9239 to 2.1264 ns at the slow corner
     - 0.1 ps later
     - 0.2 ps later than release 1.1
     - 0.1 ps later than release 1.2 at the early edge
     - 1.7690 to 1.9552 at the slow corner
     - 1.6516 to 1.8255 at the slow corner
   * - Worst output setup slack in the models (slow, fast)
     - +1.250 ns, +2.671 ns
     - +1.276 ns, +2.680 ns
     - +1.276 ns, +2.679 ns
     - +1.277 ns, +2.679 ns
     - +2.543 ns, +3.070 ns
     - +0.906 ns, +1.884 ns
   * - Worst output hold slack in the models (slow, fast)
     - +0.367 ns, +0.098 ns
     - +0.369 ns, +0.100 ns
     - +0.369 ns, +0.100 ns
     - +0.369 ns, +0.100 ns
     - +0.286 ns, +0.090 ns
     - +0.502 ns, +0.153 ns

The input and ring port figures of the first three models agree within 1.3
ps, and those of releases 1.1 and 1.2 within 0.2 ps. The views of release
1.3 are those that run release-1.3 rebuilt and the sign-off proved equal
(``runs/release-1.3.rst``), and those of release 2.0 are those of run
release-2.0-2 (``runs/release-2.0.rst``).

To move a chip that used release 1.0 or 1.1 to release 1.3, read the views
of ``views-metal/``, time the top again with the new models, and run LVS with
the new netlist, which holds the spares. The floorplan, the supply connection and the scan
patterns' chain order stay as they were.

Release 1.3 on a chip that used release 1.2. Only the metal and via masks
from Metal1 to Metal5 change. ``make compare-masks`` compares the GDS of the
two releases layer by layer and finds these nine layers different, and every
other layer of the block equal, TopMetal1, TopVia1 and every base layer
among them:

.. list-table:: Masks of the block that change from release 1.2 to 1.3 (runs metal-01 and release-1.3)
   :header-rows: 1

   * - Layer (GDS number)
     - Differing shapes (XOR)
   * - Metal1 (8/0)
     - 13
   * - Via1 (19/0)
     - 10
   * - Metal2 (10/0)
     - 32
   * - Via2 (29/0)
     - 28
   * - Metal3 (30/0)
     - 18
   * - Via3 (49/0)
     - 8
   * - Metal4 (50/0)
     - 5
   * - Via4 (66/0)
     - 2
   * - Metal5 (67/0)
     - 1

Re-make those nine masks of the chip, replace the block's GDS and netlist
with those of release 1.3, and run the chip's DRC and LVS again. The block's
abstract, pins and supply connection are those of release 1.2, and its timing
models move by at most 1 ps at the outputs, so the top's timing needs only a
check with the new models.

Software and ``revision``. Read status bits 23:20 after any load that is not
one of the first three ``ring_clk`` edges after ``ring_rst_n`` rises. A value
of 1 means release 1.3: ``dropped`` then counts only overrun discards, so a
non-zero count is an overload, and the start-up and reconfiguration
exceptions of the alarm can go. A value of 1 also means release 2.0, which
counts in the same way. A value of 0 means release 1.0 to 1.2, whose
count also holds the strobes after each core reset and during each restart.
The frame of a load in the first three edges after a ring reset reads all
zeros, ``revision`` included, so read ``revision`` from a later frame.

Spare cells. Each group of release 1.2 holds spare gates, two spare scan
flip-flops and the tie cells that hold every spare input low, and each output
value has a small group of wide gates beside its port registers.
``views-spare/cma_top_spares.txt`` lists every group with its centre and
cells, and the nearest leaf nets of the ``clk`` tree that still take a load.
A change that uses a spare cuts its tie wire and routes the new connections in
metal and vias. A spare flip-flop then takes its clock from the listed leaf
net, which adds a sink to the block's clock tree, so the change states it and
the block is timed again. The spares draw leakage alone (the sign-off's peak
power rose by 0.01 mW). Release 1.3 uses one spare, the multiplexer
``spare_g02_mux21``, and five tie pins of two tie nets.
``views-metal/cma_top_spares.txt`` marks them, and the next change starts
from what is left in that list. Release 2.0 has spare groups of its own
(below), and the lists of release 1.2 and 1.3 do not describe it.

Release 2.0 on a chip that used release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 fits the chip's slot for release 1.3 as it stands. Its ports,
pins, pin order and outline are those of release 1.3, and so are its
TopMetal1 straps with the five supply taps per rail where the chip's
TopMetal2 lands. The sign-off's frozen check holds all five to the routed
release 1.3 (0 changes in each of the 5 kept items), so the pin list gives the same boxes.
The function is that of release 1.3 and ``revision`` reads 4'd1, so software
needs no change. Everything else is new: the block is synthesized, placed,
clocked and routed again, and every mask of the block is made again. Its peak
power is 44.18 mW against 68.21 mW (Power).

.. list-table:: Views of release 2.0 that differ from release 1.3
   :header-rows: 1

   * - View
     - File of release 2.0
     - Change
   * - Scan-inserted netlist
     - ``build/lp/views/cma_top.v``
     - New throughout: clock gates for enable registers, a new clock tree,
       recovered cell sizes and buffers, and new spares
   * - Scan chains
     - ``views-lp/cma_top_scan.txt``
     - The same nine chains on the same ports and clocks, stitched anew by
       the new placement (873 or 874 flip-flops on each ``clk`` chain and 203 on the ``ring_clk`` chain, as before, in a new order)
   * - Parasitics of each corner
     - ``build/lp/views/cma_top_slow_1p08V_125C.spef``,
       ``build/lp/views/cma_top_fast_1p32V_m40C.spef``
     - New
   * - Routed DEF
     - ``build/lp/views/cma_top.def``
     - New, with the pins and outline of release 1.3
   * - Layout
     - ``build/lp/views/cma_top.gds``
     - New on every layer below TopMetal1; TopMetal1 with its supply pins
       and labels as in release 1.3
   * - Abstract
     - ``views-lp/cma_top.lef``
     - differs from that of release 1.3 in its header line and in the antenna figures of the pins (ANTENNADIFFAREA, ANTENNAGATEAREA, ANTENNAPARTIALMETALAREA and the antenna ratios), which follow the new cells at the ports
   * - Timing models
     - ``views-lp/cma_top_slow_1p08V_125C.lib``,
       ``views-lp/cma_top_fast_1p32V_m40C.lib``
     - New arcs and a new clock insertion delay (below)
   * - Constraints of each mode and corner
     - ``views-lp/cma_top_func_<corner>.sdc``,
       ``views-lp/cma_top_shift_<corner>.sdc``
     - New port delays, since each carries the block's new clock arrival
   * - Spare list
     - ``views-lp/cma_top_spares.txt``
     - New groups, cells, tie nets and leaf nets; no spare used

The clock tree is new. It is built from small buffers with leaves of at most
7 free-running sinks, each clock gate stands at the centre of its registers,
and the SRAM clock pins are again clocked ahead of the registers round them
for the SRAMs' input hold. The figures of release 1.3 below are the
arrivals written in ``views-metal/`` and, for the registers and SRAM pins,
those of Clocks and resets, which release 1.3 repeats within 1 ps. Those of
release 2.0 are from ``make lp-checks`` in run release-2.0-2.

.. list-table:: Clock insertion delay from the clock port (ns), release 1.3 against release 2.0
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - ``clk`` arrival in the plain SDC, slow corner, early to late
     - 1.9243 to 2.1268
     - 1.7690 to 1.9552
   * - ``clk`` arrival in the plain SDC, fast corner, early to late
     - 0.8607 to 0.9513
     - 0.7739 to 0.8553
   * - ``clk`` registers, slow corner: min, max, mean
     - 1.925, 2.113, 2.027
     - 1.455, 2.038, 1.864
   * - ``clk`` registers, fast corner: min, max, mean
     - 0.834, 0.963, 0.907
     - 0.652, 0.891, 0.815
   * - ``clk`` global skew, slow and fast
     - 0.188, 0.128
     - 0.583, 0.239
   * - ``clk`` port register skew, slow and fast
     - 0.112, 0.066
     - 0.450, 0.161
   * - SRAM clock pins, slow corner: min, max
     - 0.779, 1.042
     - 0.841, 1.034
   * - ``ring_clk`` arrival in the plain SDC, slow corner, early to late
     - 0.8339 to 0.9217
     - 1.4500 to 1.6027

The supply taps are the ten boxes of Supply, unchanged, and their currents
fall with the power. The figures of release 1.3 are those of release 1.2 in
Supply, which run release-1.3 repeats to 0.001 mA, and those of release 2.0
are from run release-2.0-2. At 1.25 times peak each current is 1.25 times
the figure at peak.

.. list-table:: Supply current of each tap at peak (mA), releases 1.3 and 2.0
   :header-rows: 1

   * - Tap (VDD x, VSS x in um)
     - VDD, release 1.3
     - VDD, release 2.0
     - VSS, release 1.3
     - VSS, release 2.0
   * - 1 (240.08, 290.08)
     - 10.080
     - 5.867
     - 10.680
     - 6.092
   * - 2 (640.08, 690.08)
     - 12.820
     - 8.032
     - 12.940
     - 8.135
   * - 3 (1,140.08, 1,090.08)
     - 11.930
     - 8.027
     - 11.300
     - 7.640
   * - 4 (1,540.08, 1,490.08)
     - 11.250
     - 7.601
     - 11.080
     - 7.555
   * - 5 (1,940.08, 1,890.08)
     - 10.750
     - 7.287
     - 10.840
     - 7.391
   * - Net
     - 56.830
     - 36.814
     - 56.840
     - 36.813

To move a chip from release 1.3 to release 2.0:

#. Replace the block's GDS, netlist, abstract, timing models and SDC with
   those of release 2.0, make every mask of the block again, and run the
   chip's DRC and LVS again.
#. Balance the chip's ``clk`` to the block again from the new timing models,
   whose ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``
   carry the new insertion delay, and time the top again. The block's port
   budgets of 3.3 ns at the inputs and 3.6 ns at the outputs count from the
   clock arrival at its registers, whose mean at the slow corner moves from
   2.027 ns to 1.864 ns, so a top that keeps the balance of
   release 1.3 moves each budget by the difference.
#. Regenerate the scan patterns from ``views-lp/cma_top_scan.txt``. The
   chains keep their ports and clocks, but their flip-flops and their order
   are new, so the patterns of release 1.3 do not fit.
#. Run the chip's own IR drop and current density checks of its TopMetal2
   and TopVia2 again with the tap currents above.
#. Take ``views-lp/cma_top_spares.txt`` as the block's spare list for any
   later metal-only change. The leaf that it names for each group was sized
   for one more sink, and the farthest lies 588.9 um from its
   group's centre, against 486 um in releases 1.2 and 1.3.

Release 3.0 on a chip that used release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is the 160 MHz grade of release 2.0 and fits the same slot. Its
ports, pins, pin order, outline and TopMetal1 straps are those of release
2.0, which the sign-off's frozen check holds to the routed release 2.0 (0
changes in each of the 5 kept items). The function and ``revision`` are those
of release 2.0, and the block takes one sample every 72 cycles of ``clk``,
2.22 Msps per branch at 6.25 ns. Software needs no change unless it waits a
fixed number of ``clk`` cycles after the resets, which grows from 40 to 45
(interface, section Resets). Every mask of the block is made again. Its peak
power in the workload at 160 MHz is 53.41 mW against 44.18 mW at 137.5 MHz.

The port budgets are the neighbours' delays and stay 3.3 ns at the inputs
and 3.6 ns at the outputs, so the block keeps less of the period for itself.

.. list-table:: Port budgets inside the block
   :header-rows: 1

   * - Ports
     - Budget at the port
     - Left inside the block at 160 MHz
     - At 137.5 MHz
   * - ``in_strobe``, ``in_sample``
     - 3.3 ns input delay
     - 2.95 ns
     - 3.97 ns
   * - ``cap*``, ``res_*``
     - 3.6 ns output delay
     - 2.65 ns
     - 3.67 ns
   * - ``ring_*``
     - 20 ns on ``ring_clk`` (50 ns)
     - 30 ns
     - 30 ns
   * - ``scan_in``, ``scan_out`` of the ``clk`` chains
     - 2.0 ns
     - 4.25 ns in functional mode
     - 5.27 ns

.. list-table:: Views of release 3.0 that differ from release 2.0
   :header-rows: 1

   * - View
     - File of release 3.0
     - Change
   * - Scan-inserted netlist
     - ``build/fast/views/cma_top.v``
     - New throughout: synthesized at 6.25 ns, a new clock tree with 202
       copies of the 126 clock gates, 23 reserved spare leaves and new
       hold buffers
   * - Scan chains
     - ``views-fast/cma_top_scan.txt``
     - The same nine chains on the same ports and clocks, stitched anew
   * - Parasitics, routed DEF and layout
     - ``build/fast/views/``
     - New on every layer below TopMetal1
   * - Abstract
     - ``views-fast/cma_top.lef``
     - Differs from that of release 2.0 in its header line and the antenna
       figures of the pins
   * - Timing models
     - ``views-fast/cma_top_slow_1p08V_125C.lib``,
       ``views-fast/cma_top_fast_1p32V_m40C.lib``
     - New arcs and insertion delay, for ``clk`` at 6.25 ns
   * - Constraints of each mode and corner
     - ``views-fast/cma_top_func_<corner>.sdc``,
       ``views-fast/cma_top_shift_<corner>.sdc``
     - ``clk`` at 6.25 ns in functional mode, the reset and crossing bounds
       at 6.0 ns, and new port delays for the new clock arrival
   * - Spare list
     - ``views-fast/cma_top_spares.txt``
     - New groups, cells and tie nets, and for 23 groups a reserved leaf
       (``clk_spare_leaf_<group>_out``) without a load

.. list-table:: Clock insertion delay from the clock port (ns), release 2.0 against release 3.0
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
   * - ``clk`` arrival in the plain SDC, slow corner, early to late
     - 1.7690 to 1.9552
     - 1.6516 to 1.8255
   * - ``clk`` arrival in the plain SDC, fast corner, early to late
     - 0.7739 to 0.8553
     - 0.7227 to 0.7988
   * - ``clk`` registers, slow corner: min, max, mean
     - 1.455, 2.038, 1.864
     - 1.403, 1.988, 1.740
   * - ``clk`` registers, fast corner: min, max, mean
     - 0.652, 0.891, 0.815
     - 0.612, 0.876, 0.761
   * - ``clk`` global skew, slow and fast
     - 0.583, 0.239
     - 0.584, 0.265
   * - ``clk`` port register skew, slow and fast
     - 0.450, 0.161
     - 0.498, 0.189
   * - SRAM clock pins, slow corner: min, max
     - 0.841, 1.034
     - 0.795, 1.300
   * - ``ring_clk`` arrival in the plain SDC, slow corner, early to late
     - 1.4500 to 1.6027
     - 1.2395 to 1.3700

.. list-table:: Supply current of each tap at peak (mA), releases 2.0 and 3.0
   :header-rows: 1

   * - Tap (VDD x, VSS x in um)
     - VDD, release 2.0
     - VDD, release 3.0
     - VSS, release 2.0
     - VSS, release 3.0
   * - 1 (240.08, 290.08)
     - 5.867
     - 7.633
     - 6.092
     - 8.102
   * - 2 (640.08, 690.08)
     - 8.032
     - 9.712
     - 8.135
     - 9.721
   * - 3 (1,140.08, 1,090.08)
     - 8.027
     - 9.504
     - 7.640
     - 9.008
   * - 4 (1,540.08, 1,490.08)
     - 7.601
     - 9.011
     - 7.555
     - 8.922
   * - 5 (1,940.08, 1,890.08)
     - 7.287
     - 8.647
     - 7.391
     - 8.754
   * - Net
     - 36.814
     - 44.507
     - 36.813
     - 44.507

The figures of release 3.0 are from ``make fast-checks`` in run release-3.0-2.

To move a chip from release 2.0 to release 3.0:

#. Run the chip's core clock at 6.25 ns and time the top with the models and
   constraints of ``views-fast/``. The neighbours keep their 3.3 ns and
   3.6 ns, which leave the block 2.95 ns and 2.65 ns.
#. Replace the block's GDS, netlist, abstract, timing models and SDC, make
   every mask of the block again, and run the chip's DRC and LVS again.
#. Balance the chip's ``clk`` to the block again. The mean register arrival
   at the slow corner moves from 1.864 ns to 1.740 ns.
#. Regenerate the scan patterns from ``views-fast/cma_top_scan.txt``.
#. Run the chip's own IR drop and current density checks of its TopMetal2
   and TopVia2 again with the tap currents above, 21% higher than release
   2.0's.
#. Take ``views-fast/cma_top_spares.txt`` as the spare list. A later
   metal-only change clocks a spare flip-flop from the leaf that it names,
   which for every group lies within 142.6 um of the group's centre.

Views
-----

Each release commits its text views in a folder of its own, with the same
file names: release 1.0 under ``views/``, release 1.1 under ``views-eco/``,
release 1.2 under ``views-spare/``, release 1.3 under ``views-metal/``,
release 2.0 under ``views-lp/`` and release 3.0 under ``views-fast/``. The
paths below are those of release 2.0. ``make lp-views`` writes them again
from the routed database into ``build/lp/views/``, with the layout, the
netlist and the parasitics, and ``make lp-views-update`` copies the text
views and the spare list back into ``views-lp/``. For release 3.0 the goals
are ``make fast-views`` and ``make fast-views-update``, into
``build/fast/views/`` and ``views-fast/``. The goals of the earlier releases are in the Releases table.
The sign-off proves that each committed text view equals the one that the
release build wrote (its ``rebuilt`` check, with Liberty figures allowed to
differ by 1% or 0.5 ps).

.. list-table:: Committed views
   :header-rows: 1

   * - View
     - File
   * - Abstract
     - ``views-lp/cma_top.lef``
   * - Timing models, functional mode
     - ``views-lp/cma_top_slow_1p08V_125C.lib``, ``views-lp/cma_top_fast_1p32V_m40C.lib``
   * - Constraints of each mode and corner
     - ``views-lp/cma_top_func_slow_1p08V_125C.sdc``, ``views-lp/cma_top_func_fast_1p32V_m40C.sdc``,
       ``views-lp/cma_top_shift_slow_1p08V_125C.sdc``, ``views-lp/cma_top_shift_fast_1p32V_m40C.sdc``
   * - Pins as placed
     - ``views-lp/cma_top_pins.txt``
   * - Scan chains
     - ``views-lp/cma_top_scan.txt``
   * - Spare list
     - ``views-lp/cma_top_spares.txt``

.. list-table:: Build outputs of ``make lp-views``
   :header-rows: 1

   * - View
     - File
   * - Layout, with supply pins and labels on TopMetal1
     - ``build/lp/views/cma_top.gds``
   * - Routed DEF
     - ``build/lp/views/cma_top.def``
   * - Scan-inserted netlist
     - ``build/lp/views/cma_top.v``
   * - Parasitics of each corner
     - ``build/lp/views/cma_top_slow_1p08V_125C.spef``, ``build/lp/views/cma_top_fast_1p32V_m40C.spef``
   * - SHA-256 sums of all of the above and the text views
     - ``build/lp/views/SHA256SUMS``

The netlist, GDS, DEF and SPEF are not committed. Their SHA-256 sums are, in
``SHA256SUMS`` of each views folder, and the sign-off proves that a build
gives the same sums. The GDS is written without time stamps and the SPEF with
a fixed date line, so that a rebuild gives the same files. The IR drop and
current density reports at peak load are in ``runs/em-ir.txt`` and
``runs/rail-model.txt``, and the first line of each names the run and level
that wrote it.

The timing models are written one corner to a session, since a session with
both corners loaded gives the fast model the slow clock-to-output and hides
hold misses at the top. They are written under the sign-off's conditions, so
that they give the signed-off port timing: the routed layout is extracted once
with the kit's nominal rules, its capacitance is scaled by 1.12 at the slow
corner and by 0.88 at the fast one, and the cells and SRAM are read from the
library revision that the sign-off uses (revision 0.1.3 of the cells). The
kit's current cells (revision 0.1.4) read slower, and the block's timing
checks pass with them too (``runs/release-1.0.rst``). Release 2.0 keeps at
least 0.10 ns of setup with them, a goal of its sign-off (+0.255
ns). The models carry the block's 5% on-chip variation in their arcs, so do
not derate the block instance again at the top.

Placement
---------

The outline is a rectangle of 2,195.52 x 1,568.70 um with the long side
south. Place the block in R0 only. Its south pins follow the order of the
neighbours' pins from west to east, and a mirrored block (MY) would reverse it.
The abstract has no SYMMETRY statement, so a placer keeps it in R0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - South
     - ``in_strobe``, ``in_sample[95:0]``, ``cap1_valid``, ``cap1_data[23:0]``,
       ``cap2_valid``, ``cap2_data[23:0]``, ``cap3_valid``, ``cap3_data[23:0]``,
       ``res_valid``, ``res_data[95:0]``, from west to east
     - Metal4
   * - West
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, the ring, ``test_mode``,
       ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - Metal3
   * - North
     - ``VDD`` and ``VSS``, five taps each
     - TopMetal1

``views/cma_top_pins.txt`` gives each pin's box in microns. The block uses
Metal1 to Metal5 for signals and TopMetal1 for its supply straps, and its
abstract obstructs Metal1 to TopMetal1 over the whole outline, except for the
supply pins. Keep top-level routing off TopMetal1 and below over the block.
TopMetal2 is free except at the supply taps.

Supply
------

Each supply net is fed at five taps on the north edge. A tap is a supply pin,
a 6 x 6 um box on the north end of a TopMetal1 strap, where the chip's
TopMetal2 lands through TopVia2. The abstract gives them as ``USE POWER`` and
``USE GROUND`` pins, and the GDS carries them as pin shapes with the labels
``VDD`` and ``VSS`` on TopMetal1, so that the top level can connect them and
check them by LVS.

.. list-table:: Supply taps (pin boxes in um)
   :header-rows: 1

   * - Net
     - x range of each tap
     - y range
   * - ``VDD``
     - 237.08 to 243.08, 637.08 to 643.08, 1,137.08 to 1,143.08,
       1,537.08 to 1,543.08, 1,937.08 to 1,943.08
     - 1,562.70 to 1,568.70
   * - ``VSS``
     - 287.08 to 293.08, 687.08 to 693.08, 1,087.08 to 1,093.08,
       1,487.08 to 1,493.08, 1,887.08 to 1,893.08
     - 1,562.70 to 1,568.70

The sign-off feeds each net at these ten points alone. The requirements allow
2% of static drop per rail at 1.25 times peak power. That budget covers the
block's own grid, from the taps down to the cell rails. The chip's TopMetal2
network and package come on top of it and need a budget of their own.

Use the current of each tap for the chip's own current density check of its
TopMetal2 and TopVia2. ``make figures`` takes it from the sign-off's static
IR solution at peak power (the workload run at the typical corner), as the
current that leaves each tap's box into the grid. Current scales with power,
so the column at 1.25 times peak is the first times 1.25. The five taps of
each net add up to the net's current within 0.02%. The table below is that
of releases 1.0 to 1.3, and the taps of release 2.0 are in Releases (Release
2.0 on a chip that used release 1.3).

.. list-table:: Supply current of each tap, release 1.2, run release-1.2
   :header-rows: 1

   * - Tap (VDD x, VSS x in um)
     - VDD at peak (mA)
     - VDD at 1.25 x peak (mA)
     - VSS at peak (mA)
     - VSS at 1.25 x peak (mA)
   * - 1 (240.08, 290.08)
     - 10.080
     - 12.600
     - 10.680
     - 13.350
   * - 2 (640.08, 690.08)
     - 12.820
     - 16.025
     - 12.940
     - 16.175
   * - 3 (1,140.08, 1,090.08)
     - 11.930
     - 14.912
     - 11.300
     - 14.125
   * - 4 (1,540.08, 1,490.08)
     - 11.250
     - 14.062
     - 11.080
     - 13.850
   * - 5 (1,940.08, 1,890.08)
     - 10.750
     - 13.437
     - 10.840
     - 13.550
   * - Net
     - 56.830
     - 71.037
     - 56.840
     - 71.050

The taps of releases 1.0 and 1.1 differ from these by at most 0.01 mA (run
release-1.1), and those of release 1.3 equal those of release 1.2 to 0.001
mA (run release-1.3).

Power
-----

Peak power is the workload run of the testbench in steady state: adaptation
in all three stages on four full-scale sources of random phase at N = 256.
The sign-off measures it at the typical corner. ``make figures`` measures it
at the slow and fast corners with the same switching activity, on the views'
libraries and parasitics.

.. list-table:: Power at peak load, release 2.0 (run release-2.0-2) and release 1.2 (run release-1.2)
   :header-rows: 1

   * - Corner
     - Peak power, release 2.0 (mW)
     - Peak power, release 1.2 (mW)
     - Leakage, release 2.0 (mW)
     - Leakage, release 1.2 (mW)
     - Supply current at peak, release 2.0 (mA)
     - Supply current at peak, release 1.2 (mA)
   * - Typical, 1.20 V, 25 C (sign-off)
     - 44.18
     - 68.21
     - 0.013
     - 0.014
     - 36.81
     - 56.84
   * - Slow, 1.08 V, 125 C
     - 34.922
     - 53.77
     - 0.061
     - 0.067
     - 32.34
     - 49.79
   * - Fast, 1.32 V, -40 C
     - 51.574
     - 81.20
     - 0.029
     - 0.032
     - 39.07
     - 61.52

Release 1.3 gives the same three power figures as release 1.2 to 0.01 mW
(run release-1.3). The spares of release 1.2 add leakage alone, and release 1.1
reads 0.01 to 0.02 mW lower at each corner (run release-1.1). The workload,
its power window and the SRAM access figure are the same for every release,
so the columns compare.

The typical figure includes the SRAM access power that the specification
derives from the macro's data sheet, 0.159 mW for each of the 12 macros and
1.91 mW in all, an estimate. The slow and fast figures of ``make figures`` do
not include it. At the worst macro's access rate, the data sheet's figures for
those corners (44.34 and 68.08 uW/MHz) would add about 1.6 mW at the slow
corner and 2.5 mW at the fast one.

Note that the corner figures leave the SRAMs' read data nets at zero
activity (576 nets and 8 buffers behind them), because the kit's SRAM model
times those outputs from the clock and the timer then takes no activity for
them. The sign-off's typical figure has them.

Clocks and resets
-----------------

``clk`` enters at the middle of the west edge and drives the block's own
trunk in the west channel. ``ring_clk`` is asynchronous to ``clk``, so the top
needs no skew control between them. The insertion delay of each clock is in
the timing models (``min_clock_tree_path`` and ``max_clock_tree_path`` on the
clock pins) and in the table below, which ``make figures`` measures on the
views' libraries and parasitics. A pin's delay there is the mean of its early
and late arrival. The SRAM clock pins are clocked about 1.1 ns (slow) ahead of
the registers on purpose, for the SRAMs' input hold, and are left out of the
register figures. The table is that of releases 1.0 to 1.3. Release 2.0 has
a clock tree of its own, and its figures stand against these in Releases
(Release 2.0 on a chip that used release 1.3).

.. list-table:: Clock insertion delay from the clock port (ns), release 1.1, run release-1.1
   :header-rows: 1

   * - Clock, corner
     - Registers: min, max, mean
     - Global skew
     - Port registers: min, max, skew
     - SRAM clock pins: min, max
   * - ``clk``, slow
     - 1.925, 2.113, 2.027
     - 0.188
     - 1.961, 2.073, 0.112
     - 0.779, 1.042
   * - ``clk``, fast
     - 0.834, 0.963, 0.907
     - 0.128
     - 0.859, 0.926, 0.066
     - 0.377, 0.496
   * - ``ring_clk``, slow
     - 0.871, 0.883, 0.878
     - 0.011
     - no port registers on ``in_*``, ``cap*`` or ``res_*``
     -
   * - ``ring_clk``, fast
     - 0.351, 0.361, 0.358
     - 0.010
     -
     -

Release 1.0 differs by at most 4 ps in any of these figures (run
release-1.0), since the ECO's detailed route moved some clock wires beside the
new cells. Release 1.2 differs by at most 1 ps (run release-1.2), and its 152
spare flip-flops, whose clock pins are tied, are not among the pins measured.
Release 1.3 also differs from the table by at most 1 ps, since its change
touched no clock net (run release-1.3).

The port registers are the 97 that ``in_*`` feeds and the 172 that drive
``cap*`` and ``res_*``. Their largest distance from the registers' mean is
67 ps at the slow corner and 47 ps at the fast one.

Both resets are asynchronous and active low, and each is synchronized inside
the block. Bring the block up in this order:

#. Hold ``rst_n`` and ``ring_rst_n`` low, with ``test_mode`` and ``scan_en``
   at 0, and start ``clk`` and ``ring_clk``.
#. Release ``ring_rst_n``, then ``rst_n``. After its own reset the core asks
   the ring for one transfer of the ring's configuration, so ``ring_clk`` must
   run from the release of ``rst_n`` on.
#. Write the configuration frame into the ring (64 bits, bit 0 first, on
   ``ring_in`` with ``ring_shift``) and pulse ``ring_load``. Each load starts
   one more transfer.
#. Start the samples. Strobes are ignored until the core has captured its
   first transfer, 5 to 39 cycles after ``rst_n`` rises at 137.5 MHz and 5 to
   44 at 160 MHz by the reset order (interface, section Resets), and the
   first accepted sample starts a block. Up to release 1.2 the ignored
   strobes are counted in ``dropped``; from release 1.3 they are not.

A ring reset alone leaves the core's settings and traffic as they are. A core
reset alone loses the blocks in flight and takes the next transfer from the
ring, so the ring keeps its configuration for it.

Timing at the top
-----------------

Read ``views-lp/cma_top.lef`` and the timing model of the corner, and
constrain the block's pins with ``views-lp/cma_top_func_<corner>.sdc``, or
with your own budgets. For an earlier release, read the same files from its
own folder. The SDC files hold plain numbers and source no other file. The
block's port budgets count from the clock arrival at its registers, and in
these files that arrival is already added to each input delay and taken
from each output delay, so that they count from the clock port as a top-level
tool expects. The shift-mode files do the same at the 20 MHz shift clock.

``make check-views`` reads the committed abstract, models and functional
SDC into a top level that holds the block alone, and compares the worst
slack of each port group with the block's own sign-off at each corner. At the
inputs the two must agree within 10 ps. At the outputs the views may read
lower by up to 100 ps (or higher by up to 10 ps), because the sign-off removes the pessimism of the clock path
that a launching register shares with the reference register, which a model
cannot remove. The comparisons of the releases are in ``runs/release-1.0.rst``,
``runs/release-1.1.rst``, ``runs/release-1.2.rst``, ``runs/release-1.3.rst``
and ``runs/release-2.0.rst`` (inputs within 2.3 ps (slow) and 1.5 ps (fast); outputs at most 72 ps lower for release 2.0).

Test
----

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 20 MHz
and ``test_mode`` hands both resets straight to the tester, past their
synchronizers. Capture runs with ``scan_en`` = 0 and ``test_mode`` = 1. There
are eight chains on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one
on ``ring_clk`` (bit 8). In releases 1.0 to 1.3 the ``clk`` chains hold 873
or 874 flip-flops each and the ``ring_clk`` chain 203. Release 2.0 stitches
its chains anew by placement (873 or 874 flip-flops on each ``clk`` chain and 203 on the ``ring_clk`` chain, as before, in a new order). The scan view of each
release (``views-lp/cma_top_scan.txt`` for release 2.0) lists each chain's
flip-flops in order from ``scan_in`` to ``scan_out``, for ATPG at the top. Every link is
non-inverting, and ``scan_out`` is held low outside shift. ``make check-scan``
shifts a known pattern through every chain of the final netlist.

The spare flip-flops of releases 1.2 and 2.0 are on no chain and are held in
reset by their tie cells, so their outputs stay at 0 in shift and capture. An ATPG
tool sees them as untestable, with their tied inputs, and the logic that they
would feed does not exist until a later change uses them.
