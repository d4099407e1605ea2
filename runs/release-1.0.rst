release-1.0: the signed-off block with its hand-off views
=========================================================

A clean checkout of commit a2351c2, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_CORES=12`` with an empty
home folder. The sign-off ran ``signoff run signoff/cma_top.toml --release``,
which compares the figures with ``runs/signoff.csv`` and records nothing, with
``signoff/pending`` empty. It gave SIGNOFF PASS, and every project check
passed after it. The whole goal took 31 minutes, of which the sign-off took
about 1,310 s. ``release-1.0.png`` was drawn by ``make route-picture``, and
``runs/em-ir.txt`` and ``runs/rail-model.txt`` are the reports of the current
density check and the rail model of this run.

The layout is that of release-04 with the supply taps made pins (commit
6f40f97), which changed no placement, route or timing figure. The limits were
copied again before the run: a cell ceiling of 92,000 and a die area goal of
3,444,200 um2.

Before the release, the same layout went through ``make signoff`` in the
working build (run route-07, commit e798c84). The sign-off passed, with the
nine views proved rebuilt and LVS clean on the new supply pins, but the
project's rail piece check stopped with ``FAIL VDD has no Metal1 rails``: it
took the first ``- VDD`` of the DEF, which was now the supply pin and not the
special net. Commit 337b5c4 reads the rails from the special nets only, and
the check passed again, as it does in this run.

.. image:: release-1.0.png

The supply pins are the ten markers on the north edge, five per net.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lvs          10 of 10 items passed, 790 s
   PASS  slack        39 of 39 items passed, 937 s
   PASS  drc          3 of 3 items passed, 1270 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 1304 s
   PASS  mutants      2 of 2 items passed, 1310 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cma_top: 31 passed; not applicable: frozen, levels, faults

   slack | setup/func/slow_1p08V_125C | 0.64294 ns, u_stage2.u_pe1.upd_2$_DFF_PP0_/Q to u_stage2.u_pe1.r_q[14]$_DFFE_PP_/D
   slack | output_setup/func/slow_1p08V_125C | 1.2528 ns, cap_data_q[2][6]$_DFFE_PP0P_/Q to cap3_data[6]
   slack | hold/func/slow_1p08V_125C | 0.26376 ns, u_stage1.u_pe0.weight[78]$_DFF_PP0_/Q to u_stage2.u_bank_ctrl.tag_a[50]$_DFFE_PP0P_/SCD
   slack | hold/func/fast_1p32V_m40C | 0.058966 ns, u_stage3.u_pe1.operand_lb[6]$_DFF_P_/Q to u_stage3.u_bank_ctrl.a_read_data[88]$_DFF_P_/SCD
   slack | output_hold/func/fast_1p32V_m40C | 0.13331 ns, res_data_q[89]$_DFFE_PP0P_/Q to res_data[89]
   slack | setup/shift/slow_1p08V_125C | 4.8475 ns, u_cfg_sync.held_cfg_q[3]$_DFFE_PP_/Q to u_cfg_sync.pending_cfg_q[1]$_DFFE_PP1P_/D
   ir | drop/VDD | 0.46158 % (at most 1.6), 5.54 mV at _071097_ (543.95, 272.491)
   ir | drop/VSS | 0.36608 % (at most 1.6), 4.39 mV at clkbuf_1_0_0__000803_ (660.24, 290.67)
   lvs | top/cma_top | compared 169493 instances, 55054 nets and 299 ports
   size | cells | 43916 cells (at most 1.38e+05), buffers and ties aside; 92000 planned
   goals | die_area_um2 | 3.4441e+06 (at most 3.4442e+06)

The current density check at 1.25 times peak (``runs/em-ir.txt``):

.. code-block:: text

   VDD  Metal1     rail      0.44 um    0.1316 mA   0.2991  0.3500 mA/um    14.5%
   VDD  TopMetal1  strap     6.00 um   15.7875 mA   2.6313  5.2500 mA/um    49.9%
   VSS  Metal1     rail      0.44 um    0.1269 mA   0.2884  0.3500 mA/um    17.6%
   VSS  TopMetal1  strap     6.00 um   15.9500 mA   2.6583  5.2500 mA/um    49.4%
   VDD       0.462%      0.577%      2.0%    71.2%
   VSS       0.366%      0.458%      2.0%    77.1%
   PASS

