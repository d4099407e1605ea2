route-01: first clock tree and routing
======================================

The placed design of commit 14792ab went through the first clock tree, timing
repair, global and detailed routing and fill, with the flow of commit 30a7062.
Hold was repaired with a 0.1 ns margin.

The clock tree has its own trunk: a root buffer beside the ``clk`` pin drives
``clk_trunk``, which runs north and south on Metal4 in the west channel to one
tap per band (the I/O band and the three stage bands). The tree builder then
builds each band's tree below its tap. Each SRAM clock pin hangs on an upper
level of its band's tree.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Note
   * - After the clock tree, placed estimate
     - +0.53
     - 0
     - +0.10
     - 265 hold buffers
   * - Global route, adjustment 0.3
     -
     -
     -
     - 4,900 tracks of overflow left, not routed on
   * - Global route, adjustment 0.1, after repair
     - -0.77
     - -19.31
     - +0.09
     - 786 tracks of overflow, 303 more hold buffers
   * - Routed, nominal extraction
     - +0.79
     - 0
     - -0.151
     - 0 router violations, 0 antenna violations

The hold misses after extraction were on the input port registers
(``in_sample_q[87]/SCD`` -0.151 ns) and on ``u_stage1.u_bank_b_lo`` ``A_DIN[6]``
(-0.119 ns), whose macro was hung only 0.79 ns ahead of its band. Hold had been
repaired on estimated wires that read 0.25 ns worse once extracted.

The clock trunk check found 335 faults: short nets from the clock gates, the
``ring_clk`` tree and the band delay chains had Metal1 and Metal2 wire away
from their pins, since the router's clock layer range did not reach them.

The congestion comes from placement. Of 3,144 stage-2 registers, 1,537 sit in
stage 3's band, and 1,149 stage-3 registers sit in stage 2's. Their nets go
round the west ends of the back-to-back macro rows, and overflow gathers at x
1,100 to 1,200 um along the stage-2 strip.

Not run: the GDS and sign-off.
