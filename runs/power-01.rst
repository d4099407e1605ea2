Run power-01: where the power of release 1.3 goes
=================================================

This run splits the sign-off power of release 1.3 (level ``cma_top_metal``,
release run release-1.3 of commit f3e22a8) into the groups and units that
release 2.0 works on. It read the sign-off folder of that level and the
routed database of the metal-only stage, both as run release-1.3 left them,
and ran no sign-off check again. Every figure is at the typical corner
(1.20 V, 25 C) with the workload's activity over the power window of the
sign-off (475,440 to 1,145,627 ns), as the sign-off's own power figure is.

The run was made from the working checkout, with the build folder of run
release-1.3 given by two variables. You repeat it with:

.. code-block:: text

   make power-breakdown POWER_SIGNOFF_DIR=<release build>/signoff/cma_top_metal \
     POWER_DB=<release build>/metal/flow/final.odb POWER_DIR=<folder>

In a checkout whose ``build/`` holds that build, ``make power-breakdown``
alone does the same, since those are the defaults. The goal took 42 s: under
1 s to walk the clock network and write the netlist, 17 s for the timer, and
25 s for the breakdown itself. Its last lines:

.. code-block:: text

   clock wires: 3.5237 mW as shares of the drivers' switching, 3.5237 mW as 1/2 C V^2 density of the wire alone
   SRAM access estimate: macro_power_mw 2.0249 less the rows of 12 macros 0.1169 = 1.9080 mW (0.1590 mW a macro)
   sign-off's power_mw 68.210, difference -0.0000 mW (at most 0.05 allowed)
   clock buffers, gates and wires with their leakage: 21.315 mW, the sign-off's clock_power_mw 21.315
   PASS power breakdown adds up to 68.210 mW, -0.0000 mW off the sign-off's power_mw

How the power is split
----------------------

The sign-off's per-instance power file books every cell's internal,
switching and leakage power, where a cell's switching power is that of the
net it drives. The breakdown sorts the cells and splits two of the parts:

- The clock network is walked from ``clk`` and ``ring_clk`` through
  buffers, inverters and clock gates. It holds 1,398 buffers and inverters
  and 24 gates, whose power with their leakage is the sign-off's
  ``clock_power_mw`` (21.315 mW).
- Clock wires. A clock driver's switching power is 1/2 C V^2 times the
  transition density of its net, with C the pins' and the wire's capacitance
  together. The wire's part is the driver's switching times the wire's share
  of C, both read from the sign-off's typical SPEF. The pins' part stays with
  the driver, so the clock pins of the registers load their leaf buffers.
- Register clock pins. The timer is run again on the sign-off's own layout,
  libraries, SPEF, port loads and activity, with every register pin other
  than the clock held still (density 0, same duty, so that state-dependent
  tables weigh as before). The internal power left is the clock pin's.
  Register data is the rest of the register's internal and switching power.
- Logic by unit. Synthesis flattened the design, so apart from tie cells no
  logic cell carries a unit in its name. Each is booked to the units whose
  register, gate and macro inputs or output ports it feeds through other
  logic. Only 0.002 mW feeds more than one unit and is shared evenly.
- The SRAM access estimate is the sign-off's ``macro_power_mw`` less the
  macros' own rows, 1.908 mW or 0.159 mW for each of the 12 macros, which is
  the configured figure.
- Leakage of every cell is one group.

Power by group
--------------

==============================  ======  =====
Group                             mW      %
==============================  ======  =====
Clock buffers and inverters     17.664   25.9
Clock gates                      0.126    0.2
Clock wires                      3.524    5.2
Register clock pins             23.486   34.4
Register data                    5.856    8.6
Logic, ``u_stage1``              5.189    7.6
Logic, ``u_stage2``              5.099    7.5
Logic, ``u_stage3``              5.191    7.6
Logic, ``u_frame``               0.001    0.0
Logic, ``u_ring``                0.000    0.0
Logic, ``u_cfg_sync``            0.000    0.0
Logic, top level                 0.038    0.1
SRAM macros                      0.115    0.2
SRAM access estimate             1.908    2.8
Leakage                          0.014    0.0
Total                           68.210  100.0
==============================  ======  =====

Two thirds of the block's power is clocking: the tree, its gates and wires
draw 21.3 mW and the register clock pins another 23.5 mW. The flip-flops'
data and all the logic together draw 21.4 mW. The ring, the configuration
synchronizer and the frame control hold still in the workload, so their
logic draws next to nothing.

Power by unit
-------------

The clock tree column shares each clock net's buffer and wire among the
sinks that it serves. The gates keep their own output wire, and the macros
include the access estimate. Figures are in mW. The top level holds the port
registers and the 152 spare flip-flops.

