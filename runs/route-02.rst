route-02: second routing and the first sign-off attempt
=======================================================

Run 2 took the fixes of route-01 (the flow of commit efe5965): each SRAM clock
taken from the level that puts it 0.94 to 1.21 ns ahead of its band, a hold
margin of 0.2 ns at the tree and at global route, and a per-net layer range on
the trunk nets. The GDS was merged from the kit's cell and SRAM layouts.

.. image:: route-02.png

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Note
   * - After the clock tree, placed estimate
     - +0.52
     - 0
     - +0.20
     - 4,707 hold buffers
   * - Global route, adjustment 0.1, after repair
     - -1.20
     - -127.86
     - +0.20
     - 464 tracks of overflow, 2 gcell edges short, 311 more hold buffers
   * - Routed, nominal extraction
     - +0.89
     - 0
     - -0.151
     - 0 router violations, 0 antenna violations, 139,106 fill cells

The SRAM hold misses of route-01 are gone. The cell area grew to 1,172,300 um2
(56% of the core with the macros), mostly from the 5,018 hold buffers that the
0.2 ns margin asked for.

The clock trunk check failed with 151 faults on 488 trunk nets. Global route
dropped the non-default rule on 44 clock nets under congestion (GRT-0273), and
the router kept neither the clock layer range nor the per-net range, so the
root, band and many tree nets carry Metal2 wire away from their pins. The
check's bad input, a copy with the rule taken off two trunk nets, failed as
expected with 153 faults.

The whole sign-off was started on this layout and ended after about ten
minutes, before power, IR, DRC and LVS had run, because the session that
started it stopped. These groups had printed:

.. code-block:: text

   FAIL  slack        36 of 39 items passed
     setup/func/slow_1p08V_125C: -0.589 ns, u_stage3.u_pe0.quad_2 to u_stage3.u_pe0.r_i[0]; 188 of 17537 endpoints miss
     output_setup/func/slow_1p08V_125C: -0.158 ns, res_data_q[48] to res_data[48]
     recovery/shift/slow_1p08V_125C: -1.3608 ns, rst_n to u_stage3.dn_data[14]/RESET_B; 490 of 3213 endpoints miss
   FAIL  electrical   10 of 19 items passed
     slew/func/slow_1p08V_125C: 4 pins over; worst _083120_/B1 2.633 ns (at most 2.507)
     capacitance/func/slow_1p08V_125C: 8 pins over; worst load_slew19888/X 399.7 fF (at most 300)
     port_buffers: 2 ports meet logic with no buffer or pad between: ring_rst_n, rst_n
   FAIL  clocks       14 of 16 items passed
     slew/func/typ_1p20V_25C: 325.18 ps (at most 150), u_stage3.u_combine.y_copy[52]/CLK
   ERROR gatesim      final/build: a cell and a signal of the same name (clk_macro_48983)
   PASS  lock, design, size, bench, placement, coverage, antenna, corners, macros,
         exceptions, constrained, sdc; hold passed in every mode and corner

Causes, read from the reports:

- Setup. The flow repairs at nominal RC, while sign-off times the slow corner
  with the extraction rules' capacitance times 1.12. The flow's +0.89 ns became
  -0.589 ns.
- Recovery in shift mode. ``test_mode`` hands ``rst_n`` to the flip-flops past
  the synchronizers, and the path counts from the mean clock arrival (2.48 ns)
  through a reset tree of ``inv_1`` and ``buf_1`` cells that takes 5.1 ns,
  against a bound of 7.0 ns.
- Electrical. Long detoured nets, and no port buffer on the two resets.
- The name clash of an SRAM clock buffer and its net, fixed in befdc23 after
  this run.

These causes are the input of the next layout iteration.
