speed-01: where the time goes at 6.25 ns, and the layout runs of release 3.0
============================================================================

Release 2.0, as routed (DEF ``deff2bfd...``), was timed again by the
sign-off at the 6.25 ns core clock of the 160 MHz grade. The configuration
was a copy of ``signoff/cma_top_fast.toml`` that names release 2.0's netlist,
DEF and GDS, run with ``--only timing`` once with the sign-off's cell
libraries and once with the kit's current ones
(``signoff/kit_libraries.toml``). ``scripts/timing_groups.tcl`` then sorted
every failing setup end of the slow corner by path group from the sign-off's
own layout and parasitics, with the worst path of each group and its clock
arrivals. The skew column is the launch arrival less the capture arrival,
which is what the path would gain with both clocks equal.

Release 2.0 at 6.25 ns
----------------------

With the sign-off's libraries, 1,224 of 15,203 ends miss, setup by up to
0.576 ns and the recovery of the reset release by up to 0.315 ns.

.. list-table:: Release 2.0 at 6.25 ns, sign-off's libraries, slow corner
   :header-rows: 1

   * - Group
     - Ends missed
     - Worst slack (ns)
     - Launch / capture clock (ns)
     - Skew (ns)
     - Worst path
   * - Reset release
     - 95
     - -0.576
     - 2.073 / 1.018
     - 1.055
     - ``u_core_rst.stage2_q`` to the enable of ``u_stage1.u_cg_dn``
   * - Accumulate and saturate
     - 501
     - -0.508
     - 1.978 / 1.672
     - 0.306
     - ``u_stage3.u_pe1.upd_2`` to ``acc_q[32]``
   * - Control and clock gate enables
     - 15
     - -0.520
     - 1.916 / 1.745
     - 0.172
     - ``u_stage3.u_bank_ctrl.discard_left[0]`` to ``a_addr[1]``
   * - Weight update
     - 510
     - -0.497
     - 2.106 / 1.859
     - 0.247
     - ``u_stage2.u_pe0.quad_3`` to ``c_i[30]``
   * - Multiplier
     - 58
     - -0.389
     - 2.071 / 1.872
     - 0.198
     - ``u_stage2.u_pe1.operand_rb[1]`` to ``product_b[29]``
   * - CMA error
     - 45
     - -0.207
     - 1.914 / 1.698
     - 0.216
     - ``u_stage1.u_seq.block_tag[36]`` to ``u_combine.m_copy[8]``
   * - Operand select, SRAM read, SRAM write, tap line, ports, crossings
     - 0
     -
     -
     -
     -

With the kit's current libraries 1,470 ends miss, by up to 0.767 ns. The
multiplier reads worst there relative to the rest (-0.715 ns, 131 ends),
followed by accumulate and saturate (-0.767 ns, 591 ends), weight update
(-0.751 ns, 570), control (-0.679 ns, 23), reset release (-0.670 ns, 110)
and CMA error (-0.498 ns, 45). The same six groups miss, with the same
worst paths, and the skew in them is 0.215 to 0.289 ns (1.085 ns in the reset
release).

Three causes stand out. Every datapath group launches from a free-running
register (the PE's operation flags, the sequencer) and captures behind a
clock gate whose branch arrives 0.2 to 0.3 ns early, because the tree
builder balances each gated subtree on its own and counts the gate as one
sink of its band. The reset release launches from a late leaf and is
captured at the clock pins of gates far from their registers. The rest is
logic that release 2.0's recovery had sized down to its 0.15 ns guard band
at 7.272 ns. No operand select, SRAM, port or crossing path misses, so the
measures of the plan for those groups are not needed, and the two-stage
multiplier would repair one group of six.

Layout runs
-----------

Each run is ``make fast-gds`` on the release 2.0 RTL synthesized at
6.25 ns, followed by ``signoff run --only timing`` on
``signoff/cma_top_fast.toml`` and on its kit-library configuration. The
synthesis estimate moved from 0.16 ns of slack at 7.27 ns (release 2.0's
netlist) to 0.02 ns at 6.25 ns, and global placement read -0.666 ns with
ideal clocks, where release 2.0's netlist read +0.089 ns at 7.272 ns, that is
-0.933 ns at 6.25 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, sign-off / kit (ns)
     - Hold, sign-off / kit (ns)
     - Result
   * - fast-01
     - clock gates cloned, gated branches delayed, spare leaves reserved,
       repair and recovery at 6.25 ns
     - +0.307 / +0.221
     - +0.010 / -0.018
     - kit hold missed on 3 scan links from stage 2 to stage 3, whose band
       arrives 0.245 ns later at the fast corner
   * - fast-02
     - bands delayed to the latest to the nearest 0.2 ns, in place of whole
       levels of 0.25 ns
     - +0.304 / +0.220
     - +0.026 / -0.007
     - kit hold missed on 9 paths from ``u_stage2.dn_data`` to
       ``u_stage3.u_bank_ctrl.din``
   * - fast-03
     - hold ECO after the supply-via stage, 0.06 ns on extracted wires
     - +0.304 / +0.228
     - +0.035 / +0.007
     - met; the flow read +0.060 ns on the worst kit hold path, the sign-off
       +0.007 ns
   * - fast-04
     - hold ECO margin 0.10 ns, from that 53 ps gap
     - +0.304 / +0.227
     - +0.082 / +0.058
     - met, taken; 369 hold cells in the ECO

In fast-01 the 30 clock gates with registers farther than 180 um from their
centre became 106 more copies (202 in all), and the farthest register after
routing lies 178.3 um from its copy. 14 delay buffers went ahead of early
copies, and 23 spare groups got a reserved free-running leaf at their
centre, which left the farthest such leaf 143 um from a group.

Release 3.0 at 6.25 ns
----------------------

.. list-table:: Run fast-04, slow corner, ends within 1.5 ns of slack
   :header-rows: 1

   * - Group
     - Worst slack, sign-off (ns)
     - Worst slack, kit (ns)
     - Skew in the sign-off's worst path (ns)
   * - SRAM read
     - +0.304
     - +0.286
     - -0.106
   * - Weight update
     - +0.446
     - +0.234
     - 0.197
   * - Accumulate and saturate
     - +0.450
     - +0.227
     - 0.117
   * - Multiplier
     - +0.498
     - +0.249
     - 0.176
   * - Ports
     - +0.879
     - +0.833
     - -1.283
   * - CMA error
     - +0.959
     - +0.714
     - 0.268
   * - Control and clock gate enables
     - +0.959
     - +0.733
     - -0.081
   * - Reset release
     - +1.143
     - +1.016
     - -0.143
   * - Operand select
     - +1.235
     - +1.151
     - 0.294
   * - Tap line
     - +1.465
     - +1.372
     - 0.063
   * - SRAM write, crossings
     - over 1.5
     - over 1.5
     -

The skew left in the datapath paths is 0.06 to 0.29 ns, about what it was,
so cloning and delaying the gated branches gained little on those paths.
The gain came from synthesis and repair at the new period. On the reset
release the skew went from 1.055 ns to -0.143 ns. The SRAM read path is now
the closest with the sign-off's libraries, at +0.304 ns with the 0.9 ns
clock lead.

Not run here: the rest of the sign-off, whose results are in the release
record. The skew columns are taken from one path per group, not from every
failing end.
