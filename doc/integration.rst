Integration notes
=================

``cma_top`` is delivered as a hard block for the monitor's top level. This
document gives what you need to place it, feed it, connect it and time it.
The ports and their behaviour are in ``doc/interface.rst``.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``cma_top.gds``
   * - Abstract
     - ``cma_top.lef``
   * - Timing at the slow and fast corners
     - ``cma_top_slow_1p08V_125C.lib``, ``cma_top_fast_1p32V_m40C.lib``
   * - Scan-inserted netlist
     - ``cma_top.v``
   * - Parasitics at the slow and fast corners
     - ``cma_top_slow.spef``, ``cma_top_fast.spef``
   * - Constraints of both modes
     - ``cma_top.func.sdc``, ``cma_top.shift.sdc``
   * - Pin file
     - ``flow/cma_top.pins``
   * - IR drop and current density at peak load
     - ``runs/em-ir.txt``, ``runs/rail-model.txt``

The Liberty views are written one corner to a session, since a session with
both corners loaded gives the fast view the slow clock-to-output and hides
hold misses at the top.

Placement
---------

The outline is a rectangle of 2,195.52 x 1,568.70 um with the long side
south. The block must be placed in R0 or MY, so that its buses face the
down-converter and the capture block south of it and its supply taps face
north.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - South
     - ``in_strobe``, ``in_sample``, the three captured buses with their
       valids, ``res_valid``, ``res_data``, in the neighbours' order
     - Metal4
   * - West
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, the ring, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - Metal3

The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply
straps. Keep top-level routing off TopMetal1 and below over the block.
TopMetal2 is free except at the supply taps.

Supply
------

Each supply net (``VDD``, ``VSS``) is fed at five taps along the north edge,
where the chip's TopMetal2 lands on the block's TopMetal1 straps through
TopVia2. The taps are at y = 1,566.70 um, VDD at x = 240.08, 640.08, 1,140.08,
1,540.08 and 1,940.08 um and VSS 50 um east of each. The block has no supply
pins of its own, so the sign-off feeds it at these points alone.

The requirements allow 2% of static drop per rail at 1.25 times peak power.
That budget covers the block's own grid, from the taps down to the cell
rails. The chip's TopMetal2 network and package come on top of it and need a
budget of their own.

Clocks and resets
-----------------

``clk`` enters at the middle of the west edge and drives the block's own
trunk in the west channel. The block's insertion delay at each corner is in
its Liberty views. ``ring_clk`` is asynchronous to ``clk``, so the top needs
no skew control between them.

Both resets are asynchronous and active low, and each is synchronized inside
the block. Release ``rst_n`` only with ``ring_clk`` running, because the core
waits for a configuration transfer from the ring after every core reset.

Test
----

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 20 MHz
and ``test_mode`` hands both resets straight to the tester. There are eight
chains on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one on
``ring_clk`` (bit 8). ``make check-scan`` shifts a known pattern through every
chain of the final netlist.
