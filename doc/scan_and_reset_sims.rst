Scan and reset simulations
==========================

After the scan swap every flop of ``plane_compressor`` is an
``SDFHx1_ASAP7_75t_L``, and the stitch threads the 11,097 flops into eight
chains from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 6 shift on ``clk``
and chain 7 on ``hclk``. The cell has only the QN output and the chain runs
from QN to the next SI, so a bit is inverted at every stage and leaves a chain
of odd length inverted. The resets are synchronous, and many datapath flops
have none.

Two gate-level simulations check what follows from this at the ports. The
scan shift simulation shifts patterns through every chain of a netlist. The
reset simulation starts every flop unknown, applies both resets for their
minimum length and checks that no control output is left unknown. Both run
in Icarus Verilog (``iverilog`` and ``vvp``) with zero delays, on one thread
each, and work in ``build/sim_checks``.

Cell models
-----------

The standard cells are simulated from models that
``scripts/liberty_models.py`` writes to ``build/sim_checks/asap7_models.v``
from the ``function``, ``ff`` and ``latch`` groups of the slow-corner LVT and
SLVT Liberty files. No kit model is copied. The clock gate
(``ICGx1_ASAP7_75t_L``), which Liberty describes by a state table, comes from
``sim/asap7_cells.v``, and the SRAM macro from ``sim/fakeram_256x64.v``.

A flop that sees a clock change from or to an unknown level keeps its state
only if the state equals its data, and becomes unknown otherwise. Every flop
and latch starts unknown, as Verilog leaves it. A netlist that uses a cell
without a model, or whose ports differ from those the testbench connects,
fails before it is compiled.

Scan shift simulation
---------------------

You run the check on the placed netlist, or on another netlist, with:

.. code-block:: sh

   make scan-sim
   make scan-sim SCAN_NETLIST=build/flow/6_final.v

By default the netlist is written from ``build/flow/3_place.odb`` by OpenROAD
``write_verilog`` into ``build/sim_checks/3_place.v``, and written again
whenever the database is newer. The database is not a prerequisite, so the
check never starts the flow. The chains are read from ``SCAN_CHAINS_FILE``
(default ``build/flow/scan_chains.txt``). Logs and the trace go to
``build/sim_checks/scan_`` followed by the netlist's name. A netlist of any
other database is written the same way, for example:

.. code-block:: sh

   SIM_ODB=build/flow/4_cts.odb SIM_NETLIST_OUT=build/sim_checks/4_cts.v \
     openroad -no_splash -exit -threads 1 scripts/db_netlist.tcl
   make scan-sim SCAN_NETLIST=build/sim_checks/4_cts.v

``scripts/scan_sim.py`` writes the stimulus and an include file with the
chain lengths and a probe on every chain flop, and the testbench
``tests/scan_shift_tb.sv`` runs the shift. It raises ``scan_en`` with both
clocks low, so that every clock gate opens before the first edge, holds the
other inputs idle and pulses ``clk`` at 937.2 ps and ``hclk`` at 2.5 ns. Each
chain of length L receives a walking one and a walking zero of 32 bits each,
then random bits (seed 1) up to L + 64 pattern bits, and then shifts on with
random bits until every pattern bit has come out. The longest chain of each
clock sets its number of edges.

A chain passes when both of these hold:

* Every bit appears at ``scan_out[c]`` exactly L edges after it was applied,
  inverted when L is odd.
* At each of the last 16 edges, every flop holds the bit expected at its
  place in the chain list.

When a chain fails, the check gives the delay and inversion that would
explain the bits at ``scan_out``, and names the first flop that is off the
pattern, which is the flop behind the broken link. It also fails if a scan
flop of the netlist is on no chain.

``make scan-sim-bad`` moves the SI pin of the middle flop of chain 3 to the
net that feeds the flop before it, so the chain skips one flop, and expects a
``FAIL chain 3`` finding.

Reset simulation
----------------

You run the check on the synthesized netlist, or on another netlist, with:

.. code-block:: sh

   make xprop-sim
   make xprop-sim XPROP_NETLIST=build/sim_checks/3_place.v
   make xprop-sim XPROP_NETLIST=build/flow/6_final.v

