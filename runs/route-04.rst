route-04: closer TopMetal1 straps, whole sign-off
=================================================

Run 4 took route-03 with TopMetal1 straps of 6 um every 20 um per net in place
of 8 um every 33.3 um (flow of commit 7891a3d), to lower the current density
in the Metal1 rails. It was signed off in full with the kit's main DRC rules
(the extra rules off, as at a release of this size).

.. image:: route-04.png

.. list-table::
   :header-rows: 1

   * - Figure
     - route-03
     - route-04
   * - Setup WNS, slow corner, sign-off (ns)
     - +0.811
     - +0.579
   * - Hold WNS, fast corner, sign-off (ns)
     - +0.082
     - +0.102
   * - Hold buffers
     - 680
     - 605
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0
   * - IR drop VDD, VSS at peak
     - 0.627%, 0.560%
     - 0.613%, 0.500%
   * - Worst Metal1 rail at 1.25 times peak (mA/um, limit 0.35)
     - 0.458
     - 0.451
   * - Clock trunk faults
     - 9 on 479 nets
     - 5 on 491 nets

.. code-block:: text

   PASS  slack        39 of 39 items passed
     setup/func/slow_1p08V_125C 0.57922 ns, u_stage3.u_bank_ctrl.discard_left[0] to u_stage3.u_bank_ctrl.din[36]
   PASS  drc          ran 590 KLayout rules
   PASS  ir           drop/VDD 0.61317 % (at most 1.6), 7.36 mV at clkbuf_3_5__f__000812_ (726, 181.947)
   PASS  power        86.26 mW
   ERROR record       runs/signoff.csv has no row for cma_top
   SIGNOFF FAIL cma_top (not signed off): 29 passed; failed: record

   net  layer      worst at (um)      shape   width      current mA   density     limit    margin
   VDD  Metal1     1039.61 1345.68    rail    0.44 um       0.1983    0.4506    0.3500    -28.7%
   VSS  Metal1     1054.12 366.66     rail    0.44 um       0.1897    0.4312    0.3500    -23.2%
   VDD  TopMetal1  640.08 1615.00     strap   6.00 um      21.3250    3.5542    5.2500     32.3%

The strap pitch barely moved the rail density, which confirms the cause that
route-03 suggested. The worst rails carry a steady 0.16 to 0.19 mA for about
70 um past several straps while the cells there draw a few microwatts. The
macro columns, tied sideways by the SRAM grid's Metal5 straps, sit about
1.2 mV above the west logic, and the cell rails at the west ends of the macro
rows are the only horizontal link that carries the difference.

The five clock trunk faults are short default-width pieces that the detailed
router draws where a trunk wire passes a rail via stack under a strap. No
trunk net lost its rule, and none runs on Metal1 or Metal2. Routing the trunk
nets first in detailed route gave the same faults.

Not run on this layout: the kit's extra DRC rules and its density rules.
