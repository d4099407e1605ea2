place-01: trial placement
=========================

The synthesized netlist of commit 14792ab was taken through floorplan, power
grid, scan swap, global placement, scan stitching and detailed placement
(``make place``), and timed at the slow corner with ideal clocks, 5% derates
and 220 ps of setup uncertainty.

.. image:: place-01.png

The outline comes from the scan-inserted netlist at 52% starting utilization
and 1.4:1. The scan-inserted cells take 1,032,308 um2, so the core is
2,302.56 x 1,572.48 um and the die 2,322.72 x 1,659.42 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Starting utilization
     - 51.99%
   * - Stage 1, 2, 3 region density
     - 45.5%, 50.1%, 45.7% (limit 65%)
   * - Scan chains on ``clk``
     - 8, of 1,025 or 1,026 flip-flops
   * - Scan chain on ``ring_clk``
     - 1, of 203 flip-flops
   * - Setup WNS, TNS
     - 0.00 ns, 0.00 ns (worst slack +0.38 ns)
   * - Hold, worst
     - -0.55 ns

The five worst setup paths all end in the canceller's residual and update
registers, after the product sum, the rounding by 17 bits, the subtraction
and the 12-bit clamp::

    u_stage3.u_pe2.r_i[6]$_DFFE_PP_/D       6.690    6.314    0.376 (MET)
    u_stage3.u_pe2.r_i[8]$_DFFE_PP_/D       6.690    6.311    0.379 (MET)
    u_stage3.u_pe2.r_i[7]$_DFFE_PP_/D       6.682    6.299    0.383 (MET)
    u_stage3.u_pe0.upd_hold[12]$_DFFE_PP_/D 6.534    6.149    0.384 (MET)
    u_stage3.u_pe2.r_q[6]$_DFFE_PP_/D       6.693    6.307    0.386 (MET)

The worst hold slack is on ``u_stage3.u_bank_b_lo.u_macro/A_DIN[1]``, the
macro's hold requirement against a balanced ideal clock. The plan clocks the
macros about 0.9 ns early, which the clock tree stage provides, so no hold
repair was made here.

Both the synthesized and the placed netlist, with ``scan_en`` held at 0, were
proved equal to the RTL. The early sign-off check of the constraints passed on
the placed design. Routing, the clock tree, and the fast corner were not run.
