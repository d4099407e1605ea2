release-02: Metal5 straps over the logic, sign-off pass
=======================================================

Run 5 added Metal5 straps of 2 um every 60.48 um per net over the west
logic, the west channel and the strips between the macro rows (commit
9610892), which tie the TopMetal1 straps sideways as the macro grid does over
the macros. A clean checkout of commit 6417b33, with an empty build folder,
then ran ``make signoff SIGNOFF_FLAGS=--record`` with 8 threads for the flow
and 12 cores for the sign-off. The flow took 8 minutes and the sign-off 23.
The sign-off passed, and the run wrote ``runs/signoff.csv``, which is
committed as it came. DRC ran the kit's main rules; its extra rules are off,
as at a release of this size, and its density rules were not run.

.. image:: release-02.png

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  grid         7 of 7 items passed, 432 s
   PASS  antenna      1 of 1 items passed, 464 s
   PASS  placement    3 of 3 items passed, 470 s
   PASS  equiv        6 of 6 items passed, 473 s
   PASS  crossings    8 of 8 items passed, 476 s
   PASS  electrical   19 of 19 items passed, 556 s
   PASS  parasitics   3 of 3 items passed, 558 s
   PASS  slack        39 of 39 items passed, 561 s
   PASS  corners      12 of 12 items passed, 561 s
   PASS  macros       7 of 7 items passed, 909 s
   PASS  bench        14 of 14 items passed, 920 s
   PASS  coverage     3 of 3 items passed, 967 s
   PASS  rtl          6 of 6 items passed, 1009 s
   PASS  constrained  19 of 19 items passed, 1046 s
   PASS  clocks       16 of 16 items passed, 1046 s
   PASS  exceptions   3 of 3 items passed, 1046 s
   PASS  sdc          21 of 21 items passed, 1046 s
   PASS  gatesim      20 of 20 items passed, 1092 s
   PASS  power        4 of 4 items passed, 1104 s
   PASS  routing      6 of 6 items passed, 1165 s
   PASS  drc          3 of 3 items passed, 1214 s
   PASS  ir           2 of 2 items passed, 1257 s
   PASS  mutants      2 of 2 items passed, 1277 s
   PASS  lvs          10 of 10 items passed, 1345 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cma_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release-01 (route-04 grid)
     - release-02
   * - Setup WNS, slow corner (ns)
     - +0.579
     - +0.753
   * - Hold WNS, fast corner (ns)
     - +0.102
     - +0.071
   * - IR drop VDD, VSS at peak
     - 0.613%, 0.500%
     - 0.591%, 0.479%
   * - Power (mW)
     - 86.26
     - 86.72
   * - Worst Metal1 rail at 1.25 times peak (mA/um, limit 0.35)
     - 0.451
     - 0.396
   * - Rail pieces over the limit, VDD and VSS
     - 41, 22
     - 22, 4
   * - Clock trunk faults
     - 5
     - 2

The project's own checks on the same build: scan shift through all 9 chains,
the four-state reset check on the RTL and the final netlist, and the
floorplan check (stage regions 49.6%, 48.9%, 48.3%) pass. The current
density check (``runs/em-ir.txt``) and the clock trunk check fail.

Current density. Every strap and via passes, with 30% or more of margin, and
the IR drop at 1.25 times peak is 0.739% (VDD) and 0.599% (VSS) against 2%.
The rail readings over the limit are all single pieces 0.2 to 2.5 um long
whose currents do not balance at their ends in the sign-off's current file.
At the worst, on VDD at y = 1,277.64 um:

.. code-block:: text

   Metal1,1045.1100,1277.6400,Metal1,1045.3700,1277.6400,1.329e-06
   Metal1,1045.3700,1277.6400,Metal1,1045.6300,1277.6400,1.392e-04
   Metal1,1045.6300,1277.6400,Metal1,1045.8500,1277.6400,1.392e-04
   Metal1,1045.8500,1277.6400,Metal1,1046.1100,1277.6400,1.060e-05
   Metal1,1046.1100,1277.6400,Metal1,1048.6450,1277.6400,1.394e-04
   Metal1,1048.6450,1277.6400,Metal1,1048.9050,1277.6400,5.470e-07

No other segment of the file ends at (1045.37, 1277.64) or at
(1048.645, 1277.64), so 138 uA enters or leaves each of those nodes with no
path, and no cell there draws that much (the largest draws 73 uA). The rail
pieces beside them and the nearest via stack carry a few microamperes. These
readings look like artifacts of the solver's output rather than current in
the rail, but that is a reading of the file, not a proof, so the check keeps
failing and the item stays open.

The project's rail model (``make check-rail-model``, commit c915396) stands
in for these pieces. It hangs each cell's workload current, from the
sign-off's ``power/instances.tsv``, on its two rails and splits it between the
nearest via stacks on each side, which it takes as equal in potential. Run
on this layout afterwards, it gives:

.. code-block:: text

   VDD  Metal1 rail  worst at (1100.08 1345.68)  0.0762 mA  0.1731 mA/um  limit 0.3500  margin 50.6%  sections over: 0
   VSS  Metal1 rail  worst at (1570.08 1372.14)  0.0712 mA  0.1619 mA/um  limit 0.3500  margin 53.7%  sections over: 0
   PASS every rail section carries its cells' current within the limit

With four times the workload's current it fails, 60 sections over on each
net (``make check-rail-model-bad``). The model leaves out current that flows
along a rail between two straps at different potentials, which the Metal5
straps over the logic now keep small.

Clock trunk. Two pieces narrower than double width remain, on
``clknet_1_0_0__000789_`` and ``clknet_7_5_0_clk_band_stage2``, where trunk
wires pass rail via stacks under a strap.