The testbench ``tests/xprop_reset_tb.sv`` runs both clocks at their periods
from time zero with every input idle and defined (``scan_en`` low,
``ahb_ready`` and ``wr_ready`` high, no transfer on either link). It holds
``rst_n`` low for 32 ``clk`` edges and ``hresetn`` low for 16 ``hclk`` edges,
the minimum lengths of the specification. Each output is then sampled a
quarter period before every rising edge of its clock. Four ``hclk`` cycles
after ``hresetn`` is released, the testbench reads STATUS three times and then
every register, waits 64 ``hclk`` cycles, so that the counter snapshot is
renewed, and reads every register again. Since neither reset has been followed
by a clear or any traffic, each read must complete at once with known data of
zero.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Rule
   * - ``setup_ready``, ``wr_valid``
     - Known at every sample after ``rst_n`` is released
   * - ``ahb_readyout``, ``ahb_resp``, ``irq``
     - Known at every sample after ``hresetn`` is released
   * - ``ahb_rdata``
     - Known and zero in the data phase of every read, with ``ahb_readyout``
       high
   * - ``wr_addr``, ``wr_data``
     - Known while ``wr_valid`` is high
   * - ``scan_out``
     - Reported only, because it carries the last flop of each chain in
       functional mode

``make xprop-sim-bad`` ties away the ``hresetn`` term of the BUSY register
(``fabric.regs.busy_reg``) in a copy of the netlist and expects a ``FAIL``
finding. ``scripts/netlist_fault.py`` finds the term by following ``hresetn``
through buffers and inverters to a gate that feeds only this register.

Results
-------

The runs below used the synthesized netlist that the flow wrote at 02:18 UTC
on 24 December 2026 and the placed database and chain list that it wrote at
02:45, after commit 19d9585, and a netlist written from the clock-tree
database of 03:03 by ``scripts/db_netlist.tcl``. The chains hold 1552 or 1553
flops on ``clk`` and 229 on ``hclk``. The final netlist did not exist yet, so
neither check has been run on it.

.. list-table::
   :header-rows: 1
   :widths: 14 24 44 18

   * - Run
     - Target and netlist
     - Result
     - Time
   * - scan-place
     - ``scan-sim``, placed
     - PASS. Every chain delivers its 294 to 1619 compared bits after exactly
       its length, and every flop holds its bit.
     - 393 s
   * - scan-bad
     - ``scan-sim-bad``, placed
     - FAIL on chain 3 alone, as intended
     - 376 s
   * - xprop-synth
     - ``xprop-sim``, synthesized
     - PASS
     - 14 s
   * - xprop-place
     - ``xprop-sim``, placed
     - PASS
     - 14 s
   * - xprop-bad
     - ``xprop-sim-bad``, synthesized
     - FAIL with three findings, as intended
     - 14 s
   * - scan-cts
     - ``scan-sim``, clock tree
     - PASS, with the same figures as scan-place
     - 355 s
   * - xprop-cts
     - ``xprop-sim``, clock tree
     - PASS
     - 13 s

The runs scan-place and scan-bad ran side by side. A scan run on its own took
about 300 s on an earlier placement of the same netlist size. Writing the cell models takes 27 s once, and the placed netlist a
few seconds. In a scan run the 3,170 ``clk`` edges take nearly all the time.

The finding of scan-bad reads::

   FAIL chain 3: clk, 1553 flops, 844 of 1618 bits wrong at scan_out[3], first
   after edge 1554; the bits arrive after 1552 edges not inverted, where 1553
   edges inverted are expected; first flop off the pattern at position 776,
   merger.words\[20\]_reg

The flop at position 776 is the one whose SI was moved. In xprop-bad, BUSY
reads unknown in all five STATUS reads, and the unknown request that the
register sends to the core makes ``setup_ready`` unknown from ``clk`` edge
59::

   FAIL setup_ready: unknown in 142 of 310 samples after reset, first at clk edge 59
   FAIL ahb_rdata: unknown in 5 of 21 samples in the data phase of a read, first at hclk edge 22

In xprop-synth, xprop-place and xprop-cts every control output is known from
the first edge of its clock, while its reset is still asserted. ``wr_addr`` and
``wr_data`` were not sampled, because ``wr_valid`` stayed low.

Notes
-----

On the placed netlist ``scan_out[1]`` to ``scan_out[5]`` stay unknown after
reset in functional mode. Those chains end on datapath flops without a reset
(``output_stage.wr_data``, ``input_stage.coefficients``). This is harmless to
the function, but a system-level check of the ports for unknown values will
see it.

In the first 1,500 ``clk`` edges of the shift the SRAM model prints a warning
whenever its chip enable is high while its address is still unknown (2,502
warnings in scan-place). The warnings stop once the chains have filled the
address flops, and they do not affect the check.

The simulations have no delays, so shift timing and hold on the scan paths
are left to static timing in shift mode. Capture is not simulated.
