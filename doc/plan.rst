bilbao-cma specification
========================

The block is the interference canceller of a four-antenna satellite
interference monitor. It takes four complex branches from the down-converter,
removes up to three strong interferers in three cascaded stages, and hands each
captured interferer and the final residual to the spectrum-capture block. Each
stage captures one interferer blind with a constant-modulus (CMA) space-time
filter and then cancels it from all four branches with a complex LMS
coefficient per branch.

The block is one flat level, ``cma_top``, in IHP SG13G2. The core clock
``clk`` runs at 137.5 MHz (7.272 ns) and the configuration ring runs on its own
20 MHz clock ``ring_clk``. It holds 12 single-port SRAM macros
(``RM_IHPSG13_1P_256x48_c2_bm_bist``) and 45,956 standard cells after synthesis, against
the about 32,000 placed cells that the requirements give. The Size section
compares the two.

The processing element follows "FPGA Implementation of an MUD Based on Cascade
Filters for a WCDMA System" (Section 3, Figure 6): two real multipliers shared
over complex taps, power-of-two steps applied as shifts, saturating adds, and
adaptation followed by application over each block.

What you see at the ports and in the ring's registers is specified in the
interface specification (``doc/interface.rst``). This document covers the
function, the arithmetic, the schedule and the physical plan.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``P``
     - 2
     - Processing elements (PEs) per stage
   * - ``S``
     - 72 cycles
     - Sample slot, one four-branch input sample per slot (1.91 Msps)
   * - ``A``
     - 44 cycles
     - Adapt slot per sample
   * - ``B``
     - 24 cycles
     - Apply slot per sample
   * - ``N``
     - 64 to 256
     - Block length in samples, set through the ring
   * - ``L``
     - 1
     - Multiplier pipeline depth

The requirements accept ``P`` from 2 to 3. The first synthesis at ``P`` = 3
(run synth-01) measured 60,678 cells, about twice the requirements' 32,000, so
``P`` is set to 2, the value that comes nearest that size, in
``rtl/cma_pkg.sv``. The sample slot then grows from 48 to 72 cycles and the
adapt and apply slots grow with it. The requirements' 32-cycle adapt slot is
the adapt share of the 48-cycle slot at ``P`` = 3. At ``P`` = 2 the adapt pass
gets 44 of the 72 cycles and the apply pass 24, which leaves 4 cycles per
sample for pipeline fill, drain and bank turnaround.

Data flow
---------

Samples arrive on ``in_sample`` with ``in_strobe``, nominally one per sample
slot. Stage 1 writes each sample into its filling bank. When a block of ``N``
samples is complete the bank becomes full, and the stage processes it in two
passes while the next block fills the other bank.

1. Adapt pass. For each sample in order the stage filters with the current
   weights, computes the CMA error and updates all 12 weights. The update of
   sample n lands before sample n+1 is filtered. Each sample takes one adapt
   slot of ``A`` cycles.
2. Apply pass. The weights are frozen and the block is filtered again, giving
   the captured signal y(n) on the stage's capture port. For each branch the
   canceller subtracts the replica c_b y(n) from x_b(n) and updates c_b. The
   residual sample is written into the next stage's filling bank, or leaves on
   ``res_data`` after stage 3. Each sample takes one apply slot of ``B``
   cycles.

The tap line is cleared at the start of each pass, so both passes see the block
with an empty history. A stage is busy with one block for (A + B) N + d
cycles, where d covers pipeline fill, drain and bank turnaround and must stay
below 4N, so that the stage keeps up with input that arrives every S N = 72 N
cycles. The sequencer gives d = 32 (a 4-cycle first read, one apply slot of
24 for the last canceller, 3 cycles of drain and the cycle in which it takes
the bank), so a block occupies a stage for 68 N + 32 cycles. CMA weights and canceller coefficients carry over from block to
block.

Latency. A block's last residual sample leaves on ``res_data`` within
3 S N + 64 cycles of its last input sample. The three stages take
3 (68 N + d), so the margin is 12 N + 64 - 3 d less the port registers and
the bank handover, which is 832 - 3 d cycles at N = 64 and 3,136 - 3 d at
N = 256. The target applies to every processed block
whose samples arrived at least ``S`` cycles apart.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Contents
   * - ``cma_top``
     - 1
     - Port registers, block framing and restart control, three stages, ring,
       configuration crossing, reset synchronizers
   * - ``cma_stage``
     - 3
     - Bank control, four SRAM wrappers, tap line, two PEs, combiner, stage
       sequencer
   * - ``bank_ctrl``
     - 3
     - Ping-pong bank states, write and read addresses, block tag per bank,
       overrun detection
   * - ``sram_256x48``
     - 12
     - Wrapper of the SRAM macro with BIST pins inactive, ``A_DLY`` tied high
       and the bit mask all ones
   * - ``tap_line``
     - 3
     - x(n), x(n-1), x(n-2) of four branches (288 flip-flops), cleared at the
       start of each pass
   * - ``pe``
     - 6
     - Two 16 x 16 signed multipliers, operand select, accumulate and saturate,
       the weights and coefficients that the PE owns
   * - ``mult16``
     - 12
     - Single-cycle signed multiplier
   * - ``pe_combine``
     - 3
     - Saturating sum of the PEs' partial results into y, CMA error
   * - ``stage_seq``
     - 3
     - Pass and slot schedule, block tag of the block in use
   * - ``ring_ctrl``
     - 1
     - Ring shift register on ``ring_clk``, configuration and status registers
   * - ``cfg_sync``
     - 1
     - Four-phase transfer of the configuration into ``clk`` and of the status
       back into ``ring_clk``
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - many
     - Wrappers of ``sg13g2_slgcp_1`` and of synchronizer flip-flops

Each PE owns one pair of branches. PE 0 holds the six weights of branches 0
and 1 (three tap delays each) and the canceller coefficients c_0 and c_1, and
PE 1 those of branches 2 and 3 with c_2 and c_3. A PE reads only its own two
branches of the tap line, the same pair that one macro of a bank holds, so
every tap line register drives one PE. Values that both PEs need (the error e
and y) are written by their producer into a separate copy of the output
register for each PE, and the step exponents are held by the sequencer in one
copy per PE. No register then drives more than one PE, and the copies add no
pipeline stage.

Within a PE the six weights are taken in the order branch, then tap delay:
index j = 3 b' + k for the PE's first (b' = 0) and second (b' = 1) branch.

Stage connections
~~~~~~~~~~~~~~~~~

Each stage takes samples from the one before it (stage 1 from the port
registers) and passes its residual to the one after it, with the same
signals on both sides.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``valid``
     - 1
     - One four-branch sample this cycle
   * - ``first``
     - 1
     - With ``valid``, the first sample of a block
   * - ``tag``
     - ``cfg_t``
     - With ``first``, the settings of that block
   * - ``data``
     - 96
     - The sample, packed as on ``in_sample``

A block is always exactly ``N`` samples of its tag's length. A stage also
drives its capture port (``cap_valid``, ``cap_data``), a ``busy`` level that is
low only when both banks are empty and nothing is in its pipeline, a ``drop``
pulse for each sample that it discards and an ``overrun`` pulse for each block
that it discards.

Arithmetic
----------

All quantities are two's complement. A format Qa.b has a sign and integer part
of a bits and b fraction bits, so a 16-bit Q2.14 value v stands for v / 2^14.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Format
   * - Input, residual and captured I and Q
     - 12
     - Q1.11
   * - Multiplier operand form of a sample, x16 = 16 x
     - 16
     - Q1.15
   * - y inside the stage, modulus error m, CMA error e
     - 16
     - Q2.14
   * - CMA weights w, canceller coefficients c
     - 16
     - Q2.14
   * - Modulus R2 (unsigned)
     - 16
     - 2.14, unsigned
   * - Products
     - 32
     - 16 x 16 signed
   * - Accumulators
     - 36
     - Saturating after every add

