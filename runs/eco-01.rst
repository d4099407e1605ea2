eco-01: output range clamp inserted into the routed release 1.0
===============================================================

Change. Release 1.1 moves -2048 to -2047 in each of the 14 output values. The
clamp sets bit 0 of a value when bit 11 is high and bits 10 to 0 are low, in
front of the bit-0 output register. ``make eco-route`` runs
``flow/eco_output_range.tcl`` on ``build/flow/final.odb``, the routed and
filled database that the unchanged scripts of release 1.0 rebuild, and writes
``build/eco/flow/final.*``.

The stage finds each value's 12 output registers from the port bits, back
through the port buffers. Synthesis built each register's load enable as an
AOI22 and an inverter ahead of D, with the register's own output in one
product and the data and enable in the other. The stage edits only the
netlist around the 14 bit-0 registers:

.. list-table::
   :header-rows: 1

   * - Cell
     - Inputs
     - Output
   * - ``sg13g2_nor4_1``
     - bits 10 to 7
     - ``high``
   * - ``sg13g2_nor4_1``
     - bits 6 to 3
     - ``middle``
   * - ``sg13g2_nor2_1``
     - bits 2 and 1
     - ``low``
   * - ``sg13g2_nand4_1``
     - ``high``, ``middle``, ``low``, bit 11
     - ``min``, low for 12'h800 and 12'h801
   * - ``sg13g2_nand2b_1``
     - bit 0 (inverted input), ``min``
     - the new data of bit 0, into the AOI22

Each bit is the existing data net at the AOI22 of that bit's register, so the
registers, their multiplexers and the scan path stay as they were. The cells
are named ``eco_range_<port>_<first bit>_<part>``. Each is placed in the free
run of fill cells nearest its multiplexer: the fill cells under it are removed
and the rest of their gap is filled again after routing. The 238 nets whose
pins changed are routed by an incremental global route and a detailed route.

Tries. Two earlier drafts of the stage failed:

- The first took the data input as the AOI22 input driven by a register. It
  stopped before any edit at ``res_data_q[2]``, whose data comes through a
  repair buffer.
- The second looked through buffers and took the first input whose source
  was a register. For some bits that was the enable, whose valid register
  also reaches the multiplexers through buffers: the timing report showed
  ``_039749_/X`` at a fan-out of 11 against the limit of 8, on an enable
  buffer that should have gained no load, and the layout was discarded. Its
  netlist also failed to load in the sign-off, because each new net had the
  name of its cell.

The stage now looks through buffers and inverters and takes as the enable the
one source that all 12 bits of a value share, the value's valid register. It
stops if no single such source is found. The nets carry a ``_y`` suffix.

Run eco-01. The ECO stage took under a minute on 8 threads. The sign-off ran
on it with ``--only logic,timing,layout,decks`` (out folder
``build/signoff/eco-dev``) before the bench patch was in, and every one of
its 23 checks passed. The project's checks of the ECO layout (``make
eco-checks``) passed on that run, and ``make equivalence-eco`` proved the ECO
netlist equal to the resynthesized patched RTL with ``scan_en`` held at 0.

.. code-block:: text

   added 70 cells and removed 88 fill cells
   PASS  frozen       6 of 6 items passed
   figures: cells_added=70 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=412
   PASS  equiv        6 of 6 items passed

The incremental route mended 38 antenna violations on its own with jumpers
to a higher layer (``tools/README.rst`` quotes its log), the antenna check
after detailed routing found none, and 73 fill cells went back into the rest
of the cleared room.

Slack into the 14 bit-0 output registers at the slow corner, from the ECO
stage's own extraction before and after the edit (the flow's libraries and
extraction, which read a little worse than the sign-off's). The path into a
register is the slower of data and enable, so a value whose enable path is the
slower one loses only a few picoseconds.

.. list-table::
   :header-rows: 1

   * - Value
     - Before (ns)
     - After (ns)
   * - ``cap1_data[11:0]``
     - 4.807
     - 4.788
   * - ``cap1_data[23:12]``
     - 4.727
     - 4.706
   * - ``cap2_data[11:0]``
     - 3.396
     - 3.342
   * - ``cap2_data[23:12]``
     - 3.384
     - 3.342
   * - ``cap3_data[11:0]``
     - 4.214
     - 3.794
   * - ``cap3_data[23:12]``
     - 4.462
     - 4.417
   * - ``res_data[11:0]``
     - 3.902
     - 3.581
   * - ``res_data[23:12]``
     - 3.640
     - 3.418
   * - ``res_data[35:24]``
     - 3.681
     - 3.352
   * - ``res_data[47:36]``
     - 2.417
     - 2.099
   * - ``res_data[59:48]``
     - 3.633
     - 3.281
   * - ``res_data[71:60]``
     - 3.532
     - 3.330
   * - ``res_data[83:72]``
     - 4.139
     - 3.943
   * - ``res_data[95:84]``
     - 3.586
     - 3.205

The clamp took 0.02 to 0.42 ns, against the 0.6 to 1.0 ns that the plan
estimated. The clamp is three levels of small gates, placed beside the
multiplexer.

.. list-table:: Sign-off figures of the two layouts
   :header-rows: 1

   * - Figure
     - release-1.0
     - eco-01
   * - Setup WNS, slow corner (ns)
     - +0.643
     - +0.648
   * - Hold WNS, slow and fast corner (ns)
     - +0.264, +0.059
     - +0.263, +0.059
   * - Output budget slack, slow corner (ns)
     - +1.253
     - +1.281
   * - Cells after synthesis (``synth_cells``)
     - 45,956
     - 45,909, of the patched RTL
   * - Cell area (um2)
     - 924,083
     - 924,769
   * - Signal wire length (um)
     - 3,447,755
     - 3,472,691

The frozen check counts 412 nets rerouted: the 238 with changed pins and
neighbours that the detailed router moved to clear its markers. Signal wire
grew by 24,936 um (0.7%).

.. image:: eco-01.png

The ECO layout, with each of the 70 new cells framed in red (``make
eco-picture``). The clamps of the residual and of the captured signals of
stages 1 and 2 lie along the south edge, beside their enable multiplexers and
the output registers. The two multiplexers of stage 3's captured signal stand
where release 1.0 placed them, at y = 431 um and 1,221 um, and their clamps
beside them.

Not run in eco-01: the bench, mutants, gate simulation and coverage of the
ECO level, and the views' rebuild check. They ran with the bench patch in
the recorded run (``runs.rst``).
