release-03: two PEs per stage, sign-off pass with every project check
=====================================================================

A clean checkout of commit d9515ed, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--record`` with 8 threads for the flow and 12 cores for
the sign-off. It holds the frozen RTL of two PEs per stage (commit 371f819),
the outline of ``runs/freeze.rst``, the clock trunk fix of route-05 (commit
decccc2) and the sign-off's supply taps at the grid's own (commit 241776a,
checked by ``make check-power-sources``). The flow took 2 minutes and the
sign-off 1,254 s. The sign-off passed, and every project check passed after
it. The run wrote ``runs/signoff.csv``, committed as it came, and
``runs/em-ir.txt`` and ``runs/rail-model.txt`` are the reports of the current
density check and the rail model on it. DRC ran the kit's main rules (590
rules); the command leaves the kit's extra rules out for a design of over
10,000 cells, and density was not checked.

.. image:: release-03.png

The 12 macros stand in three stage bands on the east side, stage 1 at the
south, each row of two with a routing channel between them. Each stage's
logic lies between its macro rows and west of them, and the clock trunk runs
in the macro-free west channel.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 837 s
   PASS  drc          3 of 3 items passed, 855 s
   PASS  power        4 of 4 items passed, 1108 s
   PASS  ir           2 of 2 items passed, 1219 s
   PASS  gatesim      20 of 20 items passed, 1254 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cma_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   slack | setup/func/slow_1p08V_125C | 0.80008 ns, u_stage1.u_pe1.quad_2$_DFF_PP0_/Q to u_stage1.u_pe1.r_q[16]$_DFFE_PP_/D
   slack | hold/func/fast_1p32V_m40C | 0.092082 ns, u_stage3.u_pe1.operand_lb[0]$_DFF_P_/Q to u_stage3.u_pe1.canq_1$_DFF_PP0_/SCD
   slack | output_setup/func/slow_1p08V_125C | 1.3792 ns, cap_data_q[2][19]$_DFFE_PP0P_/Q to cap3_data[19]
   ir | drop/VDD | 0.461 % (at most 1.6), 5.53 mV at _071097_ (543.95, 272.491)
   ir | drop/VSS | 0.36558 % (at most 1.6), 4.39 mV at clkbuf_1_0_0__000803_ (660.24, 290.67)
   size | cells | 43916 cells (at most 96000), buffers and ties aside; 64000 planned

.. list-table::
   :header-rows: 1

   * - Figure
     - release-02 (P = 3)
     - release-03 (P = 2)
   * - Setup WNS, slow corner (ns)
     - +0.753
     - +0.800
   * - Hold WNS, slow and fast corner (ns)
     - +0.196, +0.071
     - +0.323, +0.092
   * - IR drop VDD, VSS at peak
     - 0.591%, 0.479%
     - 0.461%, 0.366%
   * - Power, workload in steady state (mW)
     - 86.72
     - 66.19
   * - Standard-cell area (um2)
     - 1,142,845
     - 926,291
   * - Worst Metal1 rail at 1.25 times peak (mA/um, limit 0.35)
     - 0.396
     - 0.298
   * - Rail pieces over the limit, VDD and VSS
     - 22, 4
     - 0, 0
   * - Clock trunk faults
     - 2
     - 0 on 413 nets
   * - Hold buffers (tree, global route, ECO)
     - not counted
     - 47, 428, 60

Flow figures. After the clock tree the slow corner's worst setup slack was
+0.34 ns, and +0.41 ns after repair at global route, with no negative slack.
Global routing ended with no overflow (18% of the tracks used; the tightest
gcell area, at (1555, 662) um, at 116% of what detailed routing can fill),
and detailed routing and the ECO stage ended with no violation. The ECO took
7 rail via stacks off the clock trunk in one round and added 60 hold buffers
for the fast corner, whose flow reading was +0.048 ns before them and +0.074
ns after; the sign-off reads +0.092 ns.

The project's checks on the same build, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Current density at 1.25 times peak (``make check-em``)
     - worst Metal1 rail 0.298 mA/um (VDD) and 0.288 (VSS) against 0.35;
       straps, macro pins and vias 49% margin or more; IR drop at 1.25 times
       peak 0.576% and 0.457% against 2%
   * - Rail pieces that the solver's current file puts over the limit
       (``make check-rail-pieces``)
     - none
   * - Rail model (``make check-rail-model``)
     - 0.181 mA/um (VDD), 0.204 (VSS); its bad case fails as it should
   * - Clock trunk (``make check-clock-trunk``)
     - 405 trunk nets of ``clk`` and 8 of ``ring_clk`` at double width and
       spacing on Metal3 and above
   * - Scan shift (``make check-scan``)
     - all 9 chains (8 of 873 or 874 flip-flops on ``clk``, 203 on
       ``ring_clk``) shift every bit
   * - Four-state reset, RTL and final netlist (``make check-reset-x``)
     - no control output unknown after reset
   * - Floorplan (``make check-floorplan``)
     - aspect 1.400, starting utilization 51.98%, stage regions 47.6%, 47.2%
       and 46.3%, 297 pins in order, 12 macros
   * - Supply taps (``make check-power-sources``)
     - the sign-off feeds VDD and VSS at the grid's 5 taps each

The Metal1 rail pieces of release-02. In release-02 the current file put 24
Metal1 rail pieces over the limit, at 123 to 139 uA each. ``make
check-rail-pieces`` (commit 050c75e) took each piece's rail, 0.44 um wide as
the grid draws it, and computed the current from the voltage difference
between the nearest nodes on either side in the solver's voltage file and the
rail's resistance between them. The voltages carry 1 to 71 uA, at most 0.203
mA/um, so those readings were not current in the rail, and the item's
'tool:' row stood on that evidence. In release-03 no piece is over the limit,
so the row is gone.

The size of the design stays over the requirements' 32,000 cells, as
``runs/synth-02.rst`` records; ``signoff/pending`` lists the locked planned
size of 64,000 as a limit that no longer states the specification.