Two operations are used below. rnd(v, s) = (v + 2^(s-1)) >> s with an
arithmetic shift, which rounds half up. satK(v) clamps v to the range of a
K-bit signed number. Complex values are written (I, Q).

Filter, in both passes, over branches b = 0..3 and tap delays k = 0..2::

    acc_I = sum( w_I[b][k] * x16_I[b](n-k) - w_Q[b][k] * x16_Q[b](n-k) )
    acc_Q = sum( w_I[b][k] * x16_Q[b](n-k) + w_Q[b][k] * x16_I[b](n-k) )
    y     = sat16( rnd(acc, 15) )

The history x(n-1) and x(n-2) is zero for the first two samples of each pass.
A 16 x 16 signed product is at most 2^30 in magnitude. Each PE sums 12
products (at most 1.5 x 2^33) and the combiner adds the two PEs' sums (at most
1.5 x 2^34), so no 36-bit accumulator can saturate and the order of the adds
does not change the result.

CMA error and weight update, adapt pass only::

    pw   = y_I * y_I + y_Q * y_Q                 (Q4.28, 36 bits)
    m    = sat16( rnd(pw - R2 * 2^14, 14) )
    e    = ( sat16(rnd(y_I * m, 14)), sat16(rnd(y_Q * m, 14)) )
    g_I  = e_I * x16_I[b](n-k) + e_Q * x16_Q[b](n-k)
    g_Q  = e_Q * x16_I[b](n-k) - e_I * x16_Q[b](n-k)
    w[b][k] = sat16( w[b][k] - rnd(g, 15 + mu_w) )      (I and Q alike)

so each weight moves against e conj(x) by 2^-mu_w. All twelve updates of
sample n use the same e and the tap line of sample n.

Capture and canceller, apply pass only, for each branch b::

    cap   = sat12( rnd(y, 3) )                      (I and Q)
    q_I   = c_I[b] * y_I - c_Q[b] * y_Q
    q_Q   = c_I[b] * y_Q + c_Q[b] * y_I
    r[b]  = sat12( x[b](n) - rnd(q, 17) )           (I and Q, x in Q1.11)
    h_I   = r16_I * y_I + r16_Q * y_Q               (r16 = 16 r, Q1.15)
    h_Q   = r16_Q * y_I - r16_I * y_Q
    c[b]  = sat16( c[b] + rnd(h, 15 + mu_c) )

so c_b moves along r_b conj(y) by 2^-mu_c. The residual r uses the
coefficient from before the update.

Initial state. At a core reset, and when a stage starts a block after having
processed a block with the stage disabled, the weights are loaded with a unit
weight on branch 0 at tap delay 0, w[0][0] = (16384, 0), all other weights
zero, and all coefficients zero.

A disabled stage forwards the block unchanged, r[b](n) = x[b](n), keeps its
weights and coefficients, and raises no capture valid.

Output range. Release 1.0 puts cap and r on the ports as they are, in -2048 to
+2047. Release 1.1 moves -2048 to -2047 in front of the output registers, so
each of the 14 output values (cap of three stages and r of four branches, I
and Q) lies in -2047 to +2047 in functional mode::

    out = (v == -2048) ? -2047 : v                 (release 1.1, ports only)

The clamp sets bit 0 when bit 11 is high and bits 10 to 0 are low. It acts on
the ports alone: the residual written into the next stage's bank, and every
quantity above, are unchanged. The clamp sits between the data and the load
enable of the bit-0 output registers, and scan shift loads those registers
past it, so the range does not hold while shifting.

The bit-true reference model in ``model/`` follows this section line by line.

Processing element and slot schedule
------------------------------------

A complex product takes two cycles on a PE's two multipliers. Each multiplier
is a single register stage, so L = 1.

.. list-table:: Adapt slot, 44 cycles
   :header-rows: 1

   * - Step
     - Cycles
     - Slot cycles at L = 1
   * - Operand fetch, six complex taps per PE, multiply, accumulate, combine
       across PEs
     - 14 + L
     - 0 to 14
   * - pw and m on PE 0, then e, shifted by mu_w when it is applied
     - 4 + 2 L
     - 15 to 20
   * - Weight update, six complex products per PE, saturating add into the
       weight
     - 14 + L
     - 21 to 35
   * - Total
     - 32 + 4 L
     - 36 at L = 1
   * - Read of the next sample and tap line shift
     -
     - 40 to 43

.. list-table:: Apply slot, 24 cycles
   :header-rows: 1

   * - Work per sample
     - PE 0
     - PE 1
   * - Filter, six complex taps
     - 12
     - 12
   * - Canceller replica and update, 4 cycles per coefficient
     - 8
     - 8
   * - Total
     - 20
     - 20

The slot ranges are inclusive. The adapt pass gets 44 cycles because that
covers the loop at L = 1 (36) and at L = 2 (40), and the apply pass gets 24
for its 20 cycles of work, so A + B = 68 leaves 4 cycles per sample for d.

In the apply slot the filter of sample n takes the multipliers in cycles 0 to
11 and the canceller of sample n-1 in cycles 12 to 19, so the pass is
software-pipelined. The canceller needs y(n-1) and x(n-1). The combiner
forms y(n) in cycle 14 into a holding register and copies it into each PE's y
register in cycle 11 of the next slot, so the canceller of sample n-1 reads
y(n-1) throughout cycles 12 to 19 while y(n) is being formed. x(n-1) is still
in the tap line.
The replica and residual of each coefficient are formed in cycles 12 to 15,
the updates in cycles 16 to 19, and the new coefficient is written by
cycle 22. Its recurrence (replica, subtract, update, add) therefore closes
within one apply slot. The residual leaves for the next stage in cycle 22.

With a two-stage multiplier (L = 2) the adapt loop would take 40 of the 44
cycles, so a second multiplier stage still fits if timing ever needs it. An
assertion in ``pe`` fails if a weight update of sample n is still pending when
the filter of sample n+1 starts.

Memories and banks
------------------

Each stage has two banks, A and B, of two macros each. Macro ``lo`` holds
branches 0 and 1 and macro ``hi`` branches 2 and 3 of the same sample, at the
address of the sample's index in the block. Within a 48-bit word the order is
branch, then I before Q, then MSB first, as on the ports.

A bank is empty, filling, full or in use. The filling bank is only written and
the bank in use is only read, so single-port macros serve. Each bank keeps the
tag of the block that it holds. Banks alternate: a block is written into the
bank that was not written last.

At the slow corner the macro's clock-to-output is 5.32 ns and it needs 1.08 to
1.25 ns of hold on ``A_DIN`` and 0.85 ns on ``A_ADDR``. Read data is captured
in a register with no logic in front of it, and every macro input is driven
from a register. The macro clock pins are clocked about 0.9 ns ahead of the
surrounding registers. That covers most of the input hold and adds the same
margin to the read path, while the write setup keeps several nanoseconds. The
hold repair covers what the skew leaves at the lower end of its range, and the
sign-off checks hold at the slow and fast corners.

Configuration and block tags
----------------------------

The ring holds the block length, the stage enables, the step exponents mu_w
and mu_c of each stage and the modulus R2. A ring load sends them to the core
as one transfer. The core keeps the last transfer as its pending settings.

When the first sample of a block is accepted, the pending settings are copied
into that block's tag, and the tag travels with the block through all three
stages. Each stage takes its enable, its steps and the modulus from the tag of
the block that it processes. A change of settings therefore takes effect for
all stages with the same block, and no stage changes settings in the middle
of a block.

.. code-block:: systemverilog

   typedef struct packed {
     logic [15:0]     modulus;
     logic [2:0][3:0] mu_c;
     logic [2:0][3:0] mu_w;
     logic [2:0]      enable;
     logic [7:0]      len_m1;
   } cfg_t;

