release-1.2: three releases signed off from one clean checkout
==============================================================

A clean checkout of commit dabd0f3, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_CORES=12`` with an empty
home folder. The goal rebuilt release 1.0 to GDS with the unchanged scripts,
ran the ECO of release 1.1 on it and the spare stage of release 1.2 on that,
wrote the views of all three, and ran ``signoff run --release`` at
``cma_top``, ``cma_top_eco`` and ``cma_top_spare`` in turn, each compared
with ``runs/signoff.csv`` and recording nothing, with ``signoff/pending``
empty. All three gave SIGNOFF PASS, and every project check passed after
each. The goal took 1 hour, 12 minutes and 23 seconds, of which the three
sign-offs took about 19, 19 and 18 minutes, and at most 7.4 GB of memory.
``release-1.2.png`` was drawn by ``make spare-picture``, and
``runs/em-ir.txt`` and ``runs/rail-model.txt`` are the reports of the current
density check and the rail model of its ``cma_top_spare`` level.

The figures of ``runs/signoff.csv`` come from runs record-1.1 (``cma_top``
and ``cma_top_eco``) and record-1.2 (``cma_top_spare``), in the working
build. Every figure of this run equals those runs', and the routed DEF and
the netlist of each level have the same sums in all builds.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cma_top: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS cma_top_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS cma_top_spare: 32 passed; not applicable: levels, faults

   PASS  frozen       7 of 7 items passed      (cma_top_spare)
           note: clock_tree: frozen.except allows 152 changes
   PASS  goals        7 of 7 items passed      (cma_top_spare: cells_added 1480, at most 1800;
                                                cells_moved 0; cells_removed 0; cells_resized 0)
   PASS  record       20 of 20 items passed    (each of the three levels)
   PASS  rebuilt      10, 10 and 11 items      (views/, views-eco/ and views-spare/, each with its sums)

Project checks at each level: current density, rail pieces, rail model, clock
trunk, scan shift through all nine chains, four-state reset on the RTL and the
netlist, floorplan, the views against the sign-off, the clock, tap and power
figures, the state checks (on the patched copy for ``cma_top_eco`` and
``cma_top_spare``) and the SRAM access power. At ``cma_top`` also each
check's bad input. At ``cma_top_eco`` also ``make equivalence-eco``
(EQUIVALENT), the range run on the release 1.0 RTL, which failed on all 14
values as it must, and the 38 clamp faults, all caught. At ``cma_top_spare``
also ``make equivalence-spare`` (EQUIVALENT), the spare reach check (worst
187.7 um), the scan view against release 1.1 (equal), and the bad inputs of
the spare checks: a group taken out failed the reach check, a spare
flip-flop on a ``clk`` leaf failed the floorplan check, and one with an open
clock pin failed the clock figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cma_top`` (release 1.0)
     - ``cma_top_eco`` (release 1.1)
     - ``cma_top_spare`` (release 1.2)
   * - Setup WNS, slow corner (ns)
     - +0.643
     - +0.648
     - +0.648
   * - Hold WNS, slow and fast corner (ns)
     - +0.264, +0.059
     - +0.263, +0.059
     - +0.263, +0.058
   * - Output budget slack, slow corner (ns)
     - +1.253
     - +1.281
     - +1.281
   * - Peak power, typical corner (mW)
     - 68.19
     - 68.19
     - 68.21
   * - IR drop VDD, VSS at peak
     - 0.467%, 0.371%
     - 0.467%, 0.371%
     - 0.467%, 0.370%
   * - Worst Metal1 rail at 1.25 times peak (mA/um, limit 0.35)
     - 0.293 (VSS)
     - 0.293 (VSS)
     - 0.316 (VDD)
   * - Worst tap at peak, VDD and VSS (mA)
     - 12.83, 12.95
     - 12.83, 12.95
     - 12.82, 12.94
   * - Cells after synthesis, without buffers and ties
     - 45,956, 43,916
     - 45,909, 43,963 (patched RTL)
     - as release 1.1
   * - Placed cells
     - 54,365
     - 54,435
     - 55,915
   * - Cell area (um2)
     - 924,083
     - 924,769
     - 948,828
   * - Signal wire length (um)
     - 3,447,755
     - 3,472,691
     - 3,484,617
   * - Cells added, moved, removed, resized; nets rerouted
     -
     - 70, 0, 0, 0; 412
     - 1,480, 0, 0, 0; 931 (509 of release 1.1 and 422 new tie nets)

The worst Metal1 rail piece of the solver's current file rose from 0.288 to
0.316 mA/um at VDD (958.97, 801.36), beside group g53, whose cells joined
that rail. The spares draw leakage alone, and the project's rail model, from
the cells' own currents, gives 0.182 mA/um on VDD and 0.204 mA/um on VSS at
1.25 times peak. The margin to the limit is 9.8%.

