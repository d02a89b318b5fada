Integration notes
=================

The block is delivered as one hard macro, ``plane_compressor``, with a die of
234.900 x 147.690 um (34,692.4 um2) that holds the logic and thirteen
``fakeram_256x64`` macros. Both links are on the south edge, and the AHB-Lite
slave, interrupt and scan ports are on the north edge. This page tells you
what the parent must provide and what it can rely on. The ports, registers and
resets are specified in the Interface page.

The clock, power and open-item figures on this page come from run clean-9
(``make signoff`` from an empty build folder at commit 681d26f, release 1.1),
whose final views are the threshold ECO's (8_eco) and from which ``make
handoff`` built the views. Its verdict is ``SIGNOFF PASS``. The other figures
come from run route-3-eco where it is named; it has the same outline, pins,
constraints and scan chains, and is not signed off. What the parent should
still know is listed under Open items at the end.

The RTL after release 1.1 gates ``setup_ready`` with the ``rst_n`` pin, moves
``rst_n`` to the west end of the south row, and decides each accept from the
credit count of the edge before it. The port table and the pin positions
below are those of the current flow, and the ECOs move no pin. No hand-off
views of that design have been built yet, so the views of release 1.1 still
have the old pin order, the old ``setup_ready`` and the old accept decision.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - Layout of the block. The SRAMs are empty cells in it, because the PDK
       has no layout of ``fakeram_256x64``. You merge the memory release's
       layout at chip assembly.
   * - Netlists
     - The synthesized netlist, and the final netlist with the scan chains
       and the ECO
   * - Abstract LEF
     - Outline and pins as placed, for the parent's floorplan and routing
   * - Liberty
     - Timing model of the block at the slow (SS), typical (TT) and fast (FF)
       corners
   * - SPEF
     - Parasitics extracted from the final routing
   * - SDC
     - Constraints of the func and shift modes
   * - Reports
     - Sign-off timing of both modes at each corner, and the static IR drop of
       each rail with its feed points

The PDK gives the SRAM a typical view alone, so every figure that rests on it
is an estimate. That covers the macro paths at SS and FF, the power and the IR
drop.

Placement and pins
------------------

Place the block with its south edge against the setup engine, which abuts it,
and route the write link across the geometry spine from the same edge. Use
R0, or MX where the setup engine lies to the north, since MX keeps the
west-to-east order. MY and R180 reverse the order and must not be used. Place
the origin on a multiple of the M5 pitch (0.048 um) in x and of the row height
(0.270 um) in y. The pins then fall on the parent's M5 tracks, provided that
those start 0.012 um from the origin as the block's do.

Every signal pin is a fixed 0.024 x 0.192 um rectangle on M5 that touches the
die edge. Pins are spaced 0.288 um apart, six M5 tracks (``PIN_PITCH_TRACKS``
in flow/config.mk). flow/pins.tcl sets the order, and the tables below were
read back from the placed database of commit eeeccc5, which moved ``rst_n``
beside the setup link. Release 1.1's views still have ``rst_n`` between
``clk`` and ``wr_valid``.

The 694 south pins are centred on the edge, in the setup engine's own order
from west to east:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Positions
     - First x (um)
     - Pins
   * - 0
     - 17.628
     - ``rst_n``
   * - 1, 2
     - 17.916
     - ``setup_valid``, ``setup_ready``
   * - 3 to 15
     - 18.492
     - ``setup_data[384]`` to ``[396]`` (bin, mask and last)
   * - 16 to 399
     - 22.236
     - Coefficients. For component k = 0 to 3 and bit 0 to 31, the bit of a,
       b and c in turn, which is ``setup_data[32*(3k+j)+bit]`` for j = 0, 1, 2
   * - 400 to 402
     - 132.828
     - ``setup_data[397]`` to ``[399]``
   * - 403
     - 133.692
     - ``clk``
   * - 404, 405
     - 133.980
     - ``wr_valid``, ``wr_ready``
   * - 406 to 437
     - 134.556
     - ``wr_addr[0]`` to ``[31]``
   * - 438 to 693
     - 143.772
     - ``wr_data[0]`` to ``[255]``, the last at 217.212