A block length below 64 is taken as 64.

Special cases
-------------

Stage disabled. A block whose tag disables a stage passes through it unchanged
on the same schedule as a processed block, with the stage's PEs, combiner and
tap line gated. Bank control, SRAMs and write path keep running, so stages
downstream keep their timing. In apply slot n the disabled stage reads sample
n-1 again from its bank and forwards it from the read register in cycle 22,
where a residual would leave. The next block whose tag enables the stage
starts from the initial weights and zero coefficients. No block is discarded
when a stage is disabled or enabled.

Longer block length. It takes effect with the first block that carries it.
Banks hold 256 samples, so no block is affected.

Shorter block length. Because a short block would complete before the stage
has finished the long one, a shorter length is a restart. When the first
sample of a block would carry a shorter length than the block before it, the
core discards that sample and every later one, counting each, until all three
stages are idle. The next sample then starts a block at the new length. The
sticky restart flag is set. The block before it is the last block whose first
sample was accepted, even one that an overrun then discarded. The restart
holds even when that first sample would find no empty bank, and the overrun
flag is then not set.

Overrun. Input that arrives faster than the sample slot fills banks faster
than the stage empties them. If the first sample of a block finds no empty
bank, the whole block of ``N`` samples is discarded and counted, the banks in
use are never written, and the sticky overrun flag of that stage is set. The
next block is checked again at its first sample.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Notes
   * - ``clk``
     - 137.5 MHz (7.272 ns)
     - 20 MHz (50 ns)
     - Core
   * - ``ring_clk``
     - 20 MHz (50 ns)
     - 20 MHz (50 ns)
     - Asynchronous to ``clk``

``func`` has ``scan_en`` = 0 and ``test_mode`` = 0; ``shift`` has both at 1.

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. Both assert asynchronously and are released
through a two-stage synchronizer. ``test_mode`` bypasses the synchronizers so
that a tester drives the resets directly.

Configuration crosses from ``ring_clk`` to ``clk`` as held words under a
four-phase request and acknowledge. The ring side loads the held words only
while request and acknowledge are both low, and they have no reset, so a ring
reset during a transfer cannot change them. The core captures them when its
synchronized request is high and its acknowledge low, raises acknowledge, and
lowers it once the request has fallen. With each capture the core also takes a
snapshot of its status into held words that the ring captures when it sees the
acknowledge rise. Like the configuration words, the status words have no reset
and are written only at a capture, so a core reset cannot change them while
the ring takes them.

Reset of the core alone (``rst_n``). The core's banks, pipelines, weights,
coefficients, status and pending settings return to their reset state, and
every block in flight is lost. The core's refresh request is set by the reset
and crosses into ``ring_clk`` through a two-stage synchronizer, and the ring
answers it with one transfer of its current configuration, after its own reset
if that is asserted too. Until that transfer has been captured the core
ignores ``in_strobe`` and counts each strobe as discarded. The first block
therefore always runs with the ring's settings.

Reset of the ring alone (``ring_rst_n``). The ring's shift register,
configuration registers and status copy return to their reset values and the
request falls. The core keeps its pending settings and goes on processing. If
the reset ends a transfer early, the core has either captured the complete
held words or nothing.

Clock gates (``sg13g2_slgcp_1``, test enable on ``scan_en``) stop the weight,
coefficient and tap-line registers outside their update cycles, and the PEs of
a stage whose block is disabled.

Floorplan
---------

The outline is a rectangle of aspect 1.4:1 with the long side south. Its
starting utilization, the area of the scan-inserted netlist's cells and of the
12 macros over the core area, is 52%, and the floorplan script derives the
outline from the netlist. The outline is frozen with the RTL.

A macro is 596.48 x 118.78 um. The two macros of a row stand 40.32 um apart
with the rows of that gap left empty, a vertical routing channel through every
macro row, so a row is 1,233.28 um wide. The macros block Metal1 to Metal4 and have all their pins on one long side, and
Metal5, the top signal layer, runs horizontally, so no signal crosses a macro
row. Each stage therefore gets a horizontal band. Its bank A macros stand in a
row at the top of the band (R0, pins down) and its bank B macros in a row at
the bottom (MX, pins up), both flush with the east edge of the core. The
stage's logic fills the strip between the rows and extends west of them over
the band's full height, so all four macros face their own logic. Stage 1 is at
the south and stage 3 at the north, and the macro rows of adjacent bands stand
back to back.

A macro-free channel about 200 um wide runs the full height along the west
edge. It carries the residual bus between stages, the input bus up to stage 1,
the captured and residual buses down to the south edge, the clock trunk and the
ring logic. A band about 100 um high along the south edge holds the port
registers beside their pins.

.. list-table:: Sizes from the synthesized netlist (run synth-02, frozen at 371f819)
   :header-rows: 1

   * - Region
     - Size (um)
   * - Die
     - 2,195.52 x 1,568.70 (3,444,112 um2)
   * - Core
     - 2,175.36 x 1,481.76, from (10.08, 11.34)
   * - Macro row, two macros and their channel
     - 1,233.28 x 118.8
   * - South I/O band
     - 2,175.36 x 98.28
   * - Stage band, each
     - 2,175.36 x 461.16
   * - West channel
     - 200 x 1,383.48
   * - North supply margin, outside the core
     - 2,195.52 x 75.6

The scan-inserted cells take 825,231 um2 and the macros 850,199 um2, so the
core area is (825,231 + 850,199) / 0.52 = 3.22 mm2, which gives the outline
above with the die at 1.4:1. The die adds 10.08 um at the west and east edges
and 11.34 um at the south for the pins, and 75.6 um at the north for the wide
supply straps that spread the tap current. Each stage band then holds about
270,000 um2 of cells in about 620,000 um2 (the strip between the macro rows
and the part west of them), about 45% at placement. A PE of about 72,000 um2
would stand at about 54% in the part of the strip that faces one macro, but
no PE is confined there, and any placement guide for a PE is sized for 65% at
most. The floorplan check holds each stage region to 65% at placement.

During global placement each stage's cells are drawn into their own band by
temporary regions, which are removed before legalization. Without them the
placer spread the registers of stages 2 and 3 across each other's bands, and
their nets went round the west ends of the back-to-back macro rows.

Pins. The 269 south pins are on Metal4 and the west pins on Metal3. From west
to east the south edge carries ``in_strobe``, ``in_sample[95]`` to
``in_sample[0]``, then each captured bus with its valid first, then
``res_valid`` and ``res_data[95]`` to ``res_data[0]``. The west edge carries
the clocks, resets, ring and test ports. ``flow/cma_top.pins`` is the pin file.

Clock tree and scan
-------------------

The ``clk`` pin is at the middle of the west edge. A ``sg13g2_buf_16`` root
beside it drives the trunk, which runs north and south on Metal4 in the west
channel to one tap per band, the I/O band and the three stage bands. The tree
below each tap is built with clusters of at most 8 sinks, because the
library's fanout limit of 8 binds clock nets too. Every clock net from the
root to the last branching level carries a non-default rule of double width
and double spacing on Metal3 to Metal5, since the clock trunks carry current
for 15 years at 125 C, and these nets are routed before the signals. Leaf
nets use the default rule. Each macro clock pin hangs on the upper level of
its band's tree that puts it 0.7 to 1.1 ns ahead of the flip-flops around it,
for the useful skew above. ``ring_clk`` has a tree of its own, and
``scan_en`` a buffer tree.

Timing is repaired at sign-off's parasitics: setup and slew on the slow
corner's extraction (1.12 times the kit's capacitance), hold on the fast
corner's (0.88 times) with a 0.05 ns margin. Hold buffers go only where an
end misses that margin, since the sign-off's derates and uncertainty already
cover variation. An ECO stage repairs the last
slew, load, setup and hold misses on the routed database and routes the
changes.

