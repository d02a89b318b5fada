Plane-equation compressor
=========================

The compressor sits between the setup engine of one geometry front end and the
parameter-buffer write path of a tile-based GPU. Each item carries the
attribute plane equations of one primitive for one screen bin. Every
coefficient is predicted from the previous item of the same bin, and the
residuals are packed into a bit stream that is appended to the bin's region in
256-bit words. The ports, formats and registers are given in the Interface
page. This page gives the design that implements them: its pipeline, memories,
clocking and floorplan, with the main sizes and margins.

The block is hardened as one level, ``plane_compressor``, on ASAP7 at
1.067 GHz (937.2 ps) at the slow corner (SS, 0.63 V, 100 C), with thirteen
``fakeram_256x64`` macros. It was planned at about 46,000 cells, and the
frozen RTL synthesizes to 67,326 (see Corrections to the plan).

Rate and sizing
---------------

Each item reads and writes its bin's predictor state, and the macros are
single-port, so an item takes at least two cycles: one read slot and one write
slot. With ``LANES`` = 6 residual lanes the twelve coefficients take two beats,
which matches the two-cycle slot. The block therefore accepts one item every
two cycles, 533 million items a second, including back-to-back items to one
bin. ``LANES`` = 4 would take three beats, and the pipeline below would then
miss the ten-cycle bound, so 6 is the only value built.

A field is 7 to 40 bits and an item at most 5 + 12 x 40 = 485 bits. Since
255 + 485 < 768, an item completes at most two words, and three when it is
last and flushes its partial word.

Memories
--------

All thirteen macros are 256 words of 64 bits, one word a bin.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Group
     - Macros
     - Bits used
     - Contents of a bin
   * - Predictor state
     - ``state0`` to ``state7``
     - 480 of 512
     - 12 coefficients of 40 bits: exponent 8, step 9, mantissa 23
   * - Tail
     - ``tail0`` to ``tail3``
     - 256
     - The bin's partial word
   * - Meta
     - ``meta``
     - 63 of 64
     - Next word address 27, words left in the region 27, fill 8, overflow 1

The meta entry keeps the count of words left in the region instead of a limit
address. A limit of ``next + size/32`` needs 28 bits when the region ends at
2**32, so a 27-bit limit would wrap to zero there. The count needs only 27
bits, and a word is written while the count is not zero and the overflow flag
is clear.

A free-running slot bit, cleared by ``rst_n``, allows an accept only on even
edges. All reads then fall on odd edges and all writes on even ones, so no
macro sees a read and a write in one cycle. Each group has its own address,
enable and write-enable mux, since at one even edge the three groups write
three different items. Each macro sits behind the ``sram_256x64`` wrapper. The
kit's model drives unknown read data after an edge with the enable low, so read
data is captured in the cycle after the read.

Pipeline
--------

A is the edge at which item n is accepted. Item n-k was accepted at A-2k.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Stage
     - Work
   * - A
     - IN
     - Item taken into the input register
   * - A+1
     - RD
     - The bin is read from all thirteen macros and compared with the items in
       flight
   * - A+2
     - CAP
     - State read data, through the bypass, reaches the lane registers. Tail
       and meta are captured as read
   * - A+3
     - L1
     - Coefficients 0 to 5, first stage. The new state of all twelve is
       formed and registered
   * - A+4
     - L1, L2
     - Coefficients 6 to 11 first stage, 0 to 5 second stage. State written
   * - A+5
     - L2, PK
     - Fields 6 to 11 and the item length. Header and fields 0 to 5
       compacted
   * - A+6
     - OFF, PK
     - Bit offset from the previous item of the bin, word count, addresses and
       drops. Fields 6 to 11 compacted
   * - A+7
     - MRG
     - Both halves shifted to the offset and merged into the tail. Up to three
       words registered
   * - A+8
     - OUT
     - First word on ``wr_*``. Meta and tail written
   * - A+9, A+10
     - OUT
     - Second and third words, when the item has them

Each group is written after later items have read it, so each has a bypass:

* State is written at A+4, so only item n-1 (written at A+2) is missed by the
  read at A+1. CAP takes n-1's new-state register when the bins match.
* Meta and tail are written at A+8, so items n-1 to n-3 are missed. The offset
  stage forms n's fill from n-1's result in one cycle, and a two-entry history
  covers n-2 and n-3. The merger keeps its last three results, and the newest
  one of the same bin wins over the tail read from the macros.

A last item's new state and fill are zero, and the bypasses forward the zeros.
There are no stalls inside the pipeline.

Output queue
------------

The output register takes the first word of an item straight from the merger
when no word is queued ahead of it. Other words go through a queue of 16
entries of 283 bits (data and word address). ``setup_ready`` is decided one
cycle ahead, when the queue's free entries, less the words reserved by items in
flight, cover the next item's worst case of three words. An item reserves its
worst case at accept and releases the surplus at the offset stage, once its
word count is known.

At full rate with ``wr_ready`` high, the offer for the accept at edge E is
decided at edge E-1 from the count that this edge loads. The count holds every
word waiting for the write link and the reservations of the items accepted at
E-2, E-4 and E-6, since the item accepted at E-8 gives back its surplus at
E-1. An item reserves three words if last, else two, for the seven edges from
its accept to its offset stage, whatever it writes. It then holds only the
words it writes, each until the write link takes it. The offer is made when
the count is 13 or less, so three unresolved last items hold nine words, the
next item needs three and four entries are left for waiting words.

The write link takes one word a cycle, two in each accept interval. A
three-word item therefore leaves one word waiting, an item of one word drains
one and an item of no word drains two. Only an item that is not last can
write no word, since a last item always flushes its bin's partial word. The
accepts stay at one item every two cycles in these cases:

- Items of up to two words, in any order and for any length of run.
- A three-word item, when an item of at most one word comes before the next
  three-word item.
- Two three-word items in a row, when two items of at most one word, or one
  item of no word, come before the next three-word item.
- Three or four three-word items in a row, when the next two items write no
  word, and five in a row when the next three write no word.

In other mixes the count decides. A burst of three or more three-word items
followed only by last items loses one accept slot, because their reservations
of three words meet the longest wait. Six or more in a row slow the accepts
toward the write link's rate of one three-word item every three cycles. The
requirements' average of under 256 bits an item names no window, so the full
rate is given for the cases above.

Clear
-----

A clear first stops accepting items and lets the pipeline, the queue and the
output register drain through ``wr_*``. It then empties the bypass histories
and walks the 256 bins, one a cycle, writing every macro: state and tail zero,
meta with ``next = base/32 + bin * size/32`` (accumulated by an adder), the
region's word count ``size/32``, fill 0 and no overflow. A new request during
the drain or the walk restarts the walk at bin 0 with the new values.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 937.2 ps
     - Core; equal to the LPDDR5X-8533 command clock
   * - ``hclk``
     - 2.5 ns
     - AHB-Lite slave, registers and the fabric side of the crossings
   * - both
     - 10 ns
     - Scan shift

The clock-domain crossings are four-phase handshakes:

* Configuration (``hclk`` to ``clk``): base, size and CLEAR. The core samples
  base and size when the synchronized request rises and acknowledges when its
  walk has ended.
* Counters (``clk`` to ``hclk``): a continuous snapshot of the three counters.
* Status: CONFIGURED through a two-flop synchronizer.

Every synchronizer is a ``sync_cell``. The data registers of each crossing
have no reset, so a reset on one side cannot change data that the other side
is sampling. Crossing paths are bounded by ``set_max_delay`` of 937 ps with
``-ignore_clock_latency`` and have a hold false path.

The ``clk`` tree is driven from the south pin at the centre, with clock wiring
on M5 and M6 at the minimum width and double spacing (see Corrections to the
plan). The macro clock pins hang on the register tree about 50 ps before the
mean register arrival, because the macros need 50 ps of hold on all 962 inputs
and the register-to-macro paths have over 600 ps to spare. Port registers sit
on ungated branches. Clock gates (``clock_gate`` on ``ICGx1_ASAP7_75t_L``, test
enable on ``scan_en``) gate each stage register group of 32 or more flops.

