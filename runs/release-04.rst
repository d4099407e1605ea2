release-04: hold buffers only where hold misses, sign-off pass with every project check
=======================================================================================

A clean checkout of commit 2f127cc, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--record`` with 8 threads for the flow and 12 cores for
the sign-off. It is release-03 with the hold repairs of route-06, which
buffer only the ends under the hold margin. The flow took 2 minutes and the
sign-off 1,252 s. The sign-off passed, and every project check passed after
it. The run wrote ``runs/signoff.csv``, committed as it came;
``runs/em-ir.txt`` and ``runs/rail-model.txt`` are the reports of the
current density check and the rail model on it, and ``release-04.png`` was
drawn by ``make route-picture``. Its figures equal route-06's, which ran the
same flow from the clock tree stage on at the same thread count. DRC ran the
kit's main rules (590 rules); the command leaves the kit's extra rules out for
a design of over 10,000 cells, and density was not checked.

.. image:: release-04.png

The 12 macros stand in three stage bands on the east side, stage 1 at the
south, each row of two with a routing channel between them. Each stage's
logic lies between its macro rows and west of them, and the clock trunk runs
in the macro-free west channel.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 876 s
   PASS  drc          3 of 3 items passed, 973 s
   PASS  power        4 of 4 items passed, 1128 s
   PASS  ir           2 of 2 items passed, 1252 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cma_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   slack | setup/func/slow_1p08V_125C | 0.64294 ns, u_stage2.u_pe1.upd_2$_DFF_PP0_/Q to u_stage2.u_pe1.r_q[14]$_DFFE_PP_/D
   slack | hold/func/slow_1p08V_125C | 0.26376 ns, u_stage1.u_pe0.weight[78]$_DFF_PP0_/Q to u_stage2.u_bank_ctrl.tag_a[50]$_DFFE_PP0P_/SCD
   slack | hold/func/fast_1p32V_m40C | 0.058966 ns, u_stage3.u_pe1.operand_lb[6]$_DFF_P_/Q to u_stage3.u_bank_ctrl.a_read_data[88]$_DFF_P_/SCD
   slack | output_setup/func/slow_1p08V_125C | 1.2528 ns, cap_data_q[2][6]$_DFFE_PP0P_/Q to cap3_data[6]
   slack | output_hold/func/fast_1p32V_m40C | 0.13331 ns, res_data_q[89]$_DFFE_PP0P_/Q to res_data[89]
   ir | drop/VDD | 0.46158 % (at most 1.6), 5.54 mV at _071097_ (543.95, 272.491)
   ir | drop/VSS | 0.36608 % (at most 1.6), 4.39 mV at clkbuf_1_0_0__000803_ (660.24, 290.67)
   size | cells | 43916 cells (at most 96000), buffers and ties aside; 64000 planned

.. list-table::
   :header-rows: 1

   * - Figure
     - release-03
     - release-04
   * - Setup WNS, slow corner (ns)
     - +0.800
     - +0.643
   * - Hold WNS, slow and fast corner (ns)
     - +0.323, +0.092
     - +0.264, +0.059
   * - Hold buffers (tree, global route, ECO)
     - 47, 428, 60: 535
     - 40, 8, 2: 50
   * - Standard-cell area (um2)
     - 926,291
     - 924,083
   * - Power, workload in steady state (mW)
     - 66.19
     - 66.28
   * - IR drop VDD, VSS at peak
     - 0.461%, 0.366%
     - 0.462%, 0.366%
   * - Worst Metal1 rail at 1.25 times peak (mA/um, limit 0.35)
     - 0.298
     - 0.299
   * - Rail via stacks taken off the clock trunk
     - 7
     - 3

Flow figures. After the clock tree the slow corner's worst setup slack was
+0.34 ns; at global route it read -0.01 ns before repair and +0.28 ns after,
within the 0.36 ns of the period that the plan allows before routing.
Global routing ended with no overflow (18% of the tracks used; the tightest
gcell area, at (1584, 446) um, at 120% of what detailed routing can fill),
and detailed routing and the ECO stage ended with no violation. The ECO took
3 rail via stacks off the clock trunk in one round and added 2 hold buffers.

The project's checks on the same build, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Current density at 1.25 times peak (``make check-em``)
     - worst Metal1 rail 0.299 mA/um (VDD) and 0.288 (VSS) against 0.35;
       straps, macro pins and vias 49% margin or more; IR drop at 1.25 times
       peak 0.577% and 0.458% against 2%
   * - Rail pieces that the solver's current file puts over the limit
       (``make check-rail-pieces``)
     - none
   * - Rail model (``make check-rail-model``)
     - 0.182 mA/um (VDD), 0.204 (VSS); its bad case fails as it should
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

``make ci`` passed on a clean checkout of the same commit in 955 s.