The 106 north pins sit in the north-east corner over the AHB slave, east of
the state macros:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Positions
     - First x (um)
     - Pins
   * - 0
     - 181.884
     - ``ahb_sel``
   * - 1 to 12
     - 182.172
     - ``ahb_addr[0]`` to ``[11]``
   * - 13, 14
     - 185.628
     - ``ahb_trans[0]``, ``[1]``
   * - 15
     - 186.204
     - ``ahb_write``
   * - 16 to 18
     - 186.492
     - ``ahb_size[0]`` to ``[2]``
   * - 19 to 50
     - 187.356
     - ``ahb_wdata[0]`` to ``[31]``
   * - 51 to 54
     - 196.572
     - ``ahb_ready``, ``hresetn``, ``ahb_readyout``, ``ahb_resp``
   * - 55 to 86
     - 197.724
     - ``ahb_rdata[0]`` to ``[31]``
   * - 87 to 89
     - 206.940
     - ``hclk``, ``irq``, ``scan_en``
   * - 90 to 97
     - 207.804
     - ``scan_in[0]`` to ``[7]``
   * - 98 to 105
     - 210.108
     - ``scan_out[0]`` to ``[7]``, the last at 212.124

``rst_n`` stands two pins from ``setup_ready``, and ``hresetn`` beside
``ahb_readyout``, because each reaches that output through a combinational
path of a few cells (see Clocks and resets).

Signals use M2 to M7 inside the block, and M8 and M9 carry its power grid
alone. The parent must route no signal over the block on any layer. The setup
engine must present its pins in the same order at the same x, and the write
path must take the write link in the order above.

Port budgets
------------

Each budget counts from the mean clock arrival at the block's registers, not
from the clock pin. An input's maximum is the latest time after the clock edge
at which the parent's signal may reach the pin, and its minimum is how long
the parent holds the old value after the edge. An output's maximum is the time
that the parent needs from the pin to its own register. Its minimum of 0 means
that an output can change right after the edge, so the parent's path from the
pin must cover its own register's hold time.

Functional mode, from constraints/plane_compressor_func.sdc and the
specification's limits (``[[timing.port]]`` of
signoff/plane_compressor.limits.toml):

.. list-table::
   :header-rows: 1
   :widths: 36 8 8 12 12 24

   * - Ports
     - Dir
     - Clock
     - Max (ps)
     - Min (ps)
     - Driver, load
   * - ``setup_valid``, ``setup_data``
     - in
     - clk
     - 375
     - 20
     - BUFx4, 3 fF
   * - ``setup_ready``
     - out
     - clk
     - 375
     - 0
     - 3 fF
   * - ``wr_ready``
     - in
     - clk
     - 470
     - 20
     - BUFx4, 10 fF
   * - ``wr_valid``, ``wr_addr``, ``wr_data``
     - out
     - clk
     - 470
     - 0
     - 10 fF
   * - ``rst_n``
     - in
     - clk
     - 469
     - 20
     - BUFx4, 5 fF
   * - ``ahb_sel``, ``ahb_addr``, ``ahb_trans``, ``ahb_write``,
       ``ahb_size``, ``ahb_wdata``, ``ahb_ready``, ``hresetn``
     - in
     - hclk
     - 1,125
     - 100
     - BUFx4, 5 fF
   * - ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata``, ``irq``
     - out
     - hclk
     - 1,125
     - 0
     - 5 fF
   * - ``scan_in[0]`` to ``[6]``
     - in
     - clk
     - 468.6
     - 0
     - BUFx4, 5 fF
   * - ``scan_out[0]`` to ``[6]``
     - out
     - clk
     - 468.6
     - 0
     - 5 fF
   * - ``scan_in[7]``
     - in
     - hclk
     - 1,250
     - 0
     - BUFx4, 5 fF
   * - ``scan_out[7]``
     - out
     - hclk
     - 1,250
     - 0
     - 5 fF
   * - ``scan_en``
     - in
     -
     -
     -
     - Held at 0