Scan
----

Full scan uses ``SDFHx1``, swapped in for the plain flops after floorplan and
stitched by location after global placement into eight chains: 0 to 6 on
``clk`` and 7 on ``hclk``. Chains never mix clocks, so no lockup latch is
needed, and no chain ends on a synchronizer's first stage. ``SDFHx1`` has only
an inverted output, so each chain inverts at every stage.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Estimate
     - Frozen RTL
   * - Cells at synthesis
     - 46,000, of which about 11,500 flops (4,500 in the output queue)
     - 67,326, of which 11,097 flops (4,528 in the queue entries)
   * - Standard-cell area
     - about 6,500 um2
     - 8,474.4 um2
   * - Macro area
     - 13 x 16.72 x 42.0 = 9,129 um2
     - 9,129.1 um2
   * - Core at 52% starting utilization, 1.6:1
     - about 30,000 um2, 219 x 137 um
     - 33,870.7 um2, 232.740 x 145.530 um
   * - Pins on the south edge
     - 694 (402 setup link, 290 write link, ``clk``, ``rst_n``) on M5
     - 694 on M5 at 0.288 um
   * - Pins on the north edge
     - 106 (AHB, ``hclk``, ``hresetn``, ``irq``, scan)
     - 106 on M5 at 0.288 um

The last column is the frozen RTL (commit 19d9585) as synthesized, and the
outline and pins of run route-3-eco.

Starting utilization is the synthesized cell area plus the macros over the
core, before scan and repair. The outline is computed from the synthesized
netlist until RTL freeze, and fixed then.

The links enter on the south edge. From west to east: ``setup_valid``,
``setup_ready``, bin, mask and last, the coefficient pins in the setup engine's
order (for each component, bits 0 to 31, each as a, b, c), ``clk`` and
``rst_n``, then ``wr_valid``, ``wr_ready``, ``wr_addr`` and ``wr_data``.

The state macros stand in a row along the north edge as four facing pairs (MY,
a pin channel of about 6 um, R0), about 160 um wide, with the AHB slave and
crossings in the north-east corner. The tail and meta macros stand in a second
row below the state row in the west, about 100 um wide, above a band about
44 um deep that holds the input register and item pipeline under the
setup-link pins. The lanes sit under the east half of the state row, and the
packer, merger, queue and output register fill the east region, about 88 um
deep, under the write-link pins. The macros block only M1 to M4, so nets run
over them on M5 to M7. Macros keep R0 or MY, since their pins and supply
stripes are on M4.

Signals use M2 to M7. M8 and M9 carry power alone.

Timing budget
-------------

At the slow corner, with 28 ps of uncertainty, 5% derates and 10% on the
macros' typical-only view:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Estimate (ps)
   * - ``setup_data`` at 375 ps to the input register
     - 375 + 60 wire + 15 setup = 450
   * - Macro read to lane register, through the bypass
     - 240 + 120 wire + 25 mux + 15 setup - 50 early macro clock = 350
   * - Register to macro inputs
     - 60 + 120 wire + 55 setup + 50 early macro clock = 285
   * - Offset stage (compare, select, 9-bit add)
     - about 250
   * - Merger (two halves shifted 0 to 500 bits, merged, split)
     - about 650, the critical stage
   * - Output register to ``wr_*`` at 470 ps
     - 60 + 40 + 470 = 570
   * - ``wr_ready`` at 470 ps to the queue and output register enables
     - about 750

Power
-----

Each active macro is taken at 2.0 mW, 26 mW for the thirteen. The kit's
placeholder Liberty already gives about 3.0 mW a macro at this clock, and
sign-off adds the 2.0 mW to it, so the flow and sign-off read a run-time copy
of that Liberty without its power groups and leakage. The static drop limit is
3% of the supply on each rail. The grid is fed at the parent's bump sites,
modelled as the M9 strap points under a 16 um pad at a 50 um pitch on each
rail.

