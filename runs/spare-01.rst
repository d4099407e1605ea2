spare-01: spare cell groups placed in the routed release 1.1
=============================================================

Change. Release 1.2 adds tied-off spare cell groups across the standard-cell
area, so that a later change can be made in the metal and via layers alone.
``make spare-route`` runs ``flow/spare_cells.tcl`` on
``build/eco/flow/final.odb``, the routed and filled database of release 1.1
that the unchanged scripts rebuild, and writes ``build/spare/flow/final.*``
and the spare list ``spares.txt``. The plan is the section "Spare cells" of
``doc/plan.rst``.

The stage derives its regions from the rows of release 1.1: rows that stop
short of the core's east edge end at the macro halos (x = 931.68 um), and the
bands of full-width rows east of that are the I/O band and the three strips.
It puts the fewest groups on each region that reach 190 um, 66 in all, with
the 14 I/O groups placed first at the mean of their values' port registers.
Each group's cells go into the free runs of fill cells nearest its centre,
within 25 um, and its 33 inputs (17 in an I/O group) are split by position
over 5 (3) tie cells with at most 7 loads each. The fill cells under each new
cell are removed, the tie nets are routed by an incremental global and
detailed route, and the rest of each gap is filled again.

Tries. Five drafts stopped or were discarded before this run:

- The first stopped at the I/O group of ``cap2_data_0``, whose 12 port
  registers straddle a macro row, so their mean at (1,022.4, 118.1) lies over
  the macros and no centre near it was in a region. The stage now moves such
  a centre to the nearest point of the nearest region.
- The second stopped at ``write_def`` with ODB-0652 on the instance
  ``spare_cap1_data_0_mux2mux2 1``: ``dict incr`` returns the whole
  dictionary, not the count, and the names took it. Fixed before any layout
  was kept.
- The third routed 80 groups (66 general, 1,300 cells), but the reach check
  found 22 cells beyond 200 um, the worst 209.7 um, at an SRAM tie cell at the
  edge of strip 2. Groups g54 and g57 had moved their centres 40 um along the
  strip to find room, and each such move stretches the gap to the next group.
  The layout was discarded.
- The fourth put the grid at 180 um (74 groups) and let a centre move by at
  most 20 um; group g10, west of the stage 1 macros, found no room within
  that.
- The fifth kept the grid at 190 um and let a centre move by at most 40 um
  (x plus y); g54 found no room.

The stage now lets a crowded group's centre move by up to 60 um, and then
measures the distance from every cell of release 1.1 to the nearest centre
and adds a group at the farthest cell until every cell lies within 190 um.

Run spare-01. The stage took about 4 minutes on 8 threads. 27 of the 90
centres moved from their planned place, by up to 48 um, and 10 groups were
added, all in the strips and most beside the SRAMs' tie cells at the strip
edges:

.. code-block:: text

   worst reach 209.7 um at u_stage2.u_bank_a_hi.u_macro_24213 (1671.84 897.75)
     g67          strip2 centre  1679.84   885.75 um, planned  1671.84   897.75, 18 cells, 5 ties
   ...
   worst reach 187.7 um at u_stage3.u_bank_a_lo.u_macro_25154 (1470.72 1358.91)
   cells of release 1.1 within reach: 54435, worst 187.7 um
   placed 90 groups, 1480 cells, and removed 2389 fill cells
   nets of release 1.1: 55122, rerouted 509, reconnected 0
   nets added: 422
   leaf nets of clk with a load to spare: 205 free-running, 146 gated

.. list-table:: Spare groups of run spare-01
   :header-rows: 1

   * - Groups
     - Count
     - Cells
   * - West of the macro halos, grid of 5 x 8
     - 40
     - 720
   * - I/O band east part, row of 5
     - 5
     - 90
   * - Strips, rows of 7
     - 21
     - 378
   * - Added where the reach was worst (strips)
     - 10
     - 180
   * - I/O groups beside the output values' port registers
     - 14
     - 112
   * - All, of which 422 are tie cells
     - 90
     - 1,480

The spares take 24,059 um2, 2.6% of the 924,769 um2 of standard cells of
release 1.1. The router's incremental close found no antenna violation and
the antenna check after detailed routing found none, so no repair ran. 2,389
fill cells were removed and 1,168 placed back. The detailed route rerouted
509 nets of release 1.1 beside the tie wires and changed the pins of none.
Two runs of the stage wrote the same DEF (sum ``47a4410b...``).

.. list-table:: Worst slack before and after the spares, the stage's own extraction and the flow's libraries (ns)
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Setup, slow corner
     - +0.294
     - +0.292
   * - Setup, fast corner
     - +2.576
     - +2.576
   * - Hold, slow corner
     - +0.209
     - +0.208
   * - Hold, fast corner
     - +0.039
     - +0.039

The first sign-off of this layout (``signoff run
signoff/cma_top_spare.toml``, in the working build) gave setup +0.648 ns and
hold +0.263 ns slow and +0.058 ns fast, against +0.648, +0.263 and +0.059 at
``cma_top_eco`` in run release-1.1. Every check passed but ``record``, which
needed the level's first row in ``runs/signoff.csv``. Run record-1.2 then
wrote that row from the same layout, with SIGNOFF PASS. The first run's
lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 246 s
           note: clock_tree: frozen.except allows 152 changes
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: cells_added=1480 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=931
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cma_top_spare (not signed off): 31 passed; failed: record; not applicable: levels, faults

The frozen check counts 931 rerouted nets: the 509 nets of release 1.1 whose
routing differs and the 422 new tie nets. The 152 changes that the exception
lets off are the spare flip-flops, counted as sinks of the clock tree. ``make
equivalence-spare`` proved the netlist equal to the resynthesized patched RTL
of release 1.1 with ``scan_en`` held at 0. The checker keeps the spares: the
netlist has 7,366 registers against the 7,214 of release 1.1, the 152 spare
flip-flops among them, and none drives a compared point.

.. image:: spare-01.png

The layout of release 1.2, with each spare cell framed in red (``make
spare-picture``).

Not checked. The stage's slack uses the flow's extraction and libraries; the
sign-off's is above. The clock leaves of the list are found by walking the
``clk`` tree from its port through buffers, inverters and clock gates, and no
check reads them again. No change was made with a spare, so the use of a
spare by a metal-only change is described and not tried.