The LVS now compares 299 ports, the 297 signal ports and the two supply
pins, which the GDS labels on TopMetal1.

Views
-----

The sign-off's ``rebuilt`` check found each of the nine committed text views
equal to the one that this run wrote (the two Liberty files with no entry
different). The build outputs have these SHA-256 sums (``build/views/``):

.. code-block:: text

   14d05028abfb44df7e1ff224098b91aa8922cc87f3e7d7251cd2aacd5acde220  cma_top.gds
   2e324851469568ee5997839041aae2dcea0dfe279b28d8a9deeb1f709def2ce9  cma_top.def
   4ebc25e85a1ecb4f716129c6f52e949e1a3ed6f0d3b7e80c84cab62af1d58242  cma_top.v
   3702fc7d4f51bd8400c623b5769be9e39b94871874259d3c08db59c9061fde95  cma_top_fast_1p32V_m40C.spef
   e24275d63273e1a8d8daf0bb8b75c40ecfb4b27450413dbc5acf4cfa692eab73  cma_top_slow_1p08V_125C.spef
   7569834bd34116e650901d406b1237b534cf98374c2cbe8079c7c2d6c9eb05c2  cma_top.lef
   44b9649f1af481175029e916d92089e7d043da037fb682baffae2d2a2b442a79  cma_top_pins.txt
   fbd8a4654af6cfed527b0329935c38b66a0c41f014df1024954be14b068aa0e3  cma_top_scan.txt
   ad07d6dc84df3427e9d2aecef3a7c49bb25ba573e07af0eded87c02de16f0d6c  cma_top_slow_1p08V_125C.lib
   a5f7aa5f245da9b369fc5e0bfb0541233f74e027e6c9b52dddd4454f88efae4f  cma_top_fast_1p32V_m40C.lib
   4f8adc5e11c86e6c23560430351632e55d562aa614db4413e08975ad0e338c91  cma_top_func_slow_1p08V_125C.sdc
   d729829b3d64ab46c74281c1b05688f3c1886c6ec7f9aaa840518fe629f749d0  cma_top_func_fast_1p32V_m40C.sdc
   4c3f243ccf185790b422bdfca4fb3a37d5690242d29818aa718dea30eb60da52  cma_top_shift_slow_1p08V_125C.sdc
   10564f4d7a25c13fc35f7344a0cbed33c2bde6b8a23bb56b76bb9d8fc1d7ae74  cma_top_shift_fast_1p32V_m40C.sdc

The DEF and the netlist are byte for byte those of the build that wrote the
committed views. The GDS and SPEF files carry the time of writing, so their
sums change from run to run.

``make check-views`` read the committed abstract, each corner's model and
its functional SDC into a top level that holds the block alone, and compared
the worst slack of each port group with the sign-off's (ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Slow: views
     - Slow: sign-off
     - Fast: views
     - Fast: sign-off
   * - ``in_strobe``, ``in_sample``
     - setup, hold
     - 2.4168, 0.2961
     - 2.4145, 0.2984
     - 3.2549, 0.0898
     - 3.2536, 0.0800
   * - ``cap*``, ``res_*``
     - setup, hold
     - 1.2497, 0.3671
     - 1.2528, 0.4424
     - 2.6708, 0.0976
     - 2.6820, 0.1333
   * - ``ring_in``, ``ring_shift``, ``ring_load``
     - setup, hold
     - 26.4515, 0.6547
     - 26.4502, 0.6567
     - 28.5551, 0.1914
     - 28.5537, 0.1932
   * - ``ring_out``
     - setup, hold
     - 28.6041, 0.9415
     - 28.5988, 0.9353
     - 29.3465, 0.3134
     - 29.3472, 0.3122
   * - ``scan_in``
     - setup, hold
     - 3.7449, 0.3876
     - 3.7430, 0.3897
     - 4.5665, 0.0806
     - 4.5652, 0.0820

The inputs agree within 2.3 ps at the slow corner and 9.8 ps at the fast one
(``in_sample`` hold, where the views read higher). The outputs read up to
75 ps lower in the views (``cap*`` and ``res_*`` hold at the slow corner),
and ``ring_out`` up to 6.2 ps higher. The outputs read lower because the
sign-off removes the pessimism of the clock path that each
launching register shares with the reference register, which a model cannot
do. The first models, written with the flow's own parasitics and the kit's
later library revision, were off by up to 0.38 ns, and OpenROAD's model
writer, which leaves out the derates, by up to 0.35 ns. The views were then
moved to the sign-off's extraction and libraries (commit 600c726).