Corrections to the plan
-----------------------

Cell count
~~~~~~~~~~

The plan estimated about 46,000 cells at synthesis, about 11,500 of them flops
(Architecture, section Floorplan). With ``LANES`` at its planned 6, the frozen
RTL synthesizes to 67,326 standard cells besides the thirteen macros, 46% over
the estimate (sign-off size check on the synthesized netlist of run
route-3-eco). The flops came in under the estimate at 11,097, so the excess
is combinational logic. The size check passes, with 59,624 cells besides
buffers and ties against at most 138,000.

``make synth-units cell-count`` gives the count by unit. It was run on commit
7249ecd, and its flat netlist matched that of route-3-eco byte for byte. The
run by unit keeps one module per instance, so no logic is merged across units
and its total (72,336 with the macros) is higher than the flat count.

.. list-table::
   :header-rows: 1
   :widths: 22 11 10 57

   * - Unit
     - Cells
     - Flops
     - Contents
   * - ``output_stage``
     - 32,051
     - 4,825
     - Output queue of 16 entries x 283 bits (4,528 flops), each entry bit
       with a three-way write select, the 16-way read mux of each of the 283
       bits, and the output register
   * - ``merger``
     - 15,722
     - 1,812
     - Two shifters that move the 245-bit halves by up to 255 and 511 bits
       into three words, the merge into the tail, the tail select and its
       history
   * - ``packer``
     - 6,454
     - 555
     - Six field shifters into a 245-bit half, and the length sums
   * - ``capture``
     - 5,308
     - 1,634
     - Item, state, tail and meta capture, the state bypass and the lanes'
       beat registers
   * - ``lanes`` (6)
     - 3,768
     - 492
     - 628 cells a lane
   * - ``state_update``
     - 2,627
     - 488
     - New state of all twelve coefficients
   * - ``input_stage``
     - 1,829
     - 428
     - Input register and the bin compare with the items in flight
   * - ``offset``
     - 1,277
     - 329
     - Bit offset, word count, addresses and the meta history
   * - ``fabric``
     - 1,249
     - 388
     - AHB-Lite slave, registers and both crossings
   * - ``ram_ports``
     - 1,083
     - 0
     - Address, enable and data muxes of the three macro groups
   * - Counters, clear, control, top level and macros
     - 968
     - 154
     - The 13 macros count one cell each
   * - Total
     - 72,336
     - 11,105
     -

The plan counted the queue's flops but not its selects. Besides its flops and
16 clock gates the output stage holds 27,210 cells, 4,602 of them buffers on
the select and enable nets. The merger holds 13,910 cells besides its flops,
most of them in the two shifters. In the flat netlist 7,701 of the cells are
buffers that ABC adds for fanout.

``LANES`` = 4 would remove two lanes and narrow what is sized by the lane
count:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Cells removed
     - Source
   * - Two lanes
     - 1,256
     - 2 x 628, run by unit
   * - Beat registers in ``capture``, 73 bits a lane
     - about 750
     - Unit alone, 6,941 at 6 lanes and 6,190 at 4
   * - Field shifters in ``packer``, 6 x 245 bit positions down to 4 x 165
     - about 2,900
     - Unit alone, 6,956 at 6 lanes and 3,855 at 4 (45% fewer), applied to
       its 6,454
   * - Total
     - about 4,900
     -

The units alone were synthesized by the flow's synthesis script on commit
7249ecd, each in a wrapper that sets ``LANES`` (not kept in the project). The
total is 7% of the count, which would leave about 62,400 cells, still 36% over
the estimate. The output queue and the merger do not scale with ``LANES``,
since they are sized by the item (at most 485 bits, three words) and by the
queue depth. With three beats an item would leave the packer in three parts,
so the merger would shift three parts and not fewer bits. The state update
forms all twelve coefficients in one cycle whatever the lane count. Four lanes
would also miss the ten-cycle bound (Rate and sizing above, and Design review,
finding 10), and the redesign that it needs is not counted here.

