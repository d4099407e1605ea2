metal-01: the metal-only change of release 1.3 on the routed release 1.2
========================================================================

Change. Release 1.3 counts in ``dropped`` only the strobes of blocks that an
overrun discards at stage 1, and carries the read-only field ``revision`` =
4'd1 in bits 23:20 of the status frame (``doc/interface.rst``, Status
frame). It is made in the metal and via layers of release 1.2 alone.
``make metal-route`` runs ``flow/metal_eco.tcl`` on
``build/spare/flow/final.odb``, the routed and filled database of release 1.2
that the unchanged scripts rebuild, with the spare list of release 1.2, and
writes ``build/metal/flow/final.*`` and the spare list of release 1.3. The
plan is the section "Metal-only change" of ``doc/plan.rst``.

Tries. Four drafts of the stage were run before this one and discarded. Their
logs were in a build folder that was not kept, so what follows is from the
notes taken at the time:

- The first took the multiplexer's select from the net of the ``ring_load``
  port's input buffer, ``net22883``, whose driver stands at the west edge,
  about 990 um from the multiplexer. The stage now searches the whole buffer
  tree of ``ring_load`` for the net with a load to spare that is nearest to
  the spare, and found ``net26761`` at 199.8 um.
- The second stopped with "no buffered copy" of ``ring_load``: the search
  used ``lsearch -index`` on a flat list. Fixed before any layout was kept.
- The third let a spare tie net take 8 loads, so that with its tie cell it
  held 9 pins, one more than any tie net of release 1.2 and than the spare
  check's rule of 8 pins. The stage now counts the tie cell's own pin.
- The fourth tied the terms' loads first, and the first-cycle term took the
  tie pins of group g02 that the multiplexer needed, so the multiplexer went
  to group g06, 208.9 um from the flip-flop. The stage now places the
  multiplexer first and then ties each load to the nearest spare tie net with
  a pin to spare, which puts the first-cycle term on the three pins that the
  multiplexer gave up.