==============  =========  ======  =====  =========  ========  ======  ======  =======  ======
Unit            Registers  Clock   Gates  Reg clock  Reg data  Logic   Macros  Leakage  Total
                           tree           pins
==============  =========  ======  =====  =========  ========  ======  ======  =======  ======
``u_stage1``         2228   6.483  0.050      7.252     1.914   5.189   0.672    0.004  21.564
``u_stage2``         2200   6.273  0.041      7.134     2.054   5.099   0.675    0.004  21.281
``u_stage3``         2171   6.729  0.043      7.003     1.860   5.191   0.675    0.004  21.506
``u_frame``            39   0.151  0.000      0.219     0.000   0.001   0.000    0.000   0.371
``u_ring``            143   0.071  0.000      0.124     0.000   0.000   0.000    0.000   0.195
``u_cfg_sync``        135   0.343  0.000      0.506     0.000   0.000   0.000    0.000   0.850
Top level             426   1.130  0.000      1.248     0.027   0.038   0.000    0.001   2.443
Total                7342  21.180  0.134     23.486     5.856  15.517   2.023    0.014  68.210
==============  =========  ======  =====  =========  ========  ======  ======  =======  ======

Clock wire by routing rule
--------------------------

============  ===============  ====  =========  ======  =====  =====
Clock         Rule             Nets  Leaf nets  Length  Wire   Wire
                                                (um)    (pF)   (mW)
============  ===============  ====  =========  ======  =====  =====
``clk``       ``clock_trunk``   405          0  91,970  11.19  1.723
``clk``       default           985        970  93,285  12.44  1.784
``ring_clk``  ``clock_trunk``     8          0   2,954   0.28  0.008
``ring_clk``  default            26         26   2,822   0.34  0.010
============  ===============  ====  =========  ======  =====  =====

The nets from the two clock ports are driven from outside the block, have no
row in the power file and count in no figure. Among the default-rule nets of
``clk`` are 15 that branch: each drives one or two clock gates (18 of the 24)
whose own output is a buffered tree, 537 um in all. These are the gate-input
nets that the design review's finding on the trunk rule at clock gates
expects in release 1.3.

Clock buffers by size
---------------------

A branch drives other buffers or gates, a leaf only register and SRAM clock
pins. The load is the pins' and wire's capacitance of the net that the cell
drives. The pins column is the switching power into the sinks' input pins.

==================  ======  =====  ======  =====  =====  ========  =====  =====  =====
Master              Role    Count  Fanout  Load   Max    Internal  Pins   Wire   Total
                                           (fF)   (fF)   (mW)      (mW)   (mW)   (mW)
==================  ======  =====  ======  =====  =====  ========  =====  =====  =====
``sg13g2_buf_1``    branch      7     1.0   10.7   23.4     0.011  0.012  0.003  0.026
``sg13g2_buf_2``    branch     10     1.3   15.9   34.9     0.027  0.020  0.012  0.059
``sg13g2_buf_2``    leaf       22     4.5   21.3   27.3     0.060  0.058  0.034  0.153
``sg13g2_buf_4``    branch     29     1.3   19.3   86.7     0.141  0.056  0.041  0.237
``sg13g2_buf_4``    leaf      261     6.2   29.3   43.6     1.328  0.963  0.550  2.841
``sg13g2_buf_8``    branch     93     2.2   31.3  194.9     0.937  0.277  0.299  1.513
``sg13g2_buf_8``    leaf      120     8.0   41.0   79.8     1.003  0.464  0.362  1.829
``sg13g2_buf_16``   branch    259     4.4  114.0  348.6     3.366  2.061  1.376  6.803
``sg13g2_buf_16``   leaf      433     7.8   36.9   72.8     5.236  1.214  0.741  7.191
``sg13g2_inv_16``   branch      4     1.0   52.9   58.4     0.007  0.004  0.006  0.016
``sg13g2_inv_16``   leaf      160     7.0   32.3   73.3     0.259  0.161  0.091  0.512
``sg13g2_slgcp_1``  branch     24     1.0   21.8   45.6     0.085  0.041  0.008  0.134
==================  ======  =====  ======  =====  =====  ========  =====  =====  =====