``LANES`` therefore stays at 6. The count is that of the function in the
Interface page at the rate and latency that it requires. No logic was added to
reach a size, and no function was left out to meet the estimate.

Clock routing rule
~~~~~~~~~~~~~~~~~~

The plan routes the clock on M5 and M6 under a non-default rule of double
width and double spacing (Architecture, section Clocks, scan and power, and
section Clocks and crossings above). The PDK allows no double width on those
layers. Its technology LEF (``TECH_LEF`` in flow/config.mk) gives each layer
a table of legal widths:

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 14 12 38

   * - Layer
     - Direction
     - Pitch (um)
     - Min width (um)
     - Spacing (um)
     - Legal widths (um)
   * - M5
     - vertical
     - 0.048
     - 0.024
     - 0.024
     - 0.024, 0.120, 0.216 and so on in steps of 0.096, to 0.984
   * - M6
     - horizontal
     - 0.064
     - 0.032
     - 0.032
     - 0.032, 0.160, 0.288, 0.416, 0.544

A double-width wire (0.048 um on M5, 0.064 um on M6) is not in either table.
The next legal width is five times the minimum, and the spacing table requires
0.072 um beside any wire wider than the minimum, three times the minimum
spacing on M5.

The rule therefore keeps the minimum width and doubles the spacing. The tree
stage (flow/cts.tcl) makes the rule ``clock_spaced`` on the layers of
``CTS_NDR_LAYERS`` (M5 and M6), with each layer's minimum width and twice its
spacing, 0.024 um wide at 0.048 um on M5 and 0.032 um wide at 0.064 um on M6.
It puts every clock net on the rule at the end of the stage, 1,182 nets in
route-3. ``CTS_CLOCK_LAYERS`` keeps the clock on M5 and M6 through the tree,
routing and ECO stages.

Run route-1 drew the clock at double width. Its detailed route left 7,146 Rect
Only markers on the M5 clock wires after the first pass and 6,487 after the
second, each pass took about 30 minutes, and the run was stopped in its third
pass (run route-1 in runs/routing.rst). The router cannot clear a width that
the table forbids. The next legal width would cover two and a half M5 tracks
per clock wire, with three times the spacing, on about 1,200 clock nets. With
the minimum width and double spacing, route-2 and route-3 routed without a
marker, and route-3's global route kept the rule on every clock net.

The doubled spacing keeps the lower coupling that the plan wanted. The lower
resistance of a wide wire is given up, and the tree meets its bars without it
on route-3-eco: clock-pin slew at most 52.8 ps at TT against 60 ps (sign-off
clocks check), and the ``clk`` port registers within 21.8 ps of the mean at
SS. Sign-off's routing check holds nets with a non-default rule to the LEF's
spacing and not to the rule's, so the doubled spacing is as the router drew
it and unchecked there. This is a correction of the plan and not a sign-off
miss, so it has no pending row.

Macro clock lead
~~~~~~~~~~~~~~~~

The section Clocks and crossings above hangs the macro clock pins about
50 ps ahead of the mean register arrival. The tree stage tunes that lead at
the fast corner, where the macros' hold needs it (``MACRO_CLOCK_LEAD`` at
``CLOCK_CORNER``). On route-3-eco it comes out at 48.9 to 59.0 ps at FF and
at 90.0 to 110.1 ps at SS (``make clock-report``), because the chain buffers
that make it slow down more than the tree's wires do.

At SS the larger lead takes time from the paths into the macros, and the
Timing budget's 600 ps to spare on them does not hold. On route-3-eco's
extraction (func mode, an own session of OpenSTA with both corners and the
extraction read for each), the paths into the macros meet setup at SS by
5.6 ps and hold at FF by 6.7 ps, and the paths out of them have 405.6 ps of
setup slack at SS and 29.4 ps of hold slack. The lead of about 50 ps is
therefore a fast-corner figure; at the slow corner the budget is the 90 to
110 ps that the tree gives, with 5.6 ps left. These figures rest on the
macro's typical-only view and are estimates. Tuning the chains at the slow
corner and checking hold at the fast one would give the setup back, and
needs a new tree.
