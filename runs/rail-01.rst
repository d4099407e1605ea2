rail-01: the worst Metal1 rail piece of release 1.2
===================================================

The current density check of run release-1.2 (``runs/em-ir.txt``) gives its
worst Metal1 rail piece at ``cma_top_spare`` on VDD at (958.97, 801.36) um,
0.3156 mA/um at 1.25 times peak, a margin of 9.8% to 0.35 mA/um. This run
traces that piece in the sign-off results of ``cma_top_eco`` (release 1.1) and
``cma_top_spare`` (release 1.2), which were read as they stand in
``build/signoff/``. No sign-off check was run again.

The piece
---------

The piece is 0.26 um of the VDD rail on the centre line of the stage 2 strip,
from x = 958.97 to 959.23 um. The rail has a 4-cut stack to a TopMetal1 strap
every 20 um (940.08, 960.08, 980.08 um and on), and the piece ends at the node
where the solver joins the stack at 960.08 to the rail. It is the same piece
in both releases. In release 1.1 it read 101.5 uA (0.288 mA/um) and was the
worst VDD piece then too, while the worst piece of release 1.1 was on VSS,
0.293 mA/um at (380.09, 94.50). The solver's current file around the stack:

.. code-block:: text

   release 1.1
   Metal1,958.7100,801.3600,Metal1,958.9700,801.3600,9.706e-07
   Metal1,958.9700,801.3600,Metal1,959.2300,801.3600,1.015e-04
   Metal1,959.2300,801.3600,Metal1,960.1350,801.3600,7.742e-05
   Metal1,959.2300,801.3600,Metal2,960.0800,801.3600,2.406e-05
   Metal1,960.1350,801.3600,Metal1,960.3950,801.3600,3.797e-06
   Metal1,960.3950,801.3600,Metal1,962.8950,801.3600,7.742e-05
   release 1.2
   Metal1,958.7100,801.3600,Metal1,958.9700,801.3600,1.062e-06
   Metal1,958.9700,801.3600,Metal1,959.2300,801.3600,1.111e-04
   Metal1,959.2300,801.3600,Metal1,960.1350,801.3600,8.867e-05
   Metal1,959.2300,801.3600,Metal2,960.0800,801.3600,2.238e-05
   Metal1,960.1350,801.3600,Metal1,960.3950,801.3600,4.348e-06
   Metal1,960.3950,801.3600,Metal1,962.8950,801.3600,8.867e-05

The 111.1 uA of release 1.2 is 22.4 uA down the stack and 88.7 uA that comes
along the rail from the east. The cells on this rail between the stacks at
940.08 and 980.08 draw 11.0 uA in all, and none draws more than 3.7 uA:

.. list-table:: Cells on the VDD rail at y = 801.36 um near the piece, release 1.2
   :header-rows: 1

   * - Cell
     - Master
     - x (um)
     - Current (uA)
   * - ``u_stage2.u_combine.y_copy[49]$_DFFE_PP_``
     - ``sg13g2_sdfrbpq_1``
     - 943.20 to 960.00
     - 3.66
   * - ``_061484_``
     - ``sg13g2_inv_1``
     - 957.60 to 959.04
     - 0.003
   * - ``u_stage2.u_combine.y_copy[40]$_DFFE_PP__23408``
     - ``sg13g2_tiehi``
     - 960.00 to 961.92
     - 0.00005
   * - ``u_stage2.u_combine.y_copy[40]$_DFFE_PP_``
     - ``sg13g2_sdfrbpq_1``
     - 961.92 to 978.72
     - 3.66
   * - ``u_stage2.u_combine.y_copy[56]$_DFFE_PP_``
     - ``sg13g2_sdfrbpq_1``
     - 967.68 to 984.48
     - 3.67

The same cells stand there in both releases. The nearest spare group, g53,
is centred at (1,021.23, 801.36), 62 um east of the piece.

What changed between the releases
---------------------------------

Not the grid. The special nets of the two DEFs are identical (160,465 lines,
the same MD5 sum), so every rail, strap and stack, the 108 stacks of this
rail among them, is unchanged. Not the currents either. The instance powers
that the solver used total 68.195 mW in release 1.1 and 68.210 mW in release
1.2, and the 1,480 spares draw 0.297 uW, all of it leakage (0.83 nW at most,
no internal or switching power on any spare or tie cell).

What changed is the solver's network. The IR solver gives each cell one
terminal node per supply pin and ties it by 1 milliohm to every grid node
under that pin. The technology's ``sg13g2_sdfrbp_1`` VDD pin is the rail
rectangle (0.44 um) and short fingers into the cell, so no metal runs along
the rail beside it, but in the solver a cell bridges its width of rail by 2
milliohm. The rail's own Metal1 (0.135 ohm per square, 0.44 um) is 0.307 ohm
per micron. ``scripts/dump_supply_network.tcl`` writes the resistor list that
the solver builds (``write_pg_spice``), and near the piece it shows:

.. code-block:: text

   R354605 ITermNode_Metal1_951412_800868 Node_Metal1_958450_801360 R=1.000000e-03
   R354606 ITermNode_Metal1_951412_800868 Node_Metal1_958970_801360 R=1.000000e-03
   R355983 Node_Metal1_958970_801360 Node_Metal1_959230_801360 R=1.828125e-02
   R356057 Node_Metal1_959230_801360 Node_Metal2_960080_801360 R=5.000000e+00
   R356361 Node_Metal1_960395_801360 Node_Metal1_962895_801360 R=7.670455e-01
   R356855 Node_Metal1_962895_801360 ITermNode_Metal1_970132_800868 R=1.000000e-03

The terminal of ``y_copy[49]`` ties 7 rail nodes from 944.20 to 958.97 um,
14.8 um of rail (4.5 ohm as metal), and the terminal of ``y_copy[40]`` ties
962.895 to 977.69 um. Between such bridges the rail is left as a string of
short gaps, and the piece is the gap between the end of the ``y_copy[49]``
bridge and the stack. Along the rail, the potential rises from west to east
(1.195302 V at x = 940.35 um to 1.195410 V at 990.72 um in release 1.2), so
the solver carries current westward along the rail, between straps at
different potentials, through every gap.

At release 1.2 the two spare flip-flops of g53, ``spare_g53_sdfrbp1`` (row
797.58, N) and ``spare_g53_sdfrbp2`` (row 801.36, FS), both 18.24 um wide at
x = 1,011.84 um, stand on this rail where release 1.1 had ``sg13g2_fill_8``
cells, whose terminals touch one node each. Their terminals tie the rail from
1,012.815 to 1,029.14 um, 16.3 um and 5.0 ohm of metal, by 16 links of 1
milliohm. In release 1.1 this stretch was plain rail, and the potential
stepped by 187 uV across it (1.195366 V at 1,000.32 um, 1.195553 V at
1,021.44 um). In release 1.2 the step is 78 uV, the rail west of g53 rose by
up to 51 uV and east of it fell by up to 58 uV, and more current runs west
along the whole rail to the piece:

.. list-table:: Westward current on the VDD rail at y = 801.36 um (solver's current file, uA)
   :header-rows: 1

   * - Piece (x, um)
     - Release 1.1
     - Release 1.2
   * - 1,006.97 to 1,007.23
     - 47.1
     - 63.0
   * - 996.215 to 996.47
     - 44.4
     - 53.4
   * - 982.575 to 982.835
     - 55.1
     - 65.3
   * - 960.395 to 962.895
     - 77.4
     - 88.7
   * - 958.97 to 959.23
     - 101.5
     - 111.1
   * - Stack at 960.08, into the rail
     - 24.1
     - 22.4

Test of the cause
-----------------

``scripts/solve_rail_links.py`` solves the written resistor list again with
the sign-off's instance powers and its five taps per net, and can take out
the terminal links of chosen cells, sharing each cell's current over the
nodes that its terminal touched. As written it gives the sign-off's figures
(111.06 uA against 111.1 in the file, worst drop 5.618 mV against the
sign-off's 5.61 mV). Taking out the 16 links of the two g53 flip-flops alone,
whose current is 0.69 nA each, brings the piece back to release 1.1:

.. code-block:: text

   == release 1.2, as the sign-off solved it
   probe 958.97:959.23:801.36: 111.06 uA, 0.3155 mA/um at 1.25 times
   == release 1.2, the links of spare_g53_sdfrbp1 and 2 taken out
   took out 16 links of 2 terminals (spare_g53_sdfrbp)
   probe 958.97:959.23:801.36: 101.39 uA, 0.2880 mA/um at 1.25 times
   == release 1.1, as the sign-off solved it
   probe 958.97:959.23:801.36: 101.49 uA, 0.2883 mA/um at 1.25 times

With the links of every row cell taken out, so that each rail conducts as its
own metal, the piece carries 22 uA in both releases and the worst Metal1 piece
of either net is 0.157 mA/um:

.. list-table:: Piece and worst Metal1 piece at 1.25 times peak, and drop at peak
   :header-rows: 1

   * - Case
     - Piece (mA/um)
     - Worst VDD piece (mA/um)
     - Worst VSS piece (mA/um)
     - Drop VDD, VSS (mV)
   * - Release 1.1, as solved
     - 0.2883
     - 0.2883
     - 0.2926
     - 5.620, 4.460
   * - Release 1.2, as solved
     - 0.3155
     - 0.3155
     - 0.2918
     - 5.618, 4.457
   * - Release 1.2, g53 flip-flops unlinked
     - 0.2880
     - 0.2880
     - not run
     - 5.619, not run
   * - Release 1.1, every row cell unlinked
     - 0.0631
     - 0.1572 at (959.53, 703.08)
     - 0.1302 at (450.00, 275.94)
     - 6.593, 5.126
   * - Release 1.2, every row cell unlinked
     - 0.0631
     - 0.1572 at (959.53, 703.08)
     - 0.1312 at (450.00, 275.94)
     - 6.599, 5.132

Cause and fix
-------------

The rise is in the analysis, not in the design. The spares changed no rail,
strap or stack, took no stack off this rail and draw only leakage. The
reading rose because the solver ties each cell's supply terminal to every
node under its pin, and two 18.24 um spare flip-flops in place of fill cells
made 16.3 um of this rail a 2 milliohm bridge in the solver. The piece is a
0.26 um gap between two such bridges next to a stack, so it carries the
current that the solver moves along the rail between straps, ten times what
the cells there draw. The project's rail model gives 0.182 mA/um at worst on
VDD for the same layout (``runs/rail-model.txt``), and the solve with the
links taken out gives 0.157 mA/um. No metal-only fix is needed, and none is
proposed.

The reading will move again whenever cells are added, removed or changed
along a rail, for the same reason. A change in release 1.3 that uses spare
cells, or that reroutes metal without touching the grid, can shift it by a
similar amount either way.

Note that the links also lower the solver's drop. With them taken out the
drop at peak is 6.599 mV on VDD and 5.132 mV on VSS (0.550% and 0.428%, or
0.687% and 0.535% at 1.25 times), against the sign-off's 0.467% and 0.370%,
and still far within the limit of 2% at 1.25 times peak.

Release 1.3
-----------

The metal-only change of release 1.3 (run metal-01) touches no supply shape
and no cell, and its connections lie about 900 um west of g53. The sign-off
of ``cma_top_metal`` in the working build of commit 1d4c0b2 gives the same
IR solution at the piece, and ``make check-em`` at that level the same worst
Metal1 piece:

.. code-block:: text

   VDD  Metal1       302733  958.97 801.36      rail       0.44 um       0.1389    0.3156    0.3500 mA/um      9.8%

``make rail-trace RAIL_LEVEL=cma_top_metal`` on that sign-off's results:

.. code-block:: text

   == cma_top_metal VDD, as the sign-off solved it
   worst drop 5.618 mV
   probe 958.97:959.23:801.36: 111.06 uA, 0.3155 mA/um at 1.25 times
   == cma_top_metal VDD, the links of spare_g53_sdfrbp taken out
   took out 16 links of 2 terminals (spare_g53_sdfrbp)
   probe 958.97:959.23:801.36: 101.39 uA, 0.2880 mA/um at 1.25 times
   == cma_top_metal VDD, the links of every cell taken out
   took out 296331 links of 152178 terminals (*)
   worst drop 6.599 mV
   probe 958.97:959.23:801.36: 22.19 uA, 0.0631 mA/um at 1.25 times
   worst piece 959.530:959.790:703.08: 55.35 uA, 0.1572 mA/um

The figure at release 1.3 is therefore 0.316 mA/um as solved, a margin of
9.8%, with the same cause, and 0.157 mA/um at worst on VDD with the links
taken out. The project's rail model gives 0.182 mA/um on VDD and 0.204 mA/um
on VSS at release 1.3 (``make check-rail-model`` at that level).

Commands
--------

``make rail-trace`` writes the resistor list of one net of one level
(``RAIL_LEVEL``, ``RAIL_NET``; about 30 s, one thread) with
``scripts/dump_supply_network.tcl`` and solves it three times with
``scripts/solve_rail_links.py`` on the sign-off's IR folder of that level:
as solved, with the links of ``RAIL_UNLINK`` taken out, and with every
cell's links taken out, printing the probes of ``RAIL_PIECES`` and the worst
pieces. The solve needs ``numpy`` and ``scipy``, which the target installs
with pip into a virtual environment in ``build/rail-trace/``; CI does not
run it.

``write_pg_spice`` stops with ``map::at`` after the resistors and before the
current sinks, so the solve checks that the sink header follows the resistor
list and fails when it does not (seen on a list cut after 1,000 lines). The
resistor list written from ``build/spare/flow/final.def`` holds the same
resistors as one written from the sign-off's own ``layout/final.odb`` with
its tap pins, numbering aside. The figures of releases 1.1 and 1.2 above were
made with the same two scripts, run by hand before the target existed, for
example:

.. code-block:: text

   OMP_NUM_THREADS=4 build/rail-trace/venv/bin/python scripts/solve_rail_links.py \
     build/rail-trace/def-dump/spare_VDD.sp build/signoff/cma_top_spare/ir VDD \
     --unlink spare_g53_sdfrbp --probe 958.97:959.23:801.36

Not checked
-----------

- The solve hangs each SRAM's current half on each of its two VDD terminals,
  because the solver's sinks could not be written. Its figures match the
  sign-off's at the probes and in the worst drop, but the split inside the
  macros is not known.
- Sharing a cell's current equally over the nodes under its pin is an
  approximation of where the current enters the rail. The unlinked figures
  are estimates and were not compared with any other solver.
- The unlinked solve keeps the solver's own Metal1 resistances, which take
  the width of the widest shape at each piece (1.92 um at the piece itself),
  while the densities above divide by the rail's 0.44 um as the current
  density check does.
- The VSS piece at (380.09, 94.50) was solved as it stands and unlinked, but
  its bridges were not traced cell by cell.
- No sign-off check was run again, and the project's checks were not run on
  these results.