The driver is ``BUFx4_ASAP7_75t_L`` on every input, the two clocks included.
If the parent drives a pin with a weaker cell or loads an output with more
than the table gives, the block must be timed again with those figures.

The specification gives the scan ports a budget in shift alone. Sign-off needs
one in every mode, so the project adds its own func budget of half the period
of the chain's clock (468.6 ps on ``clk``, 1,250 ps on ``hclk``), set by
``[[timing.port]]`` entries in signoff/plane_compressor.toml. In func mode the
parent holds the scan inputs and ignores the scan outputs, so that figure
bounds nothing that the parent sees.

In shift mode (constraints/plane_compressor_shift.sdc and the limits) every
input and output has a maximum of 3,000 ps and a minimum of 0, with the same
driver and a load of 5 fF. ``scan_en`` is timed against both clocks.

Clocks and resets
-----------------

Both clocks are active on the rising edge. Every input is sampled, and every
output changes, on the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Note
   * - ``clk``
     - 937.2 ps in func, 10 ns in shift
     - 28 ps, 10 ps
     - Equal to the LPDDR5X-8533 command clock
   * - ``hclk``
     - 2.5 ns in func, 10 ns in shift
     - 75 ps, 10 ps
     - The AHB fabric clock, asynchronous to ``clk`` in func

Every crossing between the two clocks lies inside the block and is bounded by
its own constraints (``set_max_delay`` of 937 ps with
``-ignore_clock_latency`` and a hold false path). Keep those exceptions when
you time the block flat. The shift constraints time the two clocks as related,
so drive both from one test clock in phase during shift.

The port budgets count from the mean of the block's register arrivals, so
the parent must balance its clock to that insertion delay. Its own registers
on the links must see the clock edge at the same time as the block's
registers. Sign-off takes the mean midway between the early and the late
arrival, and set the budgets of clean-9 against these figures:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 368.1
     - 277.0
     - 226.8
   * - ``hclk``
     - 136.9
     - 101.0
     - 80.9

Balance to these figures when you time the parent against the block's Liberty.
A flat timing run with the block's netlist and SPEF finds the same arrivals by
itself. The spread around the mean comes from ``make clock-report`` on
clean-9's 8_eco.odb, late at SS and early at FF with the 5% derates. The port
registers, which the budgets reach, lie close to the mean:

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 20 36

   * - Clock
     - Corner
     - Mean insertion (ps)
     - Registers, min to max (ps)
     - Port registers from the mean (ps)
   * - ``clk``
     - SS
     - 400.5
     - 356.5 to 489.6
     - -21.1 to +6.6 (849 registers)
   * - ``clk``
     - FF
     - 208.8
     - 178.4 to 286.3
     - -13.2 to +10.8
   * - ``hclk``
     - SS
     - 149.3
     - 145.7 to 153.8
     - -3.6 to +1.4 (170 registers)
   * - ``hclk``
     - FF
     - 74.4
     - 70.7 to 77.9
     - -3.7 to +3.5

``clk`` drives nine ``BUFx12f`` inputs inside the block (the root of the
register tree, one delay buffer and the heads of the seven chains that feed
the macro clocks), and ``hclk`` drives two (its root and one delay buffer). Drive each with a cell at least as
strong as ``BUFx4_ASAP7_75t_L``, the driver that the block was timed with.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 52

   * - Reset
     - Clock
     - Minimum assertion
     - Note
   * - ``rst_n``
     - clk
     - 32 ``clk`` cycles (30.0 ns)
     - Synchronous, active low, at the pin by 469 ps after the edge.
       While the ``rst_n`` pin is low, ``setup_ready`` is low, through a
       combinational path from the pin
   * - ``hresetn``
     - hclk
     - 16 ``hclk`` cycles (40 ns)
     - Synchronous, active low, at the pin by 1,125 ps after the edge.
       While the ``hresetn`` pin is low, ``ahb_readyout`` is low when a data
       phase to the slave is due and high otherwise, through a combinational
       path from the pin

Both resets are synchronous, so both clocks must run while either is
asserted. Each minimum covers at least three cycles of the other clock, which
the synchronizers on the far side need. Assert and release each reset in its
own clock domain, within the budgets above, from the parent's reset
synchronizer.

