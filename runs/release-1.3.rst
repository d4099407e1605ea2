release-1.3: four releases signed off from one clean checkout
=============================================================

A clean checkout of commit f3e22a8, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_CORES=12`` with an empty
home folder. The goal rebuilt release 1.0 to GDS with the unchanged scripts,
ran the ECO of release 1.1 on it, the spare stage of release 1.2 on that and
the metal-only stage of release 1.3 on the routed and filled release 1.2,
wrote the views of all four, and ran ``signoff run --release`` at
``cma_top``, ``cma_top_eco``, ``cma_top_spare`` and ``cma_top_metal`` in
turn, each compared with ``runs/signoff.csv`` and recording nothing, with
``signoff/pending`` empty. All four gave SIGNOFF PASS, and every project
check passed after each (the goal's exit status 0). The goal took 1 hour, 42
minutes and 26 seconds, of which the four sign-offs took about 17, 19, 18 and
16 minutes, with a largest resident set of 8,416,620 kB. ``release-1.3.png``
was drawn by ``make metal-picture`` in that build, and ``runs/em-ir.txt`` and
``runs/rail-model.txt`` are the reports of the current density check and the
rail model of its ``cma_top_metal`` level.

The figures of ``runs/signoff.csv`` come from runs record-1.1 (``cma_top``
and ``cma_top_eco``), record-1.2 (``cma_top_spare``) and record-1.3
(``cma_top_metal``), in the working build. Every figure of this run equals
those runs', and the routed DEF and the netlist of each level have the same
sums in all builds.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cma_top: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS cma_top_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS cma_top_spare: 32 passed; not applicable: levels, faults
   SIGNOFF PASS cma_top_metal: 32 passed; not applicable: levels, faults

   PASS  frozen       8 of 8 items passed      (cma_top_metal, no except)
   PASS  goals        7 of 7 items passed      (cma_top_metal: cells_added,
                                                cells_removed, cells_moved and
                                                cells_resized 0)
   PASS  record       20 of 20 items passed    (each of the four levels)
   PASS  rebuilt      10, 10, 11 and 11 items  (views/, views-eco/, views-spare/
                                                and views-metal/, each with its sums)

Project checks at each level: current density, rail pieces, rail model, clock
trunk, scan shift through all nine chains, four-state reset on the RTL and the
netlist, floorplan, the views against the sign-off, the clock, tap and power
figures, the state checks (on the patched copy for ``cma_top_eco`` and
``cma_top_spare``, on the twice-patched copy for ``cma_top_metal``) and the
SRAM access power. At ``cma_top`` also each check's bad input. At
``cma_top_eco`` also ``make equivalence-eco`` (EQUIVALENT), the range run on
the release 1.0 RTL, which failed on all 14 values as it must, and the 38
clamp faults, all caught. At ``cma_top_spare`` also ``make
equivalence-spare`` (EQUIVALENT), the spare reach check (worst 187.7 um), the
scan view against release 1.1 (equal), and the bad inputs of the spare
checks.

At ``cma_top_metal`` also:

- ``make equivalence-metal``: EQUIVALENT, 113,880 instances dropped in the
  candidate and 4 load-only cells let off, as in run metal-01.
- The scan view against release 1.2: equal, 7,212 lines.
- ``make metal-cones``: of the 7,188 registers in both netlists, the
  next-state functions of 16 differ between release 1.2 and the synthesis of
  the twice-patched RTL in 65,536 random vectors, ``u_frame.dropped_q[0]`` to
  ``[14]`` and ``u_ring.shift_q[20]``, the expected ones; ``make
  metal-cones-final``: 0 differ between the metal-only netlist and that
  synthesis.
- ``make check-spare-metal``: 90 groups, 1,480 spares, 1 used spare
  (``spare_g02_mux21``, an sg13g2_mux2_2) against its 4 pin lines, 5 tie pins
  of existing cells on 2 tie nets, 422 tie nets of at most 8 pins, worst reach
  187.7 um. Its bad input, the list without the used spare, failed on the
  spare's four pins.
- ``make check-drop-bad``: each of the 8 new runs failed the release 1.2 RTL,
  the first line of ``wait_long`` being ``ring_out gave 0000000000000050
  (overrun 000, restart 0, dropped 5, revision 0), expected
  0000000000100000``.
- ``make check-drop-faults``: the new runs caught all 9 planted drop count
  and revision faults.
- ``make compare-masks``: 34 layers in the two files, 25 equal cell by cell,
  9 differing, all in the allow list: Metal1 to Metal5 and Via1 to Via4; no
  base layer differs. ``make compare-masks-bad``: releases 1.1 and 1.2 differ
  on the base layers Activ, GatPoly, Cont, pSD and NWell, and the check
  failed on them, as it must.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cma_top`` (release 1.0)
     - ``cma_top_eco`` (release 1.1)
     - ``cma_top_spare`` (release 1.2)
     - ``cma_top_metal`` (release 1.3)
   * - Setup WNS, slow corner (ns)
     - +0.643
     - +0.648
     - +0.648
     - +0.648
   * - Hold WNS, slow and fast corner (ns)
     - +0.264, +0.059
     - +0.263, +0.059
     - +0.263, +0.058
     - +0.263, +0.058
   * - Output budget slack, slow corner (ns)
     - +1.253
     - +1.281
     - +1.281
     - +1.281
   * - Peak power, typical corner (mW)
     - 68.19
     - 68.19
     - 68.21
     - 68.21
   * - IR drop VDD, VSS at peak
     - 0.467%, 0.371%
     - 0.467%, 0.371%
     - 0.467%, 0.370%
     - 0.467%, 0.370%
   * - Worst Metal1 rail at 1.25 times peak (mA/um, limit 0.35)
     - 0.293 (VSS)
     - 0.293 (VSS)
     - 0.316 (VDD)
     - 0.316 (VDD)
   * - Worst tap at peak, VDD and VSS (mA)
     - 12.83, 12.95
     - 12.83, 12.95
     - 12.82, 12.94
     - 12.82, 12.94
   * - Cells after synthesis, without buffers and ties
     - 45,956, 43,916
     - 45,909, 43,963 (patched RTL)
     - as release 1.1
     - 46,138, 44,071 (twice-patched RTL)
   * - Placed cells
     - 54,365
     - 54,435
     - 55,915
     - 55,915
   * - Cell area (um2)
     - 924,083
     - 924,769
     - 948,828
     - 948,828
   * - Signal wire length (um), vias
     - 3,447,755, 415,151
     - 3,472,691, 415,918
     - 3,484,617, 421,068
     - 3,485,162, 421,084
   * - Cells added, moved, removed, resized; nets rerouted
     -
     - 70, 0, 0, 0; 412
     - 1,480, 0, 0, 0; 931 (509 of release 1.1 and 422 new tie nets)
     - 0, 0, 0, 0; 7 rerouted and 1 added

The worst Metal1 rail piece of ``cma_top_metal`` is that of release 1.2, at
VDD (958.97, 801.36) beside group g53, 0.3156 mA/um, a margin of 9.8%. Its
cause is in the IR solver's cell links, not in the design (run rail-01,
``rail-01.rst``). The project's rail model, from the cells' own currents,
gives 0.182 mA/um on VDD and 0.204 mA/um on VSS at 1.25 times peak.