The tree builder put 433 of its 996 leaves on ``sg13g2_buf_16``, which
drive 36.9 fF on average, the load that a ``sg13g2_buf_4`` drives at a
quarter of the energy. The breakdown prices each leaf on the smaller cells
from the typical Liberty (65 ps input slew, the sign-off's clock slew, and
each leaf's own load and density). The Liberty figure of the present cells
(5.214 mW for the ``sg13g2_buf_16`` leaves) is within 0.5% of the measured
5.236 mW:

==================  ======  ========  =================  ========  ===========  =======  ======
Master              Leaves  Measured  As                 Internal  Input pins   Worst    Saving
                            (mW)                         (mW)      saved (mW)   edge     (mW)
                                                                                (ps)
==================  ======  ========  =================  ========  ===========  =======  ======
``sg13g2_buf_16``      433     5.236  ``sg13g2_buf_8``      2.645        0.442       51   3.033
``sg13g2_buf_16``      433     5.236  ``sg13g2_buf_4``      1.334        0.695       88   4.597
``sg13g2_buf_8``       120     1.003  ``sg13g2_buf_4``      0.503        0.095       94   0.596
``sg13g2_buf_4``       261     1.328  ``sg13g2_buf_2``      0.716        0.056       98   0.668
``sg13g2_inv_16``      160     0.259  ``sg13g2_inv_4``      0.067        0.287       87   0.479
==================  ======  ========  =================  ========  ===========  =======  ======

The worst edge is the Liberty output transition at the largest load of the
group, at the cell's pin. The wire's own slew at the far sinks is not in it.

Clock gates and their subtrees
------------------------------

Each of the 24 gates drives a buffered subtree. The gates of one kind differ
by under 10% in their subtree power, so they are shown by kind with their
sums. The subtree is the gate, its buffers with their wire, and the
registers below it (in total, of which their clock pins).

===============  =====  =========  ========  =========  ======  =======  =========  =========  =======
Gate             Gates  Registers  Buffers   GATE duty  Gates   Buffers  Reg clock  Registers  Subtree
                        each       each                 (mW)    (mW)     pins (mW)  (mW)       (mW)
===============  =====  =========  ========  =========  ======  =======  =========  =========  =======
``u_cg_data``        6        264  40 to 53     0.9461  0.0546    7.303      7.129     10.351   17.708
``u_cg_comb``        3        176  29 to 31     0.9461  0.0234    2.528      2.303      2.393    4.944
``u_cg_weight``      6        192  30 to 34     0.2500  0.0337    1.392      1.355      2.961    4.387
``u_cg_tap``         3        288  45 to 54     0.0278  0.0074    0.093      0.108      0.257    0.357
``u_cg_coef``        6         64  11 to 16     0.0556  0.0150    0.127      0.110      0.140    0.282
===============  =====  =========  ========  =========  ======  =======  =========  =========  =======

The gates pass as many clock pulses as their GATE duty in every case. The
data and combine gates are open in 94.6% of cycles, so their 2,112 registers
and 351 buffers run almost as if free, and they hold 22.7 mW of the 27.7 mW
below the gates. The mean internal and leakage power of a gate, 3.54 uW, is
the cost that the enable register estimate below takes for a new one.

Enable registers
----------------

Synthesis names 3,412 registers ``$_DFFE_``, in 139 groups. For each
register the breakdown simulates the logic cone of its D input (up to 10
levels and 150 cells, every pattern of up to 12 leaves, else 2,048 random
ones) with each net of the cone forced to 0 and to 1, and keeps the net
whose value makes D equal Q on every pattern and that holds that value for
the largest share of the workload's time. A gate on that net is exact, so
the hold fraction found is one that such a gate reaches. Where no net was
found, the hold fraction is bounded by 1 less the busiest bit's Q toggles
per cycle. The saving is the clock pins' power times the hold fraction, less
one gate for every 8 registers at 3.54 uW. The 20 largest:

====  ================================  ====  ========================  =======  ======  =====  =====  ======
Rank  Register                          Bits  Clock                     Q per    Clock   Found  Hold   Saving
                                                                        cycle    pins                  (mW)
                                                                                 (mW)
====  ================================  ====  ========================  =======  ======  =====  =====  ======
1     ``u_stage3.u_bank_ctrl.din``        96  ``clk``, free             0.0068   0.4436  96/96  0.986  0.3950
2     ``u_stage2.u_bank_ctrl.din``        96  ``clk``, free             0.0067   0.4394  95/96  0.994  0.3942
3     ``u_stage3.dn_data``                96  ``clk``, free             0.0068   0.4414  96/96  0.986  0.3929
4     ``u_stage2.dn_data``                96  ``clk``, free             0.0068   0.4408  77/96  0.986  0.3922
5     ``res_data_q``                      96  ``clk``, free             0.0068   0.4404  81/96  0.986  0.3919
6     ``u_stage1.dn_data``                96  ``clk``, free             0.0067   0.4398  74/96  0.986  0.3912
7     ``u_stage1.u_bank_ctrl.din``        96  ``clk``, free             0.0062   0.4298  96/96  0.991  0.3835
8     ``u_cfg_sync.pending_cfg_q``        51  ``clk``, free             0.0000   0.3022  51/51  1.000  0.2774
9     ``u_stage1.u_bank_ctrl.tag_b``      51  ``clk``, free             0.0000   0.3012  51/51  1.000  0.2765
10    ``u_stage1.u_bank_ctrl.tag_a``      51  ``clk``, free             0.0000   0.3011  51/51  1.000  0.2763
11    ``u_stage2.u_combine.e_copy``       64  ``u_cg_comb``             0.0063   0.2744  64/64  0.986  0.2423
12    ``u_stage3.u_combine.e_copy``       64  ``u_cg_comb``             0.0063   0.2743  64/64  0.986  0.2422
13    ``u_stage3.u_combine.y_copy``       64  ``u_cg_comb``             0.0097   0.2758  58/64  0.980  0.2420
14    ``u_stage1.u_combine.e_copy``       64  ``u_cg_comb``             0.0069   0.2733  64/64  0.986  0.2412
15    ``u_stage1.u_combine.y_copy``       64  ``u_cg_comb``             0.0104   0.2752  62/64  0.979  0.2411
16    ``u_stage2.u_combine.y_copy``       64  ``u_cg_comb``             0.0097   0.2741  59/64  0.980  0.2402
17    ``u_stage1.u_seq.block_tag``        46  ``clk``, free             0.0000   0.2715  46/46  0.946  0.2357
18    ``u_stage2.u_bank_ctrl.tag_a``      42  ``clk``, free             0.0000   0.2478  42/42  1.000  0.2266
19    ``u_stage2.u_bank_ctrl.tag_b``      42  ``clk``, free             0.0000   0.2478  42/42  1.000  0.2266
20    ``u_stage2.u_seq.block_tag``        37  ``clk``, free             0.0000   0.2186  37/37  0.946  0.1892
====  ================================  ====  ========================  =======  ======  =====  =====  ======

The hold net was found for every bit in 105 groups, for some bits in 13 and
for none in 21. The groups that follow the 20 above are the remaining tag
and combine registers, the capture and port registers, and the
accumulators, the residuals and the update hold registers of the PEs behind
the data gates (ranks 21 to 66, 0.05 to 0.18 mW each). The accumulators
hold in only 72% of the time. The sequencer counters (``u_seq.cyc``) toggle
in 31% of cycles, and the coefficient registers behind the coefficient
gates and single registers of ``ring_clk`` lose on a gate of their own.

========================================================  ======  =========  =====  ======
Enable register groups                                    Groups  Registers  Gates  Saving
                                                                                    (mW)
========================================================  ======  =========  =====  ======
Every group that gains                                       121      3,007    416  11.397
8 bits and more, hold net found in some bit                   92      2,903    380  11.262
8 bits and more, hold net found in every bit                  82      2,260    299   8.875
8 bits and more on free-running ``clk``                       51      1,623    214   6.586
8 bits and more behind a gate                                 42      1,344    174   4.703
========================================================  ======  =========  =====  ======

A bad input
-----------

``make power-breakdown-bad`` runs the breakdown on a copy of the power file
without its last 20,000 rows, on the same tables, and must fail. It did:

.. code-block:: text

   kept 149808 of 169808 lines of .../signoff/cma_top_metal/power/instances.tsv
   FAIL 20000 of 55927 cells of the layout have no row in .../bad/signoff/power/instances.tsv, such as _077362_, _077363_, _077364_
   FAIL the clock wire power differs by more than 2% between the two methods
   FAIL the groups add up to 15.203 mW, -53.0068 mW off the sign-off's power_mw 68.210
   PASS the power breakdown failed a power file without its last rows, as expected

What this run does not show
---------------------------

- The activity comes from a simulation without cell delays, so glitches
  count nowhere, as in the sign-off.
- Only the typical corner was read. The slow and fast corners of ``make
  figures`` were not split.
- The SRAM access estimate is taken as the sign-off's difference. That it
  equals the configured figure is checked by ``make sram-power``, not here.
- The hold fraction is a share of all cycles. For the registers behind the
  data and combine gates it is slightly above the share of their clocked
  cycles. Where no hold net was found (21 groups), or found in only some
  bits (13), the figure is a bound or rests on those bits alone.
- The enable saving leaves out the leaf wire, leaf buffer and parent pins
  that a gate would also spare, and the load that the gates add to their
  enable nets.
- The leaf resize figures hold each leaf's load and take no room for a spare
  flip-flop on the leaf. The upper tree was not repriced.
- Each logic cell is booked to the units it feeds, which for a cell that
  serves a clock gate's enable counts the gate's unit.
