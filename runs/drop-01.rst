drop-01: the new runs of release 1.3 on release 1.2 and on planted faults
=========================================================================

Change. The testbench of release 1.3 (``eco/metal/tb.patch``, applied after
the patches of release 1.1) reads the status frame after each reset order and
restart, expects ``dropped`` to hold only the strobes of blocks that an
overrun discards at stage 1, and expects ``revision`` = 4'd1 in every frame
that a load captures and 0 in the frame that the ring replays for a load in
its first three ``ring_clk`` edges after ``ring_rst_n`` rises
(``doc/interface.rst``, Status frame). It adds eight runs: ``wait_long``,
``wait_both`` and ``wait_pulse`` (a strobe in every cycle that release 1.2
counts, after each reset order), ``restart_count`` (the same during a
restart), ``overrun_count`` (every strobe of a discarded block still
counted), ``burst`` (one strobe a cycle, ending before stage 1 overruns),
``revision`` and ``reset_access`` (each reset alone in mid-traffic, and an
access in the first cycle after each reset ends).

The lines below are from run release-1.3 (``make check-drop-bad`` and ``make
check-drop-faults`` after the sign-off of ``cma_top_metal``, commit f3e22a8);
CI ran both again on the same commit and they passed.

Run on release 1.2
------------------

``make check-drop-bad`` runs each new run on the patched RTL of release 1.2
with the testbench and model of release 1.3, and passes only if each run ends
with its verdict, fails, and reports the failure that it is there for. Each
did. The first lines of each, and of ``wait_long`` all of its
``dropped`` lines:

.. code-block:: text

   wait_long
   ERROR at 142563.1 ns, cycle 19604: ring_out gave 0000000000000000 (overrun 000, restart 0, dropped 0, revision 0), expected 0000000000100000
   ERROR at 149763.1 ns, cycle 20594: ring_out gave 0000000000000050 (overrun 000, restart 0, dropped 5, revision 0), expected 0000000000100000
   ERROR at 151214.0 ns, cycle 20794: dropped reads 5 after a long core reset with the ring idle, with a strobe in each of the 5 cycles before the first accepted one
   (the same 5 after each of the 7 resets)

   wait_both
   ERROR at 161162.1 ns, cycle 22162: dropped reads 33 after a reset of both domains, released together, with a strobe in each of the 33 cycles before the first accepted one
   (32, 31, 37, 36, 34 and 34 after the next six)

   wait_pulse
   ERROR at 152064.8 ns, cycle 20911: dropped reads 20 after a core reset pulse shorter than a ring_clk period, with a strobe in each of the 20 cycles before the first accepted one
   (19, 18, 17, 16, 15 and 14 after the next six)

   restart_count
   ERROR at 404263.1 ns, cycle 55592: ring_out gave 00000000000016b8 (overrun 000, restart 1, dropped 363, revision 0), expected 0000000000100008
   ERROR at 405712.2 ns, cycle 55791: dropped reads 363 after a restart that ignored 363 strobes

   overrun_count
   ERROR at 146063.1 ns, cycle 20086: ring_out gave 0000000000000c01 (overrun 001, restart 0, dropped 192, revision 0), expected 0000000000100c01
   ERROR at 767913.1 ns, cycle 105599: ring_out gave 00000000000ffff1 (overrun 001, restart 0, dropped 65535, revision 0), expected 00000000001ffff1

   burst
   ERROR at 146063.1 ns, cycle 20086: ring_out gave 0000000000000000 (overrun 000, restart 0, dropped 0, revision 0), expected 0000000000100000

   revision
   ERROR at 146713.1 ns, cycle 20175: status bits 63:20 read 00000000000, expected revision 1 and zeros
   ERROR at 164913.1 ns, cycle 22678: a load in ring_clk edge 4 after the ring reset and 0 shifts gave 0000000000000000 (revision 0), expected 0000000000100000

   reset_access
   ERROR at 193813.1 ns, cycle 26652: ring_out gave 0000000000000010 (overrun 000, restart 0, dropped 1, revision 0), expected 0000000000100000
   ERROR at 193813.1 ns, cycle 26652: dropped reads 1 after a strobe in the first cycle after rst_n rose

   PASS the 8 new runs failed the release 1.2 RTL, as expected

The counts that release 1.2 gives are the post-reset waits of
``doc/interface.rst`` (Resets), since each run puts a strobe in every cycle
of the wait: 5 cycles after a long core reset with the ring idle, 14 to 20
after a core pulse of 3 cycles at the seven release phases of one
``ring_clk`` period, and 31 to 37 with both resets released together.

Runs ``overrun_count`` and ``burst`` fail on release 1.2 only through the
``revision`` field: release 1.2 counts their strobes as release 1.3 does,
which is what they check.

Planted faults
--------------

``make check-drop-faults`` writes 9 copies of the release 1.3 RTL, each with
one fault from ``tests/cases/drop_fault.py`` in ``frame_ctrl.sv`` or
``ring_ctrl.sv``, and runs the eight new runs as one simulation on each. It
passes only if every copy fails. Each did:

.. code-block:: text

   PASS the new runs caught count_restart (6 errors)
   PASS the new runs caught count_unconfigured (20 errors)
   PASS the new runs caught count_no_overrun (4 errors)
   PASS the new runs caught revision_bit0 (20 errors)
   PASS the new runs caught revision_bit1 (20 errors)
   PASS the new runs caught revision_bit2 (20 errors)
   PASS the new runs caught revision_bit3 (20 errors)
   PASS the new runs caught revision_position (20 errors)
   PASS the new runs caught revision_replayed (17 errors)
   PASS the new runs caught all 9 drop count and revision faults, as expected

The faults: the restart's strobes counted again, the strobes before the
post-reset transfer counted again, no overrun counted, each of the four
revision bits flipped, the field one bit too high, and the field carried in
the replayed frame. The sign-off's mutant draw put no mutant into this
logic, so these faults stand in for it.

Not run
-------

- A wait measured with ring traffic during the core's reset, at other
  release phases than the seven, or for core pulses other than 3 cycles.