Where a trunk wire meets a rail via stack of the power grid, the router keeps
the trunk's double spacing by a jog at the default width. The ECO stage takes
each stack within a micron of such a jog out of the grid and routes the net
again, unless the stack beside it on the same rail, 20 um away, is already
out, so that no rail goes more than 40 um between feeds. Run release-04 took
out 3 stacks and left every trunk wire at double width.

Every flip-flop is a scan flip-flop. There are eight chains in the ``clk``
domain and one in the ``ring_clk`` domain, so no chain crosses domains. Flops
are swapped after the floorplan and stitched by location after the first
global placement. No chain ends on the first stage of a synchronizer.

Power grid
----------

The supply enters from the chip's TopMetal2 at five taps per rail along the
north edge. The grid uses the Metal1 cell rails, TopMetal1 vertical straps over
the whole core, and Metal5 horizontal straps that cross the macros' Metal4
supply pins and join the TopMetal1 straps. Wide Metal5 straps along the north
edge spread the tap current to every TopMetal1 strap. Metal5 straps stay out
of the south I/O band, where the buses run. No signal or clock net uses
TopMetal1.

.. list-table:: Grid as built
   :header-rows: 1

   * - Layer
     - Shape
     - Width and pitch per net
   * - TopMetal1
     - Vertical straps over the whole core
     - 6 um every 20 um, VSS 10 um east of VDD
   * - Metal5, north margin
     - One strap per net, outside the core
     - 26 um, VSS 4 um north of VDD
   * - Metal5, over the macros
     - Macro grid across the Metal4 supply pins
     - 3 um every 24 um
   * - Metal5, over the logic, channel and strips
     - Horizontal straps between two rails
     - 2 um every 60.48 um (16 rows), VSS 8 rows above VDD
   * - Metal1
     - Cell rails, joined to each TopMetal1 strap by a 4-cut stack, but for
       the few stacks that the ECO stage takes off the clock trunk
     - 0.44 um on every row

The Metal5 straps over the logic tie the TopMetal1 straps sideways, as the
macro grid does over the macros. Without them the macro columns sat about
1.2 mV above the west logic, and the cell rails at the west ends of the macro
rows carried the difference. They cover 6.6% of Metal5, and the rail stacks
are 4 cuts wide so that they leave the Metal2 and Metal4 tracks under the
straps free.

Static IR drop must stay within 2% per rail at 1.25 times peak power. Drop is
linear in current, so the limit at the workload's peak power is 2% / 1.25 =
1.6%, which is the sign-off limit.

Current density in every rail, strap and via at 1.25 times peak current must
stay under 70% of half the technology LEF's DC limit, half being the
reliability derating for 15 years at 125 C. At the workload's peak current the
limit is 0.7 x 0.5 / 1.25 = 28% of the LEF value. The LEF gives cut layers per
via.

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF DC limit
     - Limit at peak current
   * - Metal1
     - 1 mA/um
     - 0.28 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.56 mA/um
   * - Via1 to Via4
     - 0.4 mA per via
     - 0.112 mA per via
   * - TopVia1
     - 1.4 mA per via
     - 0.392 mA per via
   * - TopMetal1
     - 15 mA/um
     - 4.2 mA/um

Peak power is the workload run of the testbench in steady state: adaptation on
all three stages with four full-scale sources of random phase at N = 256.
Power activity is recorded only over whole block periods in which all three
stages are processing, because a window that includes the pipeline's fill and
drain understates the current.

SRAM access power. The kit's model of the SRAM puts the energy of an access
on the clock pin, under conditions on ``A_MEN``, ``A_WEN`` and ``A_REN``. The
power analysis weights each condition by the product of the pins' separate
probabilities, and since the enables of an access are high together, it finds
about 4 uW of access power in a macro that spends about 130 uW on accesses.
The macro's data sheet (``RM_IHPSG13_1P_256x48_c2_bm_bist``, Power
Characteristics) gives a total typical power of 55.14 uW/MHz at 1.20 V and
25 C, which is 55.14 pJ for an access. ``make sram-power`` counts the cycles of
the power window in which ``A_MEN`` is high at a rising clock edge, from the
sign-off's workload activity:

.. list-table:: SRAM accesses in the power window of 92,160 cycles, run record-1.1
   :header-rows: 1

   * - Bank (``_hi`` and ``_lo`` alike)
     - Reads
     - Writes
     - Access rate
     - Added power (mW)
   * - ``u_stage1.u_bank_a``
     - 1,324
     - 512
     - 1.99%
     - 0.142
   * - ``u_stage1.u_bank_b``
     - 1,236
     - 639
     - 2.03%
     - 0.145
   * - ``u_stage2.u_bank_a``
     - 1,258
     - 768
     - 2.20%
     - 0.157
   * - ``u_stage2.u_bank_b``
     - 1,302
     - 512
     - 1.97%
     - 0.140
   * - ``u_stage3.u_bank_a``
     - 1,279
     - 512
     - 1.94%
     - 0.138
   * - ``u_stage3.u_bank_b``
     - 1,281
     - 768
     - 2.22%
     - 0.159

A macro's added power is 55.14 pJ x 137.5 MHz x its access rate, less the
internal power that the analysis already gives it, so that no access counts
twice. Leakage and the read data nets stay as the sign-off computes them. The
sign-off adds one figure to every macro (``[power] macro_mw``), so the worst,
0.159 mW, is taken, and no macro draws less current from the grid than it does
in the workload. The 12 macros add 1.91 mW, 0.14 mW over the mean. The figure
is an estimate. It is the data sheet's typical energy, which equals the kit's
model for a write with read-through, while the model gives a read 37.82 pJ
and a write 48.44 pJ, so the access power is about 30% above what the model's
own energies give. ``make sram-power`` fails when the configured figure is
below the worst macro's.

Size
----

.. list-table:: Cells after synthesis
   :header-rows: 1

   * - Unit
     - P = 3 (synth-01)
     - P = 2 (synth-02)
   * - PEs, multipliers included
     - 43,705 in 9
     - 31,067 in 6
   * - Combiners
     - 6,582
     - 4,758
   * - Bank control, tap lines, sequencers
     - 7,669
     - 7,304
   * - Stage output registers and multiplexers
     - not listed
     - 1,377
   * - Ring, crossing, framing
     - 1,150
     - 1,149
   * - Total after synthesis (flat run), the 12 macros included
     - 60,678
     - 45,968
   * - Registers
     - 8,405
     - 7,190

The table by unit comes from a run that keeps every module apart, and the flat
run shares some logic across module edges. The requirements give about 32,000
placed cells. P = 2 comes nearest that figure, and the design stays above it at
either P, so the specification's planned size is the measured size after
synthesis, and the design is neither padded nor cut. The requirements' figure
was an estimate. Synthesis counts 45,968 instances, the 12 macros among them.
The sign-off counts the same netlist as 45,956 cells (``synth_cells``) and
43,916 without its 2,038 buffers and 2 ties (``logic_cells``). The routed
design of release 1.0 places 54,365 cells, 45,515 of them without buffers and
ties, and the limits hold the size to a ceiling of 92,000. The scan-inserted
cells take 825,231 um2 at the floorplan (1,032,308 um2 at P = 3).

Spare cells
-----------

Release 1.2 adds groups of spare cells, tied off, across the standard-cell
area of the routed release 1.1. A later change of the logic can then be made
in the metal and via layers alone, with the base layers unchanged. Release
1.2 keeps the function, the ports, pins, outline, clock tree and scan chains
of release 1.1, and every cell of release 1.1 where it stands.

Regions and reach. Every placed standard cell, fill aside, must lie within
200 um (x plus y) of the centre of a spare group, so that a change finds a
spare near the logic it edits. East of the macros' halos (x = 931.68 um) cells
stand only in the I/O band along the south edge and in the three strips
between the macro rows, 196.56 um high, so a uniform grid would put most of
its groups over macros. The groups are therefore placed by region. A region
of W x H on a grid of nx x ny groups reaches W/2nx + H/2ny at its corners, and
each region takes the fewest groups that reach 190 um.