At ``cma_top_metal`` the views read the port slack of the sign-off within
2.2 ps at the inputs at the slow corner and 8.2 ps at the fast one; the
outputs read up to 75.2 ps lower (slow hold) and no higher than 6.3 ps
(``ring_out`` hold). The mean clock arrival of the registers equals the
sign-off's within 0.4 ps at both corners, the 269 port registers spread by
113 ps at the slow corner, and the tap currents add up to the rail's within
0.02%. Power without the SRAM access power: 53.77 mW slow, 81.20 mW fast.

With the kit's current cell libraries in place of the sign-off's copy (``make
signoff-kit-libraries``, run kit-libraries-1.3, its last command alone, on
this build after the release goal), the timing checks of ``cma_top_metal``
passed: setup +0.389 ns, hold +0.215 ns at the slow corner and +0.007 ns at
the fast corner, the figures of release 1.2 (run kit-libraries-1.2). The
fast hold is again on the path from ``scan_in[1]``.

Hand-off sums
-------------

Each views folder commits its ``SHA256SUMS``, and the sign-off proved each
equal to the one that this run wrote (``rebuilt``). The sums of releases 1.0
to 1.2 are those of run release-1.2. The sums of release 1.3 in this run:

.. code-block:: text

   release 1.3 (build/metal/views/SHA256SUMS)
   9c0a6cf179e12ad27bc743d9c2cb92fede62976833f64dd8a7399b5f608dc19c  cma_top.gds
   a5446e85e258e1ecab2f0911af158eef945858cda10d8d8812920286fe1a9382  cma_top.def
   cd60d4c05695e34bb5b9f1f5cdfe7d69bba1d3b624f37a90859b74e13f727423  cma_top.v
   7a2806d254ae2b7ea6b285eb6ddbfc8641ca50526de3cfe67266846b7a6775da  cma_top_slow_1p08V_125C.spef
   97d7ccdd9a57930583de2885880e09f57ac95db37ba967d90d6046d979b9cc19  cma_top_fast_1p32V_m40C.spef

The DEF sum is that of both runs of the metal-only stage in run metal-01.

.. image:: release-1.3.png

The layout of release 1.3, with the cells on the nets that the metal-only
change touched framed in red, at the south-west corner.

Antennas by hand. The stricter copy of the kit's KLayout antenna deck,
which gives no credit for a diode that joins the net only on a higher metal,
was run once by hand, outside ``make``, on the GDS of release 1.3 from this
run (``build/metal/flow/final.gds``, sum 9c0a6cf1 as above), 3 threads, 14
minutes 15 seconds, beside the sign-offs. Its 31 categories gave 0 markers.
The copy was made at run time by editing the kit's deck outside the project,
as for releases 1.0 to 1.2, and is not committed.

Not run
-------

- The kit's own KLayout antenna deck on the GDS of releases 1.1 to 1.3.
- The kit's extra DRC rules, left out of a release of over 10,000 cells, and
  its density rules, since fill is a step of the chip.
- The whole sign-off with the kit's current cell libraries; only its timing
  checks ran.
- A change that clocks a spare flip-flop.