The path from ``rst_n`` to ``setup_ready`` is combinational too. With 469 ps
in, 375 ps out and 28 ps of uncertainty it has 65.2 ps inside the block, and
the parent must time it as one path through the block. In the layout it
runs through four SLVT cells beside the pins: an inverter on the ``rst_n``
port net, a ``NOR2x1`` of the inverted reset and the inverted offer
(``control.ready_gate``, an ``AND2x4`` in the RTL), and two inverters ahead
of the port; the hold ECO builds them (flow/eco_hold.tcl). The port net's
other load, the reset's root buffer, sits beside the pin. On clean-15 the
path has +8.3 ps at SS, +24.2 at TT and +33.2 at FF, the design's worst
setup at each corner, and +16.3 ps of hold at FF.

The path from ``hresetn`` to ``ahb_readyout`` is combinational. With both
budgets at 1,125 ps and 75 ps of uncertainty it has 175 ps inside the block,
and the parent must time it as one path through the block. On clean-9 it
meets that at SS with 13.1 ps to spare (12.4 ps on clean-6), through a hold delay cell on
``hresetn`` that hold repair put ahead of the port buffer.

After power-up the core accepts no item until software has written ``BASE``,
``SIZE`` and CONTROL.CLEAR and the clear's walk has ended (``setup_ready``
rises then, before BUSY falls). The bus must hold
``ahb_ready`` high with no transfer to the slave for at least one cycle of
every reset at power-up, as the AMBA protocol requires.

Scan
----

Full scan uses ``SDFHx1``, stitched into eight chains by location. Chains 0
to 6 run on ``clk`` and chain 7 on ``hclk``, and no chain mixes the clocks, so
there is no lockup latch. ``SDFHx1`` has an inverted output alone, so every
stage inverts, and a chain of odd length delivers its pattern inverted at
``scan_out``. The lengths below are from flow/scan_chains.txt of clean-6 (clean-8's and clean-9's are the same file),
which also gives each chain's order from ``scan_in`` to ``scan_out``.
``make scan-sim`` shifted through all eight chains on the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - Chain
     - Clock
     - Flops
     - At ``scan_out``
   * - 0, 2, 4
     - clk
     - 1,552 each
     - As shifted in
   * - 1, 3, 5, 6
     - clk
     - 1,553 each
     - Inverted
   * - 7
     - hclk
     - 229
     - Inverted

The chains hold 11,097 flops, every flop of the block. Each chain starts and
ends on a flop outside any clock gate.

``scan_en`` high selects shift. It is also the test enable of every clock
gate, so each gated clock runs while it is high. In func mode it must be held
low, and the func constraints fix it at 0. In shift it is timed against both
clocks with 3,000 ps at most and 0 ps at least.

The ECO buffers ``scan_en`` at its port and delays it (flow/eco.tcl). The port
used to drive the root buffer of its tree and thirteen counter flops directly,
and with the zero minimum in shift their scan-enable pins missed hold by up to
258.3 ps at SS. The ECO added links at the port until hold from ``scan_en`` in
shift had 25 ps at both corners (``ECO_SCAN_ENABLE_MARGIN``), which took 20.
On route-3-eco the pin drove 19 ``BUFx2`` in a row and then a ``BUFx6f``
that drove the old loads; on clean-6 and clean-8 the row holds 18 ``BUFx2``. On route-3-eco sign-off then read, in shift, a hold slack from ``scan_en`` of +93.9
ps at SS, +57.0 ps at TT and +34.7 ps at FF
(``counters.count_dropped[30]_reg``), and a setup slack of 4.44 ns at SS. The
parent needs no delay of its own on ``scan_en``, and must only keep its changes
within 3,000 ps of the edge in shift. On clean-9 the ECO's estimate of that
hold went from -231.4 to +29.9 ps with 19 links, and sign-off's hold in shift
is met at every corner (+3.3 ps at FF, on an internal path).

Power
-----