.. list-table:: Group regions, from the rows of release 1.1
   :header-rows: 1

   * - Region
     - Extent (um)
     - Groups
     - Reach of the grid (um)
   * - West of the macro halos
     - x 10.08 to 931.68, y 11.34 to 1,493.10
     - 5 x 8
     - 184.8
   * - I/O band, east part
     - x 931.68 to 2,185.44, y 11.34 to 105.84
     - 5 x 1
     - 172.6
   * - Strip of stage 1, 2, 3 (centre line y = 340.20, 801.36, 1,262.52)
     - x 931.68 to 2,185.44, 196.56 high
     - 7 x 1 each
     - 187.8

A group's cells must lie within 25 um of its centre, cell centre to group
centre. Where the logic leaves too little free room there, the centre moves,
in steps of 4 um and by up to 60 um, to the nearest point where the group
fits. A moved centre stretches the reach, so the stage then measures the
distance from every cell of release 1.1 to the nearest centre and adds a group
at the farthest cell until every cell lies within 190 um. No group stands over
a macro, its halo or the channel between the two macros of a row, since every
centre lies in a region.

Content. A general group holds 13 spares and the 5 tie cells for their 33
inputs, 18 cells and 301 um2.

.. list-table:: Cells of a general group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - gating and polarity of a condition
   * - ``sg13g2_inv_2``
     - 2
     - inversion, or an inverter pair around a register
   * - ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a select or a masked condition in one level
   * - ``sg13g2_mux2_2``
     - 1
     - a new source of a register or a port
   * - ``sg13g2_xor2_1``
     - 1
     - a polarity or a compare
   * - ``sg13g2_buf_4``
     - 1
     - a long new wire
   * - ``sg13g2_sdfrbp_1``
     - 2
     - a new state bit
   * - ``sg13g2_tielo``
     - 5
     - the ties, at most 7 inputs each

A change at the outputs needs a wide compare beside the port registers, which
the general groups cannot give (the clamp of release 1.1 took five cells a
value, three of them four-input gates). Each of the 14 output values therefore
also gets an I/O group of two ``sg13g2_nor4_1``, one ``sg13g2_nand4_1``, one
``sg13g2_nand2b_1``, one ``sg13g2_mux2_2`` and 3 tie cells for their 17
inputs, 8 cells and 84 um2. Its centre is the mean position of the value's 12
port registers, or the nearest point of a region where that mean falls over a
macro row.

Ties. Every spare input is tied low by a tie cell of its group, the
flip-flops' clock, data, scan enable, scan data and reset included. A spare
flip-flop is thus held in reset with its output at 0 from power-up, is on no
scan chain and takes no clock from either tree. The inputs of a group are
split by position into sets of at most 7, each with a tie cell placed nearest
the set, so that a tie net has at most 8 pins under the library's fanout limit
of 8. Every spare output is left open, so the spares drive nothing and draw
leakage alone.

Names. A spare is named ``spare_<group>_<cell><k>`` and a tie net
``spare_<group>_tie<k>``, where ``<cell>`` is the cell name without the
``sg13g2_`` prefix and drive strength and ``<k>`` counts from 1 in the group.
General groups are ``g01`` upward and I/O groups carry the value's name, for
example ``spare_g07_nand22``, ``spare_res_data_84_nor41`` and
``spare_g07_tie3``. A later change finds them by these names.

Spare list. ``views-spare/cma_top_spares.txt`` gives each group's name,
centre, region and cells, and the nearest leaf net of the ``clk`` tree with
fewer than 8 loads, once free-running and once behind a clock gate, with its
load count and its distance from the centre. A leaf with 8 loads is full under
the fanout limit, and a leaf that drives an SRAM's clock pin runs about 0.9 ns
early, so neither is listed.

Use in a metal-only change. To use a spare, you cut the wire from its tie net
to the input and route the new connection, and connect its output, all in
metal and vias. A spare flip-flop also needs its clock. You connect its clock
pin to the leaf net that the list gives for the group, which adds a sink to
the ``clk`` tree, so the change must state that and time the block again. The
flip-flop stays off the scan chains unless the change also stitches it in.
Note that in the north-west of the block, where stage 3's logic sits behind
clock gates, the nearest free-running leaf with a load to spare can be up to
about 490 um away.

ECO. The spares are placed as an ECO on the routed database of release 1.1,
which the unchanged scripts rebuild. The stage ``flow/spare_cells.tcl`` places
each cell in the free sites nearest its group's centre, takes out the fill
cells under it, routes the tie nets incrementally, repairs antennas if any
remain, fills the rest of the freed room and writes the database, DEF, netlist
and GDS. It removes, moves and resizes no cell of release 1.1 and changes no
connection of a release 1.1 net. The tie wires can push signal wires aside in
the incremental route, so timing is signed off again and the stage counts the
nets whose wiring changed.

The sign-off level ``cma_top_spare`` (``signoff/cma_top_spare.toml``) has the
same limits as ``cma_top`` and the design description of release 1.1. Its
frozen check starts from the routed DEF of release 1.1. That check counts
every added flip-flop as a sink of the clock tree, whatever drives its clock
pin, so the spares are left out of it by name, with the reason that their
clocks are tied low. The tree's own cells and every cell of release 1.1 stay
checked.

.. list-table:: Targets of release 1.2
   :header-rows: 1

   * - Target
     - Value
   * - Cells of release 1.1 moved, removed or resized
     - none, fill cells aside
   * - Ports, pins, pin order, outline, clock tree
     - unchanged
   * - Cells added
     - at most 1,800
   * - Spare reach, every placed standard cell to the nearest group centre
     - at most 200 um, x plus y
   * - Equivalence with the patched RTL of release 1.1
     - proved, with the spares driving nothing
   * - Scan chains
     - the nine chains of release 1.1, in the same order
   * - Every target of release 1.1
     - met, with SIGNOFF PASS at ``cma_top_spare``, ``cma_top`` and
       ``cma_top_eco``

Metal-only change
-----------------

Release 1.3 changes the rule of the status frame's ``dropped`` count and adds
the ``revision`` field (``doc/interface.rst``, Status frame). It is made in
the metal and via layers of the routed and filled release 1.2, from its spare
cells and tie nets, so only those masks are made again. Every cell, fill and
ties included, stays where it is, and the supply grid on TopMetal1 and
TopVia1 is unchanged.

The patch. ``eco/metal/rtl.patch`` applies to the sources of release 1.1
(the frozen RTL with ``eco/rtl.patch``), and ``eco/metal/tb.patch`` to its
testbench. The model holds no status, so it keeps release 1.1's patch alone.
In ``frame_ctrl`` the count adds ``stage1_drop`` only, so the first-cycle
term (``first_q & strobe_early``) and the discarded-strobe term
(``strobe & !accept``) are gone, together with the first-cycle register and
the early strobe register that fed the first. In ``ring_ctrl`` the status
frame carries the constant 4'd1 in bits 23:20. The replayed frame after a
ring reset is built from ``first_q``, which keeps it at zero.

Cones. ``make metal-cones`` synthesizes the twice-patched RTL and compares
the next state of every register with the netlist of release 1.2, by
register name, on 65,536 random vectors with ``scan_en`` and ``test_mode``
held low (``scripts/compare_cones.py``). It finds ``dropped`` bits 0 to 14
and bit 20 of the ring's shift register changed, and the two registers of the
first-cycle term only in release 1.2. Bit 15 changes only when the count
saturates, which random vectors do not reach. The equivalence proof below
covers it. In the netlist of release 1.2 each removed term is the output of
one gate of the count's adder, so the change ties the loads of those two
gates low and puts one multiplexer in front of the ring's bit 20.

