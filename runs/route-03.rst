route-03: second layout iteration, first whole sign-off
=======================================================

The RTL of commit 14792ab was laid out with the flow of commit e95dff1 and
signed off in full (``signoff run signoff/cma_top.toml``, 55 minutes on 8
cores, extra DRC rules included). Every check passed except ``record``, which
needs a committed ``runs/signoff.csv``. The project's current-density check
failed on the Metal1 rails, and the clock trunk check on 9 narrow pieces.

.. image:: route-03.png

Causes found in route-02 and their fixes:

- The flow's final report had timed no parasitics at all, hence +0.89 ns
  against sign-off's -0.589 ns. Each corner now estimates and extracts with a
  run-time copy of the kit's rules scaled as sign-off scales them (1.12 times
  the capacitance at the slow corner, 0.88 at the fast). Setup and slew are
  repaired on the slow copy and hold on the fast copy, and the constraints are
  read again after each estimate.
- Global route overflowed where nets went round the west ends of the macro
  rows. The two macros of each row now stand 40.32 um apart with that gap's
  rows cut, a vertical channel through every macro row, and each stage's
  cells are drawn into their own band during global placement (regions
  removed before legalization). Overflow went from 464 tracks to none, and no
  clock net lost its non-default rule, since the 479 trunk nets are routed
  first.
- The placer's own timing repairs had built a 26-buffer chain on the reset.
  They are kept out of the netlist, and ``rst_n`` and ``ring_rst_n`` get a
  buffer at their ports that later repairs leave alone.
- In shift mode the reset comes straight from the tester, and its bound is
  now the shift clock's period, 50 ns, instead of the functional 7 ns.
- An ECO stage on the routed design repairs the last slew, load, setup and
  hold misses on extracted wires of both corners and routes the changes.
- TopMetal1 straps every 33.3 um per net instead of 100 um, with rail via
  stacks of 4 cuts.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-02
     - route-03
   * - Setup WNS, slow corner, sign-off (ns)
     - -0.589
     - +0.811
   * - Hold WNS, fast corner, sign-off (ns)
     - met
     - +0.082
   * - Recovery, shift mode (ns)
     - -1.361
     - met
   * - Global route overflow (tracks)
     - 464
     - 0
   * - Hold buffers
     - 5,018
     - 680
   * - Cell area (um2)
     - 1,172,300
     - 1,143,752
   * - Clock trunk faults
     - 151
     - 9
   * - Router and DRC violations
     - 0, not run
     - 0, 0

.. code-block:: text

   PASS  slack        39 of 39 items passed
     setup/func/slow_1p08V_125C 0.81145 ns, u_stage3.u_pe1.canh_2 to u_stage3.u_pe1.r_i[3]
     hold/func/slow_1p08V_125C 0.27953 ns, u_stage3.u_bank_ctrl.din[3] to u_stage3.u_bank_b_hi.u_macro/A_DIN[3]
   PASS  ir           2 of 2 items passed
     drop/VDD 0.6265 % (at most 1.6), 7.52 mV;  drop/VSS 0.56 % (at most 1.6), 6.72 mV
   PASS  power        86.28 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  drc          ran 862 KLayout rules
   PASS  lvs          0 opens, 0 shorts
   ERROR record       runs/signoff.csv has no row for cma_top
   SIGNOFF FAIL cma_top (not signed off): 29 passed; failed: record

Current density at 1.25 times peak (``make check-em``, with the check as of
commit a1617a2):

.. code-block:: text

   net  layer      worst at (um)      shape        width      current mA   density     limit    margin
   VDD  Metal1     1072.36 869.40     rail         0.44 um       0.2014    0.4577    0.3500    -30.8%
   VSS  Metal1     1065.16 396.90     rail         0.44 um       0.1786    0.4060    0.3500    -16.0%
   VDD  TopMetal1  640.11 1611.00     strap        8.00 um      21.8500    2.7313    5.2500     48.0%
   VDD  Via1       640.11 1580.04     4 cuts                    0.0882    0.0221    0.1400     84.2%
   VDD  drop 0.626%, 0.783% at 1.25 times, limit 2.0%

The worst rail segments sit where a rail meets a strap's via stack at the west
end of a stage strip. The current there is far more than the cells along
half a strap pitch draw (about 86 mW over 3.6 mm2 on average), so the rails
carry current sideways between straps. The north taps feed the TopMetal1
straps unevenly, and with no Metal5 straps over the logic, the cell rails are
the only horizontal link between straps at most heights. A closer strap pitch
alone therefore cannot cure it. This diagnosis rests on reading the current
file and the layout; it was not confirmed by a run with Metal5 straps over the
logic.