With the kit's current cell libraries in place of the sign-off's copy (``make
signoff-kit-libraries``, run kit-libraries-1.2, on the spare layout in the
working build), the timing checks of ``cma_top_spare`` passed: setup +0.389
ns, hold +0.215 ns at the slow corner and +0.007 ns at the fast corner. The
fast hold is on the path from ``scan_in[1]`` to the chain's first flip-flop,
whose delays are those of release 1.1. The sign-off took its input budget from
another reference register (``u_stage1.u_pe0.product_a[0]``, 26 ps earlier
than ``u_stage1.u_pe1.acc_q[27]`` at ``cma_top_eco``).

Hand-off sums
-------------

The GDS is now written without time stamps and the SPEF with a fixed date
line, so a build reproduces every hand-off file. Each views folder commits
its ``SHA256SUMS``, and the sign-off proved each equal to the one that this
run wrote (``rebuilt``). The sums of this run:

.. code-block:: text

   release 1.0 (build/views/SHA256SUMS)
   80311ae8df737978b86a75558b6891e30b07409960da422db191a88fc1bca3ad  cma_top.gds
   2e324851469568ee5997839041aae2dcea0dfe279b28d8a9deeb1f709def2ce9  cma_top.def
   4ebc25e85a1ecb4f716129c6f52e949e1a3ed6f0d3b7e80c84cab62af1d58242  cma_top.v
   0296db50f83e69c80c7c8bc42cb8133b75c381c26d036cd47354494d577a4b44  cma_top_slow_1p08V_125C.spef
   dddd6979329b695f29502445a9ebbf2fa6cc39e28ebea69cf67c5d6b5253f3e8  cma_top_fast_1p32V_m40C.spef

   release 1.1 (build/eco/views/SHA256SUMS)
   742cdfabe83cbca93c0f1ed2b33303c45075d9c5722df3936f382b799451e3b1  cma_top.gds
   1f59752e1b6b425b67ca1ea849c3ef5240f8491c21075aa1796c87d1e041e916  cma_top.def
   200dc6a4f5f1d624540b999573c8e8fab4858b5ea722d0d868df964326c4daeb  cma_top.v
   28bf784b3c2a2e67bc537e0f890dacf97fcbbcabb4ba408baf2051071d4b7ddd  cma_top_slow_1p08V_125C.spef
   6860233f0cad59252c7350b042d11be6ad7b31adc8355dbfbeb35829b054068e  cma_top_fast_1p32V_m40C.spef

   release 1.2 (build/spare/views/SHA256SUMS)
   71b2bd940edde6f4a91d909e6d1fecd03f2386bb64a9d4789733a40e67ba267a  cma_top.gds
   47a4410bce42c641391f8842a75f1353ca8be17a11b8c8987e9ebe6e8d1256d7  cma_top.def
   e4caa11d119e15876e03f88b2d2c1717ea9082b26458e2b041b85050b3e3eadb  cma_top.v
   02111e17227ba4593696517d71f5ce778b2adbe191322341634a6cf0c42714c6  cma_top_slow_1p08V_125C.spef
   1c60290d7d05d3a8c488bc38fee647538adb74e7a0a296710305478a3d11f83e  cma_top_fast_1p32V_m40C.spef

The same sums came from a second clean build of commit 9fef281 (``make views
eco-views spare-views THREADS=8``, empty build folder) and from the working
build. The DEF and netlist sums of releases 1.0 and 1.1 are those of run
release-1.1. ``strmcmp`` found the GDS of releases 1.0 and 1.1 equal, shape
for shape, to those of run release-1.1, and the SPEF of both differ from run
release-1.1's only in the date line, so the change moved no shape and no
parasitic. ``strmcmp`` reports differences between the GDS of releases 1.1
and 1.2 (``Cell sg13g2_sdfrbp_1 is not present in layout a, but in b``).

.. image:: release-1.2.png

The layout of release 1.2, with the 1,480 cells of the spare groups framed
in red.

Antennas by hand. The stricter copy of the kit's KLayout antenna deck,
which gives no credit for a diode that joins the net only on a higher metal,
was run once by hand, outside ``make``, on the GDS of release 1.2 from the
working build (``build/spare/views/cma_top.gds``, the sum of this run), 3
threads, 14 minutes. Its 31 categories gave 0 markers. The copy was made at
run time by editing the kit's deck outside the project, as for releases 1.0
and 1.1, and is not committed.

Not run
-------

- The kit's own KLayout antenna deck on the GDS of releases 1.1 and 1.2.
- The kit's extra DRC rules, left out of a release of over 10,000 cells, and
  its density rules, since fill is a step of the chip.
- The whole sign-off with the kit's current cell libraries; only its timing
  checks ran.
- A change made with the spares.