.. list-table:: Connections of release 1.3
   :header-rows: 1

   * - Change
     - Pins
     - Net in release 1.2
     - Net in release 1.3
   * - First-cycle term (``_077248_``, ``sg13g2_nor2b_1`` of
       ``u_frame.first_q`` and ``in_strobe_early_q``) read as 0
     - ``_077249_/A``, ``_077250_/A2``, ``_077252_/B``
     - ``_038515_``
     - ``spare_g02_tie3``
   * - Discarded-strobe term (``_077255_``, ``sg13g2_and2_1`` of
       ``in_strobe_q`` and not accept) read as 0
     - ``_077256_/A``, ``_077283_/A2``
     - ``_038522_``
     - ``spare_g01_tie5``
   * - Multiplexer select, ``ring_load``
     - ``spare_g02_mux21/S``
     - ``spare_g02_tie3``
     - ``net26761`` (a buffer of the ``ring_load`` port)
   * - Old next state of ``u_ring.shift_q[20]``
     - ``spare_g02_mux21/A0``
     - ``spare_g02_tie3``
     - ``_038325_``
   * - Inverted first-cycle register of the ring
     - ``spare_g02_mux21/A1``
     - ``spare_g02_tie3``
     - ``_000205_`` (``u_ring.first_q`` stores the inverse)
   * - New next state of ``u_ring.shift_q[20]``
     - ``spare_g02_mux21/X``, ``u_ring.shift_q[20]$_DFFE_PP0P_/D``
     - open, ``_038325_``
     - ``eco_revision_d``

The multiplexer passes the old next state, or on ``ring_load`` the inverted
first-cycle register, so a load sets bit 20 except on the replayed edge after
a ring reset, where the register is still set. Group ``g02`` is centred 112 um
from the flip-flop, and the three tie pins that its multiplexer gives up take
the three loads of the first-cycle term, so ``spare_g02_tie3`` keeps 8 pins.
Every tie net keeps at most 8 pins, its tie cell included, as in release 1.2.

Logic left without a load. Gates ``_077248_`` and ``_077255_`` drive nets
with no load. The registers ``u_frame.first_q`` and ``in_strobe_early_q``
stay clocked and on their scan chain, where the first feeds the second's scan
input and the second the scan input of ``u_cfg_sync.refresh_q``, and in
functional mode they feed only ``_077248_``. The scan chains are therefore the
nine chains of release 1.2, in the same order.

The stage. ``flow/metal_eco.tcl`` (``make metal-route``) reads the routed
and filled database of release 1.2, which the unchanged scripts rebuild, and
the spare list of release 1.2. It checks that each named gate reads the
registers of its term, finds the nearest free ``sg13g2_mux2_2`` to the
flip-flop, the nearest net of the ``ring_load`` buffer tree with a load to
spare and, for each load of a term, the nearest spare tie net with fewer than
8 pins. It moves the pins, destroys the wires of every touched net, routes
them in an incremental global and detailed route, and fails on any antenna
violation, since only the router's layer changes may mend one. It adds,
removes, moves and resizes no cell and takes out no fill, and it checks both
against the start. It writes the database, DEF, netlist, GDS and the spare
list of release 1.3, compares every net with the start DEF, and fails if a
net that it did not touch changed its pins.

Spare list of release 1.3. ``views-metal/cma_top_spares.txt`` is the list of
release 1.2 with every used spare marked ``used``, a ``pin`` line for each
pin of a used spare with its net, and a ``tie`` line for each existing pin on
a spare tie net. The spare check holds every other spare and tie net to the
rules of release 1.2, and the next change starts from what is left.

Masks. The change draws only on the metal and via layers below TopVia1.
``make compare-masks`` compares the GDS of releases 1.2 and 1.3 layer by
layer (``scripts/compare_masks.py``) and fails if any other layer differs. It
finds Metal1 to Metal5 and Via1 to Via4 changed, nine masks, which
``doc/integration.rst`` lists. ``make compare-masks-bad`` runs it on releases
1.1 and 1.2, where the spare cells changed Activ, GatPoly, Cont, pSD and
NWell, and must fail, which shows that the comparison sees the base layers.
It stands beside the sign-off's frozen check of the base layers and the
TopMetal1 and TopVia1 layers.

The sign-off level ``cma_top_metal`` (``signoff/cma_top_metal.toml``) has the
same limits as ``cma_top`` and the design description of the twice-patched
RTL, whose synthesis is its reference for equivalence. Its frozen check starts
from the routed DEF of release 1.2 and keeps the base layers, ports, pins, pin
order, outline, clock tree and the TopMetal1 and TopVia1 layers.

.. list-table:: Targets of release 1.3
   :header-rows: 1

   * - Target
     - Value
   * - Base layers, every cell (fill included) in the same place
     - unchanged
   * - Cells added, removed, moved or resized
     - none
   * - Ports, pins, pin order, outline, clock tree, TopMetal1 and TopVia1
     - unchanged
   * - Equivalence with the resynthesized twice-patched RTL
     - proved
   * - ``dropped`` after each kind of core reset and during a restart, a
       strobe in every cycle that release 1.2 counts
     - 0, and the same runs fail on release 1.2
   * - ``dropped`` on an overrun at stage 1
     - every strobe of the discarded block, as in release 1.2
   * - ``revision`` in every status frame that a load captures
     - 4'd1, and 0 in the replayed frame after a ring reset
   * - Spare checks
     - unused spares as in release 1.2, used spares and tie pins as the
       spare list of release 1.3 names them
   * - Masks changed
     - metal and via layers below TopVia1 only
   * - Every other target of release 1.2
     - met, with SIGNOFF PASS at ``cma_top_metal`` and the three earlier
       levels

Peak power recovery
-------------------

Release 2.0 implements the function of release 1.3 anew so that the block
draws at most 61.0 mW in the workload, in the footprint of release 1.3. The
measures below are ranked by what the power breakdown of release 1.3 gives
each (run power-01, ``make power-breakdown``). Every figure of this section
is at the typical corner with the workload's activity, as the sign-off's
``power_mw`` is, and each saving is an estimate until release 2.0 is signed
off.

Target
~~~~~~

Release 1.3 draws 68.21 mW, and release 2.0 must draw at least 10.57% less::

   68.21 mW x (1 - 0.1057) = 68.21 - 7.21 = 61.00 mW

The SRAM access estimate (1.91 mW) and the leakage (0.01 mW) do not change,
so the 7.21 mW must come from the other 66.29 mW, 10.9% of it.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Two thirds of the power is clocking. The tree's buffers and inverters draw
17.66 mW, the clock wires 3.52 mW and the gates 0.13 mW, and the register
clock pins another 23.49 mW with their data held. The register data draws
5.86 mW, the logic 15.52 mW, almost all of it in the three stages, and the
SRAMs 2.02 mW with the access estimate. Of the 7,202 clock sinks, 4,512 are
behind the 24 existing gates, but the data and combine gates are open in
94.6% of cycles, so 2,112 of those registers are clocked almost as if they
were free-running.

Measures ranked by saving
~~~~~~~~~~~~~~~~~~~~~~~~~

1. Register clock gating. Synthesis gives 3,412 registers a load enable, in
   139 groups, and 2,574 of them hold in at least 98% of cycles
   (``dn_data``, ``u_bank_ctrl.din`` and ``res_data_q`` change in 0.7% of
   cycles). A gate saves the group's clock pin power in the cycles where
   the enable holds, and costs its own internal and leakage power, 3.54 uW,
   the mean of the existing gates. For the largest group (``u_stage3.u_bank_ctrl.din``, 96
   registers on the free-running clock, one gate for every 8)::

      0.4436 mW x 0.986 - 12 x 0.00354 mW = 0.437 - 0.042 = 0.395 mW

   One free-running register saves 4.6 uW x 0.986 = 4.5 uW of clock pin
   power, more than the 3.54 uW of a gate, so a gate pays for itself at one
   register. The minimum group is still 8 registers, one full gate, because
   the 28 smaller groups that gain add only 0.11 mW for 28 gates. The 92
   groups of 8 registers and more whose hold net the breakdown found (2,903
   registers, 380 gates) give 11.26 mW. The coefficient registers behind
   the coefficient gates and the single registers of ``ring_clk`` lose on a
   gate of their own and stay as they are.