The grid runs from M1 and M2 rails to M8 and M9 straps, and the parent
connects to it on M9 alone. VDD and VSS each have 18 M9 straps 1.6 um wide
that run across the core from south to north, at a 10.8 um pitch over the
macro rows in the west and 21.6 um in the east.

The IR analysis feeds the grid at the parent's bump sites. The bumps of each
rail are taken at a 50 um pitch, VDD from (25, 25) um of the block's origin and
VSS half a pitch east of it, and each 16 um pad feeds the M9 straps of its
rail that pass under it, at its centre and 6 um either side. That gives 54
feed points on VDD (12 bumps over a strap) and 45 on VSS (9 bumps).
scripts/power_sources.py writes them from the grid into the ``[power]`` table
of signoff/plane_compressor.toml (``make power-sources``), and
``make check-power-sources`` compares the two.

The feed points stop at x = 171 um on the 234.9 um die. East of the macro
rows the straps of each rail are 21.6 um apart, more than a pad's 16 um, so
a bump there feeds the grid only where it happens to lie over a strap of its
rail. The VSS bumps at x = 200 um fall between the VSS straps at 190.08 and
211.68 um, and the VDD bumps at x = 225 um lie 10.7 um east of the last VDD
strap (214.28 um), so neither column reaches the grid, and the analysis
leaves them out. If your bump pitch is 50 um as assumed here, centre the
east bumps of each rail on a strap of that rail (VDD at x = 171.08, 192.68
and 214.28 um, VSS at 168.48, 190.08 and 211.68 um), or join the pads to the
straps in your own layer above M9, and run the IR analysis again with those
sites. A bump column that reaches no strap adds nothing to the block's feed.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Rail
     - Static drop
     - Share of the limit
     - Worst point
   * - VSS
     - 1.66% (11.6 mV)
     - 55% of the 3%
     - ``macro_clock_buffer_1`` at (20.4, 146.3) um
   * - VDD
     - 1.30% (9.1 mV)
     - 43% of the 3%
     - ``macro_clock_buffer_0`` at (99.5, 87.2) um

The analysis ran in func mode at TT on the bench's workload, 54.6 mW in all,
with the specification's 2.0 mW for each macro (26.2 mW for the thirteen).
It rests on the macro's typical-only view and on that assumed macro power, and
the activity comes from a run without cell delays, so both drops are
estimates.

The specification's limit is 3% of the 0.7 V supply on each rail, and in a
hierarchy it is shared out between the levels, since their drops add. The block
uses 1.66% on VSS and 1.30% on VDD, so the package, the bumps and any parent
grid between the bumps and the block's straps have at most 1.34% (9.4 mV) left
on VSS and 1.70% (11.9 mV) on VDD. Put a bump of each rail over the block at
the sites above, or run the IR analysis again with the parent's own sites
(scripts/power_sources.py takes the pitch, the first site and the pad size as
options). The same holds for any orientation other than R0.

Open items
----------

Clean-9 gave ``SIGNOFF PASS``, and the pending list holds no row. Setup and
hold are met at every corner in both modes (setup +10.3 ps at SS, hold
+3.3 ps at FF), every output and input meets its budget, no pin is over a
slew, capacitance or fanout limit at any corner (worst slew 317.6 ps at FF
against 320 ps), and every register clock pin is within the clocks check's
60 ps of slew at TT (worst 45.4 ps). What the parent should still know:

* Hold inside the block has 3.3 ps at FF. Only the block alone was timed;
  time the parent flat, with the block's netlist and SPEF, to see that it
  holds there too.
* The worst slew pins have 2.4 ps (FF) and 2.6 ps (SS) under the 320 ps
  limit, inside the block; none is on a port.
* Release 1.1 takes an item held on the setup link at the first edge at which
  ``rst_n`` is sampled low and then drops it, and it stalls some mixes of
  items under 256 bits an item, because its accept decision reads the credit
  count one edge late. The RTL mends both, and no hand-off views of the
  mended design are built yet. On the last layout signed off (clean-15,
  without the credit mend) the path from ``rst_n`` to ``setup_ready`` has
  +8.3 ps at SS, and the parent's budgets for the two pins leave nothing
  more.
