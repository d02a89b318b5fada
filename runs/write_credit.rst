wr_ready into the credit counter
================================

The path from ``wr_ready`` into ``control.committed`` missed setup in every
routed run since cts-2 (-57.9 ps there, -25.3 ps at place-split-1's 6_final)
and was the last miss of run clean-5 (-5.1 ps at func SS, 2 endpoints).
``committed`` counts the output queue's entries that are taken or reserved,
and ``word_taken`` gives one back when the output register's word is taken.
``word_taken`` is ``load && (queued || pushed != 0)``, with
``load = !wr_valid || wr_ready``, and ``wr_ready`` arrives 470 ps after the
mean register clock.

Cause
-----

Sign-off's path report of clean-5's final layout (``timing/func/SS/setup.rpt``
of commit 1e344a9's run), by part:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Part
     - Delay (ps)
     - Arrival (ps)
   * - Reference pin ``packer.first_bits[67]_reg/CLK`` (the mean at SS)
     - 394.2
     - 394.2
   * - Input delay
     - 470.0
     - 864.2
   * - Port and its wire (``wr_ready``, 12.5 fF)
     - 18.1
     - 882.3
   * - Port buffer ``input490`` (``BUFx12f``)
     - 22.5
     - 904.8
   * - ``load`` (``OR2x6``) and ``word_taken`` (``NAND2x2``)
     - 43.4
     - 948.2
   * - Placement's buffer tree by location (``place7075``, ``BUFx6f``)
     - 22.1
     - 970.3
   * - Subtract and add, 11 cells from ``word_taken`` to D
     - 258.2
     - 1228.5
   * - Capture clock at ``committed[4]_reg/CLK`` (mean 394.2)
     - 334.8
     -
   * - Uncertainty and library setup
     - 48.6
     -

Two parts make the miss. Synthesis put ``word_taken`` at the head of the
5-bit sum (four ``XNOR2`` and seven more cells to the flop), since ABC sees
every input at time zero and ``word_taken`` is only three levels from a port.
The capture leaf arrives 59.4 ps before the mean, which the first ECO's one
skew buffer (``eco_skew_1``) had already reduced. The port, its buffer and
the buffer tree cost 106 ps, a fair share for a 470 ps budget.

Fix
---

``pc_control`` now forms the sum without ``word_taken`` and its value less
one, and selects between them on ``word_taken`` ahead of the flop, so that
``wr_ready`` passes a port buffer, two gates and a 2-to-1 select. The
function, the latency and the interface are unchanged. A Yosys equivalence
run (``equiv_make``, ``equiv_simple -seq 5``, ``equiv_induct -seq 5``) of the
old against the new module proved all 16 ``$equiv`` cells.

Synthesis timing with ideal clocks (``make synth-timing``, slow corner):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - Before
     - After
   * - ``wr_ready`` to ``control.committed[*]``, worst (ps)
     - +5.4
     - +151.1
   * - Worst path from ``wr_ready`` (ps)
     - +5.4
     - +97.4 (``output_stage.count[3]``)
   * - Worst func setup of the netlist (ps)
     - -119.9
     - -22.6
   * - Failing endpoints
     - 22
     - 1

The last two rows moved with ABC's mapping of the whole netlist, which any
change to the RTL reshuffles; they are not a result of the fix. The path
into ``output_stage.count`` has the same shape (``count + pushed - taken``)
but 97 ps to spare at synthesis, so it was left as it is.
