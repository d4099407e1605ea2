release-1.1: both releases signed off from one clean checkout
=============================================================

A clean checkout of commit ac3cc2d, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_CORES=12`` with an empty
home folder. The goal rebuilt release 1.0 to GDS with the unchanged scripts,
ran the ECO of release 1.1 on it, wrote the views of both, and ran
``signoff run --release`` at ``cma_top`` and then at ``cma_top_eco``, each
compared with ``runs/signoff.csv`` and recording nothing, with
``signoff/pending`` empty. Both gave SIGNOFF PASS, and every project check
passed after each. The goal took 43 minutes and 39 seconds, of which the two
sign-offs took about 16 and 17 minutes, and at most 7.5 GB of memory.
``release-1.1.png`` was drawn by ``make eco-picture`` from this run's build,
and ``runs/em-ir.txt`` and ``runs/rail-model.txt`` are the reports of the
current density check and the rail model of its ``cma_top_eco`` level.

The figures of ``runs/signoff.csv`` come from run record-1.1, the same
sign-off of both levels in the working build on the same code, with
``--record``. Every figure of this run equals that run's, and the routed DEF
and the netlist of each level have the same sums in both builds.

First try. The same goal on a clean checkout of commit e7fea1a gave SIGNOFF
PASS at both levels, but ``make check-range-bad`` failed without running:

.. code-block:: text

   /bin/sh: 1: cannot create build/eco-bench/range-bad.log: Directory nonexistent
   make[1]: *** [eco-bench.mk:16: check-range-bad] Error 2

The target wrote its log into a folder that only its own simulation creates,
and in the working build that folder already existed. Commit 73146e7 makes
the folder first. The check passed on an empty build before the run was
repeated from the start.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cma_top: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS cma_top_eco: 32 passed; not applicable: levels, faults

   PASS  frozen       6 of 6 items passed      (cma_top_eco)
   PASS  goals        6 of 6 items passed      (cma_top_eco: cells_added 70, at most 200;
                                                cells_moved 0; cells_removed 0)
   PASS  record       20 of 20 items passed    (both levels)
   PASS  rebuilt      9 of 9 items passed      (both levels: views/ and views-eco/)

Project checks at each level: current density, rail pieces, rail model, clock
trunk, scan shift through all nine chains, four-state reset on the RTL and the
netlist, floorplan, the views against the sign-off, the clock, tap and power
figures, the state checks (on the patched copy for ``cma_top_eco``) and the
SRAM access power. At ``cma_top`` also each check's bad input. At
``cma_top_eco`` also ``make equivalence-eco`` (EQUIVALENT), the range run on
the release 1.0 RTL, which failed on all 14 values as it must, and the 38
clamp faults, all caught.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cma_top`` (release 1.0)
     - ``cma_top_eco`` (release 1.1)
   * - Setup WNS, slow corner (ns)
     - +0.643
     - +0.648
   * - Hold WNS, slow and fast corner (ns)
     - +0.264, +0.059
     - +0.263, +0.059
   * - Output budget slack, slow corner (ns)
     - +1.253
     - +1.281
   * - Peak power, typical corner (mW)
     - 68.19
     - 68.20
   * - IR drop VDD, VSS at peak
     - 0.467%, 0.371%
     - 0.467%, 0.371%
   * - Worst Metal1 rail at 1.25 times peak (mA/um, limit 0.35)
     - 0.293 (VSS)
     - 0.293 (VSS)
   * - Worst tap at peak, VDD and VSS (mA)
     - 12.83, 12.95
     - 12.83, 12.95
   * - Cells after synthesis, without buffers and ties
     - 45,956, 43,916
     - 45,909, 43,963 (patched RTL)
   * - Placed cells
     - 54,365
     - 54,435
   * - Cell area (um2)
     - 924,083
     - 924,769
   * - Signal wire length (um)
     - 3,447,755
     - 3,472,691
   * - Cells added, moved, removed, resized; nets rerouted
     -
     - 70, 0, 0, 0; 412

The SRAM access power that the shared configuration now adds (0.159 mW to
each macro, ``doc/plan.rst``, Power grid) raised the peak power of
``cma_top`` from the 66.28 mW of run release-1.0 to 68.19 mW, and the IR drop
from 0.462% and 0.366%. The worst Metal1 rail at 1.25 times peak moved from
VDD (0.299 mA/um in run release-1.0) to VSS (0.293 mA/um), since the macros'
current redistributes the rails' share. Every margin still holds.

With the kit's current cell libraries in place of the sign-off's copy (``make
signoff-kit-libraries``, run kit-libraries-1.1, on the same layouts in the
working build), the timing checks of both levels passed: setup +0.384 ns and
+0.389 ns, hold +0.216 ns and +0.215 ns at the slow corner and +0.032 ns and
+0.033 ns at the fast corner, for ``cma_top`` and ``cma_top_eco``.

Hand-off sums
-------------

The text views are committed (``views/``, ``views-eco/``) and the sign-off
proved them rebuilt. The build outputs of this run:

.. code-block:: text

   release 1.0 (build/views/SHA256SUMS)
   557600e66c6139c864296062faa6a15359afc3d7921229c4d36b405cf695b598  cma_top.gds
   2e324851469568ee5997839041aae2dcea0dfe279b28d8a9deeb1f709def2ce9  cma_top.def
   4ebc25e85a1ecb4f716129c6f52e949e1a3ed6f0d3b7e80c84cab62af1d58242  cma_top.v
   1079802344984fbdf6eb42c109c16a8d0020b752c3094f15a73f410c615b67ad  cma_top_fast_1p32V_m40C.spef
   31789bd2134b110edb9e58f0b1e01eb580030d7d9b9bf208e369f0d08f7e2cab  cma_top_slow_1p08V_125C.spef

   release 1.1 (build/eco/views/SHA256SUMS)
   8caf9632e843346b5f1b292ae1a7bcba276d9646199d5e907c6163cb17cae8a3  cma_top.gds
   1f59752e1b6b425b67ca1ea849c3ef5240f8491c21075aa1796c87d1e041e916  cma_top.def
   200dc6a4f5f1d624540b999573c8e8fab4858b5ea722d0d868df964326c4daeb  cma_top.v
   2caee64877f043eef9854751471bb37e0bcc562e2a15c57d3f005e5e8aedc815  cma_top_fast_1p32V_m40C.spef
   d6ffec02969b064a59a494a1fa4ae783c0d3390a59c09006f12587b664cc6a14  cma_top_slow_1p08V_125C.spef

The DEF and netlist sums repeat from build to build. The GDS and SPEF carry
the time of writing, so their sums differ in every build.

.. image:: release-1.1.png

The layout of release 1.1, with the 70 cells of the ECO framed in red.

Antennas by hand. The stricter copy of the kit's KLayout antenna deck,
which gives no credit for a diode that joins the net only on a higher metal,
was run once by hand, outside ``make``, on this run's GDS of release 1.1
(``build/eco/views/cma_top.gds``, 6 threads, 12 minutes). Its 31 categories
gave 0 markers. The copy was made at run time by editing the kit's deck
outside the project, as for release 1.0, and is not committed.

Not run
-------

- The kit's own KLayout antenna deck on the GDS of release 1.1.

- The kit's extra DRC rules, left out of a release of over 10,000 cells, and
  its density rules, since fill is a step of the chip.
- The whole sign-off with the kit's current cell libraries; only its timing
  checks ran.