2. Clock tree replan. The tree builder put 433 of its 996 leaves on
   ``sg13g2_buf_16``, which drive 36.9 fF on average, 7.8 sinks each. The
   typical Liberty, at the sign-off's clock slew of 65 ps, gives::

      Cell            Input   Internal energy of one edge at 40 fF
      sg13g2_buf_16   17.05 fF    72.1 fJ
      sg13g2_buf_8     8.57 fF    36.6 fJ
      sg13g2_buf_4     3.70 fF    18.5 fJ

   A free-running leaf toggles 2.75e8 times a second, so the same load on
   ``sg13g2_buf_4`` saves::

      internal     (72.1 - 18.5) fJ x 2.75e8 /s                      = 14.7 uW
      parent pin   1/2 x (17.05 - 3.70) fF x (1.2 V)^2 x 2.75e8 /s   =  2.6 uW

   Priced at each leaf's own load and density (leaves behind the tap,
   weight and coefficient gates toggle less), the ``sg13g2_buf_16`` leaves
   on ``sg13g2_buf_4`` save 4.60 mW, the ``sg13g2_buf_8`` leaves 0.60 mW and
   the ``sg13g2_inv_16`` leaves on ``sg13g2_inv_4`` 0.48 mW, 5.67 mW in all.
   The slowest edge is then 94 ps at the cell's pin, within the sign-off's
   150 ps clock slew limit before the wire's own slew. The leaves that the
   spare list names (one for each of the 90 groups) keep ``sg13g2_buf_8``
   for room to add a spare flip-flop, which gives back
   90 x (36.6 - 18.5) fJ x 2.75e8 /s = 0.45 mW, so the estimate is 5.2 mW.
   Clusters of 8 sinks take the 996 leaves to about 900 and are
   not counted, nor is the lighter load on the 259 ``sg13g2_buf_16``
   branches (6.80 mW). After measure 1 about 370 of the leaves serve gated
   registers, so the replan then adds about 63% of its own figure, 3.3 mW.

3. Sizing and buffering after routing. The logic holds 3,358 buffers that
   draw 0.44 mW of internal power, and 2,283 cells of drive 2 or more that
   draw 0.66 mW. A cell of drive 2 takes about 1.7 times the energy of one
   of drive 1 (``sg13g2_buf_2`` 9.8 fJ, ``sg13g2_buf_1`` 5.9 fJ), so
   downsizing every one of them saves at most 0.4 x 0.66 = 0.26 mW, and
   removing every buffer at most their 0.44 mW. The hold buffers must stay,
   so the estimate is at most 0.7 mW. This measure is kept for its timing
   margin rather than for its power.

Operand isolation is left out, and the SRAM access power and the leakage
are not targets.

Implementation of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function is that of release 1.3. ``eco/lp/rtl.patch`` applies after the
patches of releases 1.1 and 1.3 and moves the enable registers that hold in
most cycles behind 105 new clock gates, each through the
``clock_gate`` wrapper with ``scan_en`` holding it open in shift mode, and
takes out the three combine gates, whose registers now have gates of their
own, so 126 gates clock 6,146 of the 7,188 registers. A gate of registers
with a reset is also open while the reset is asserted. A group holds at
least 8 registers, one full leaf, since a mostly closed gate costs about
2.3 uW and 8 held registers save about 35 uW. A gated
register loads on every edge of its gated clock, so the gate's enable is its
only enable. The multiplier operand and product registers load in every cycle
and stay on their clocks. ``make equivalence-lp-rtl`` proves the synthesis of
the gated RTL against that of the twice-patched RTL with the gates taken as
enables, and ``make equivalence-lp-rtl-bad`` shows the proof failing on a gate
with the wrong enable.

The layout starts again from synthesis. The floorplan, grid, scan and
placement stages of release 1.0 run unchanged, with the core area that
release 1.0 derived given to the floorplan, so that the outline, pins and
supply straps are those of releases 1.0 to 1.3. The spare groups of release
1.2's plan are placed on the detailed placement (``flow/lp/spare_cells.tcl``)
and routed with the rest.