Run metal-01. The stage took about 14 s on 8 threads (``make metal-route``,
commit of this record's row in ``runs.rst``). It used one spare cell and five
tie pins on two tie nets:

.. code-block:: text

   revision bit: spare_g02_mux21 at 112.0 um from u_ring.shift_q\[20\]$_DFFE_PP0P_
   term first_cycle: _038515_ from _077248_, 3 loads
   term discarded: _038522_ from _077255_, 2 loads
   nets touched: 8
   cells unchanged: 169807
   nets of release 1.2: 55544, rerouted 7, reconnected 7, added 1
   wrote build/metal/flow/spares.txt: 1 spares used, 5 pins on tie nets

.. code-block:: text

   connections of the change: pin, net, distance to the net's driver, routed length of the net
     spare_g02_mux21/S                        net26761                   199.8 um   214.2 um
     spare_g02_mux21/A0                       _038325_                   122.8 um   121.9 um
     spare_g02_mux21/A1                       _000205_                   185.5 um   222.7 um
     spare_g02_mux21/X                        eco_revision_d               0.0 um   120.8 um
     u_ring.shift_q\[20\]$_DFFE_PP0P_/D       eco_revision_d             119.6 um   120.8 um
     _077252_/B                               spare_g02_tie3              70.5 um    94.7 um
     _077250_/A2                              spare_g02_tie3              69.1 um    94.7 um
     _077249_/A                               spare_g02_tie3              72.4 um    94.7 um
     _077283_/A2                              spare_g01_tie5              38.7 um    48.7 um
     _077256_/A                               spare_g01_tie5              41.5 um    48.7 um

The incremental detailed route left one Metal2 spacing violation after its
first pass and none after the second. The antenna check found 0 net and 0 pin
violations, so no layer change was needed. The nets of the two gates whose
loads were tied, ``_038515_`` and ``_038522_``, keep their driver alone and
no wire.

.. code-block:: text

   slack of the changed endpoints before and after, ns (setup, hold; worst corner)
     u_ring.shift_q[20]$_DFFE_PP0P_      26.669  26.320     0.274   0.340
     u_frame.dropped_q[0]$_DFF_PP0_       1.408   2.218     0.253   0.396
     u_frame.dropped_q[1]$_DFF_PP0_       1.356   2.165     0.292   0.377
     u_frame.dropped_q[2]$_DFF_PP0_       1.414   2.223     0.316   0.317
     ...
     u_frame.dropped_q[14]$_DFF_PP0_      1.207   2.016     0.274   0.274
     u_frame.dropped_q[15]$_DFF_PP0_      1.234   2.043     0.276   0.276
   worst slack slow setup 0.292 hold 0.208
   worst slack fast setup 2.576 hold 0.039

The ``dropped`` bits gained about 0.8 ns of setup slack, since the count's
adder lost two terms, and no changed endpoint lost hold slack. The block's
worst slack in the stage is that of release 1.2.

Repeat. A second run of the stage from the same database, into a folder of
its own, gave a DEF with the same SHA-256 sum,
``a5446e85e258e1ecab2f0911af158eef945858cda10d8d8812920286fe1a9382``, in
14.8 s on 8 threads.

Checks of the run, in the working build:

- ``make metal-cones``: the twice-patched synthesis against the netlist of
  release 1.2 differs in ``u_frame.dropped_q[0]`` to ``[14]`` and
  ``u_ring.shift_q[20]``, as expected, and holds no ``u_frame.first_q`` or
  ``in_strobe_early_q``. ``make metal-cones-final``: against the netlist of
  release 1.3, 0 next-state functions and 0 outputs differ in 65,536 random
  vectors.
- ``make equivalence-metal``: EQUIVALENT, the netlist of release 1.3 against
  the twice-patched RTL with ``scan_en`` at 0 (113,880 fill and spare
  instances dropped in the candidate, 4 load-only cells let off).
- ``make check-spare-metal``: 90 groups, 1,480 spare cells, 1 used spare
  (``sg13g2_mux2_2``), 5 tie pins on 2 tie nets, the largest tie net with 8
  pins, worst reach 187.7 um. ``make check-spare-metal-bad`` fails on the
  list with ``spare_g02_mux21`` unmarked, as it must.
- ``make compare-masks``: 9 layers differ, all metal and via below TopVia1;
  ``make compare-masks-bad`` lists Activ, GatPoly, Cont, pSD and NWell
  between releases 1.1 and 1.2 and fails, as it must.

.. code-block:: text

   layer                    gds class               xor   only A   only B  texts A  texts B allowed
   Metal1.drawing           8/0 metal and via        13        5        8        0        0 yes
   Metal2.drawing          10/0 metal and via        32       16       23        0        0 yes
   Via1.drawing            19/0 metal and via        10        5        5        0        0 yes
   Via2.drawing            29/0 metal and via        28       11       17        0        0 yes
   Metal3.drawing          30/0 metal and via        18        6       13        0        0 yes
   Via3.drawing            49/0 metal and via         8        0        8        0        0 yes
   Metal4.drawing          50/0 metal and via         5        0        5        0        0 yes
   Via4.drawing            66/0 metal and via         2        0        2        0        0 yes
   Metal5.drawing          67/0 metal and via         1        0        1        0        0 yes
   differing base layers: none
   PASS 9 layers differ, all of them in the allow list

The picture is ``metal-01.png``: the release 1.3 layout with the cells on the
touched nets framed in red (``make metal-picture``).

Sign-off. ``signoff run signoff/cma_top_metal.toml -j 12`` in the working
build, with the stage's output and the views of ``make metal-views``, passed
every check but ``record``, which asked for the level's row in
``runs/signoff.csv``. The run with ``--record`` (run record-1.3, 8 threads,
its own folder) then gave:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cma_top_metal: 31 passed; not applicable: levels, faults, record

with setup +0.648 ns, hold +0.263 ns slow and +0.058 ns fast, output budget
slack +1.281 ns, IR drop 0.467% and 0.370% at peak, cells added, removed,
moved and resized 0, and 8 nets rerouted as the sign-off counts them (the 7
rerouted and the 1 added). The mutant draw at this level left the four
survivors of the earlier levels (25, 92, 96, 104) and put no mutant into the
drop count or the revision field, so ``make check-drop-faults`` plants nine
faults there, and the new runs catch all nine. The project's checks at this
level (``make metal-checks``) all passed: the current density, rail pieces,
rail model, clock trunk, scan shift, reset, floorplan, views, figures, state,
SRAM power and the scan view against release 1.2.
