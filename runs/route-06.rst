route-06: hold buffers only where hold misses the margin
========================================================

Cause. Run release-03 added 535 hold buffers: 47 after the clock tree, 428 at
global route and 60 in the ECO stage. At global route only 13 ends were under
the 0.05 ns margin, with the worst at +0.043 ns, and in the ECO stage none
was under its 0.02 ns margin, yet the ECO's hold repair reported:

.. code-block:: text

   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-9495] 64 endpoints meet hold too narrowly for coupling and variation. They are padded for up to 0.6 % of the area (3 % under skew on purpose); ...
   [INFO RSZ-0032] Inserted 60 hold buffers.

The router's hold repair pads ends that already meet the margin, for
coupling and variation. No limit of the specification asks for that: the
sign-off's hold checks already carry 5% OCV and 50 ps of uncertainty, and it
models no crosstalk.

Fix. The three hold repairs take the router's option that pads no end that
meets the margin (commits 25b44ca and 2f127cc, named in the layout hooks as
``hold_repair_options``); the margins stay at 0.05 ns on estimated wires and
0.02 ns on extracted ones.

Run. The flow of release-03 with this change ran again from the clock tree
stage on (8 threads), and the whole sign-off and the project's checks on it
(12 cores). The sign-off failed only its ``record`` check, since setup moved
by 0.157 ns from the recorded +0.800, over the 0.145 ns that the record
allows; every other check passed, and so did every project check.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-03
     - route-06
   * - Hold buffers (tree, global route, ECO)
     - 47, 428, 60: 535
     - 40, 8, 2: 50
   * - Hold WNS at sign-off, slow and fast corner (ns)
     - +0.323, +0.092
     - +0.264, +0.059
   * - Setup WNS at sign-off, slow corner (ns)
     - +0.800
     - +0.643
   * - Standard-cell area (um2)
     - 926,291
     - 924,083
   * - Power (mW)
     - 66.19
     - 66.28
   * - Rail via stacks taken off the clock trunk
     - 7
     - 3
   * - IR drop VDD, VSS at peak
     - 0.461%, 0.366%
     - 0.462%, 0.366%

The worst fast-corner hold end is a scan input,
``u_stage3.u_bank_ctrl.a_read_data[88]/SCD`` from
``u_stage3.u_pe1.operand_lb[6]``. The runs part at the tree's hold repair,
which placed 40 buffers in place of 47; the logs show no more than that
legalization and routing then went otherwise: before repair at global route
the worst setup slack read -0.01 ns against +0.05 ns in release-03, and the
setup repair there mended it. No path was read to explain the setup change
further. The
worst setup path is still inside a PE (``u_stage2.u_pe1.upd_2`` to
``r_q[14]``). The change is kept, and release-04 records it from a clean
checkout.