The clock tree stage (``flow/lp/7_clock_tree.tcl``) keeps the root, the
trunk in the west channel and one tap per band. Each clock gate first moves to
the centroid of its registers. The trees are then built from
``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` with a slew aim of
0.22 ns at the slow corner, and ``sg13g2_buf_16`` is taken out of use while
they are built, since the tree builder otherwise drove most leaves with it.
Gated subtrees and the ``ring_clk`` tree hold up to 8 sinks a leaf, and the
band trees up to 7, so that every free-running leaf has a load to spare for a
later metal-only change. A band whose tree is more than one level (0.25 ns)
shorter than the latest gets a buffer ahead of its tap for each level it
lacks, and a clock net that the tree builder leaves over the fanout limit is
split in two. The SRAM clock pins hang on the free-running level whose
arrival is 0.3 to 0.75 ns before the aim of 0.9 ns ahead of their band. For
each spare group the nearest free-running leaf with a load to spare, the
leaf that the spare list names, gets a register at the group's centre as a
probe while its buffer is sized up until that register's clock slew is at
most 0.2 ns at the slow corner. Every net from the root to the last
branching level carries the trunk rule, and a clock gate whose output drives
a buffered subtree counts as branching, so the net into its clock pin does
too.

After detailed routing the recovery stage (``flow/lp/recover.tcl``)
downsizes cells and removes setup and slew buffers in batches, keeping a
change only while setup stays at 0.15 ns or more with the kit's current
libraries at the slow corner and hold at 0.02 ns or more at both corners. It
keeps every hold buffer, every cell that drives an SRAM input, the clock
network, the scan enable trees, ties, diodes and spares, repairs loads and
slews to a tenth under their limits and hold again, and routes the changes.
The ECO stage of release 1.0 then runs unchanged on its result. Last,
``flow/lp/supply_vias.tcl`` matches the supply vias to TopMetal1 with those of
the routed release 1.3: the ECO stage takes rail via stacks out where each
release's own trunk runs beside them, and the TopMetal1 straps belong to the
chip's slot.

Estimate and result
~~~~~~~~~~~~~~~~~~~

Each measure was judged at the clock tree stage with ``make power-estimate``,
which times the stage at the typical corner on wires estimated from the
placement, with the workload's activity of a routed run of the same netlist,
and adds nothing for the SRAM accesses. The estimates read 3 to 4 mW under the
sign-off's figure of the routed design, whose wires are longer, so they rank
the measures and the sign-off measures them. The clock tree stage of release
1.0, which releases 1.1 to 1.3 keep, reads 62.80 mW there with the activity
of run release-1.3, against 66.30 mW measured without the SRAM access
estimate.

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimate from the breakdown
     - Estimate at the clock tree stage
     - Measured at the sign-off
   * - Clock tree replan alone, on the twice-patched RTL (run tree-01)
     - 5.2 mW saved
     - 57.10 mW, 5.70 mW under release 1.3
     - 62.30 mW, 5.91 mW saved; clock network 15.64 mW against 21.32
   * - Register clock gating with the replanned tree (run lp-01)
     - 11.26 mW saved by the gating, 3.3 mW by the tree after it
     - 40.40 mW
     - 45.02 mW; clock network 10.20 mW, registers 18.41 mW against 29.35
   * - Sizing and buffering after routing (run lp-02)
     - at most 0.7 mW saved
     - not estimated (the stage runs after routing)
     - 0.51 mW saved, 44.51 mW
   * - Peak power (``power_mw``), release 2.0 (run release-2.0-2)
     - 53.6 mW, at most 61.0 mW required
     - 42.3 mW with the SRAM access estimate
     - 44.18 mW

The gating saved more than the breakdown's estimate because the leaf buffers
and wires behind a closed gate stop too, which the estimate left out, and
because the replanned tree then drives fewer free-running sinks.

160 MHz speed grade
-------------------

Release 3.0 is the release 2.0 function at a 6.25 ns core clock, laid out
anew in the footprint of release 2.0. At 72 cycles per sample it processes
2.22 Msps per branch, against 1.91 Msps at 137.5 MHz. Every other target of
the specification stands, and the 137.5 MHz releases stay as they are. You
choose one grade for the chip's slot.

Targets
~~~~~~~

The port budgets are the neighbours' own delays, so they stay in
nanoseconds, and the block keeps less of the period for its own logic::

   input:   6.25 - 3.3 = 2.95 ns   (3.97 ns at 137.5 MHz)
   output:  6.25 - 3.6 = 2.65 ns   (3.67 ns at 137.5 MHz)

The reset wire bound and the crossing bound of the configuration and status
words are one core period less 0.25 ns, as at 137.5 MHz (7.0 ns of 7.272),
so 6.0 ns. Scan shift and ``ring_clk`` stay at 50 ns.

Setup must be met at the slow corner with the sign-off's libraries, and keep
+0.10 ns with the kit's current libraries. Release 2.0 keeps +0.446 ns and
+0.255 ns at 7.272 ns. Shortening the period by 1.022 ns leaves the same paths
about 0.58 ns and 0.77 ns short, and the guard band makes the second 0.87 ns.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Release 2.0 timed at 6.25 ns (run speed-01) misses on 1,224 ends with the
sign-off's libraries (-0.576 ns) and 1,470 with the kit's (-0.767 ns). Six
groups miss: accumulate and saturate, weight update, the multiplier, CMA
error, control with the clock gate enables, and the reset release. No
operand select, SRAM read or write, tap line, port or crossing path misses.
In the worst path of each datapath group the capture clock arrives 0.17 to
0.31 ns before the launch clock, because a gated branch arrives early, and
in the reset release 1.06 ns before it.

Measures ranked by slack recovered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Synthesis and repair at the new period. Release 2.0's cells were sized
   down to its recovery's 0.15 ns guard band at 7.272 ns, so every logic
   group gains from synthesis and repair aimed at 6.25 ns. The synthesis
   estimate of 0.88 ns faster logic, of which placement usually keeps about
   a third, gives 0.3 ns, and repair the rest of the shortfall.
2. Clock gate cloning and delay of early gated branches. The skew in the
   worst paths, 0.17 to 0.31 ns, is the most that this gives a datapath
   group, and 1.06 ns the reset release. A gate whose registers lie more than
   180 um from their centre is cloned, one copy for each group of registers
   within 180 um, and each copy keeps the gate's clock, enable and
   ``scan_en``, so every copy is held open in shift mode. A copy whose
   registers take the clock more than 0.05 ns ahead of its band's free-running
   registers gets a small buffer ahead of its clock pin for every 0.1 ns, and
   each band is delayed to the latest for every 0.2 ns.
3. Two-stage multiplier (L = 2). It would repair the multiplier group alone
   (-0.389 ns and -0.715 ns), is allowed by the adapt slot (40 of 44 cycles)
   and changes cycle timing. It is taken only if measures 1 and 2 leave the
   multiplier short.
4. Operand select and SRAM paths. No end misses, so neither is restructured,
   and the SRAM clock lead stays 0.9 ns.

SRAM clock lead
~~~~~~~~~~~~~~~

The lead is bounded by the read path on one side and the macro's input hold
on the other. A read takes the macro's 5.32 ns clock-to-output at the slow
corner, 5.59 ns with the late derate, and the capture register's setup and
the 0.22 ns uncertainty take about 0.4 ns more::

   read wire without lead:  6.25 - 5.59 - 0.40 = 0.26 ns
   read wire with lead:     0.26 + 0.90 = 1.16 ns

``A_DIN`` and ``A_ADDR`` hold for 1.08 to 1.25 ns after the macro's clock.
The lead covers all but 0.35 ns of that, which the launching register's
clock-to-output and hold buffers give. The write paths keep about 4.7 ns,
so the lead of 0.9 ns is set by the read window and the input hold, as at
137.5 MHz.

Spare leaves
~~~~~~~~~~~~

A later metal-only change clocks a spare flip-flop from a free-running
``clk`` leaf with a load to spare. Where no such leaf lies within 180 um of
a spare group, the clock tree stage places a small buffer at the group's
centre on the nearest net of the free-running tree with a load to spare, and
leaves its output (``clk_spare_leaf_<group>_out``) without a load. The spare
flip-flops stay unclocked, with every input tied. The buffer is sized so that
a spare on it meets 0.2 ns of slew at the slow corner.

Function and schedule
~~~~~~~~~~~~~~~~~~~~~

The RTL of release 2.0 is kept, with L = 1, so the slot schedule, the adapt
and apply tables, the canceller recurrence (new coefficient by cycle 22) and
the assertion in ``pe`` stand as written, and so do the restart and
setting rules of release 2.0. Stage 3 goes idle 2 cycles after its last
``res_valid``, and the restart ends 2 cycles later. A strobe 1 cycle after
stage 3's idle point is still discarded, and the first strobe 2 or more
cycles after it starts the restart's first block. A new setting or stage
enable takes effect with the first block whose first sample is accepted after
the transfer, for all stages at that block's boundary. The post-reset wait is
counted mostly in ``ring_clk`` periods, so it takes more ``clk`` cycles than at
137.5 MHz. The interface gives it for both grades. The testbench runs at
6.25 ns with 72 cycles per sample. Its release 3.0 runs add a change of
settings at every block of a sustained stream (``block_settings``) and six
restarts whose stage 3 idle point falls 1 to 6 cycles before a strobe
(``restart_phase``), each checked against the model.

Power
~~~~~

The workload's power window is given in cycles, so it follows the clock. The
SRAM access estimate is re-derived at 160 MHz from the data sheet's 55.14 pJ
an access and the worst macro's access rate of 2.223%::

   55.14 pJ x 0.02223 x 160 MHz = 0.196 mW, less the 0.010 mW in the analysis = 0.186 mW

Release 2.0's 44.18 mW scales to 51.4 mW at 160 MHz before the repair and the
hold buffers, within the 61.0 mW ceiling.

Estimate and result
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimate
     - Measured
   * - Synthesis at 6.25 ns
     - about 0.3 ns on every logic group
     - 0.27 ns at global placement (-0.666 ns against -0.933 ns for release
       2.0's netlist at 6.25 ns)
   * - Synthesis, repair and the clock measures together
     - at least 0.77 ns with the kit's libraries, 0.87 ns with the guard band
     - 0.994 ns with the kit's libraries (-0.767 to +0.227 ns) and 0.880 ns
       with the sign-off's (-0.576 to +0.304 ns), run fast-04
   * - Gate cloning and branch delay
     - up to 0.31 ns on a datapath group, 1.06 ns on the reset release
     - skew in the worst datapath paths 0.06 to 0.29 ns after, little
       changed; reset release -0.143 ns, which now has +1.143 ns
   * - Two-stage multiplier
     - 0.39 to 0.72 ns on the multiplier group
     - not taken; the multiplier group keeps +0.498 ns and +0.249 ns
   * - Hold at the fast corner
     - met with the flow's 0.02 ns margin, as in release 2.0
     - missed by 18 ps with the kit's libraries (run fast-01); a hold ECO
       with a 0.10 ns margin gives +0.082 and +0.058 ns