Figures
-------

``make figures`` measured these on the routed database with the views'
libraries and parasitics, and on the sign-off's IR solution and workload
activity (``doc/integration.rst`` has them in full).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``clk`` insertion delay of the registers, min, max, mean (ns)
     - 1.926, 2.113, 2.027
     - 0.835, 0.964, 0.907
   * - ``clk`` global skew, port register skew (ns)
     - 0.187, 0.114
     - 0.129, 0.070
   * - ``ring_clk`` insertion delay, min, max, mean (ns)
     - 0.871, 0.883, 0.878
     - 0.351, 0.361, 0.358
   * - Peak power, leakage (mW)
     - 53.75, 0.066
     - 81.17, 0.031

The worst supply tap carries 12.63 mA (VDD, x = 640.08 um) and 12.76 mA
(VSS, x = 690.08 um) at peak, 15.79 and 15.95 mA at 1.25 times peak, and the
five taps of each net add up to its current within 0.02%.

Timing with the kit's current libraries
---------------------------------------

The sign-off times the cells with its own copy of the kit's libraries
(revision 0.1.3), while the flow closes timing on the kit's current ones
(revision 0.1.4), which read slower. After the release, ``make
signoff-kit-libraries`` (commit ef64fc1) timed the same routed layout with
the kit's current libraries in place of the sign-off's copy
(``signoff/cma_top.kit_libraries.toml``, ``--only timing``, 8 cores,
230 s). All eight timing checks passed:

.. code-block:: text

   slack | setup/func/slow_1p08V_125C | 0.38392 ns, u_stage2.u_pe1.upd_2$_DFF_PP0_/Q to u_stage2.u_pe1.r_q[14]$_DFFE_PP_/D
   slack | output_setup/func/slow_1p08V_125C | 1.2442 ns, cap_data_q[2][6]$_DFFE_PP0P_/Q to cap3_data[6]
   slack | hold/func/slow_1p08V_125C | 0.21571 ns, u_stage1.u_pe0.weight[78]$_DFF_PP0_/Q to u_stage2.u_bank_ctrl.tag_a[50]$_DFFE_PP0P_/SCD
   slack | hold/func/fast_1p32V_m40C | 0.032495 ns, scan_in[1] to u_stage1.u_pe0.product_b[19]$_DFF_P_/SCD
   slack | output_hold/func/fast_1p32V_m40C | 0.13759 ns, res_data_q[89]$_DFFE_PP0P_/Q to res_data[89]
   SIGNOFF PARTIAL cma_top (not signed off): 8 passed

The worst fast hold is a scan input with a minimum input delay of 0. Models
written from the kit's current libraries were tried against this run and read
the outputs up to 127 ps lower than it (inputs within 7.4 ps), so the
committed models stay with the sign-off's libraries.

Decks
-----

DRC ran the kit's 590 main rules. The kit's extra rules were not run, since
the sign-off leaves them out of a release of over 10,000 cells. The density
rules were not run, since fill is a step of the chip. Antennas were checked
by the sign-off's check on the routed database (0 nets). The kit's KLayout
antenna deck was also run once, by hand and outside ``make``, on the GDS of
the same layout from the build that wrote the committed views (``klayout -b
-r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc -rd
input=cma_top.gds -rd topcell=cma_top -rd threads=4``, 24 minutes): its 31
rule categories gave 0 markers. A stricter copy of the deck, which gives no
credit for a diode that joins the net only on a higher metal, was then run
by hand on this run's own GDS (``build/views/cma_top.gds``, 6 threads, 18
minutes), and its 31 categories gave 0 markers too. That copy was made at
run time by editing the kit's deck outside the project, and is not
committed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-04
     - release-1.0
   * - Setup WNS, slow corner (ns)
     - +0.643
     - +0.643
   * - Hold WNS, slow and fast corner (ns)
     - +0.264, +0.059
     - +0.264, +0.059
   * - Ports compared by LVS
     - 297
     - 299
   * - Committed views proved rebuilt
     - none
     - 9
   * - Sign-off items pending
     - 1 (``cells_planned``)
     - 0
   * - Standard-cell area (um2)
     - 924,083
     - 924,083

Not checked: the models at the typical corner (none is written), and the
shift-mode SDC files in a top-level session (only the functional ones are
compared).
