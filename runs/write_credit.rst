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

On the layout
-------------

Run clean-6 built the new RTL from an empty build folder (runs/Routing,
section Clean-6). On its final layout, with sign-off's SS parasitics and the
constraints read after them, ``wr_ready`` into ``control.committed[4]`` has
+35.6 ps against clean-5's -5.1 ps:

.. list-table::
   :header-rows: 1
   :widths: 52 20 20

   * - Part
     - Clean-5 (ps)
     - Clean-6 (ps)
   * - Port to ``word_taken``: wire, port buffer, ``load``, the buffer tree
     - 106.1
     - 144.7
   * - ``word_taken`` to the flop's D
     - 258.2 (11 cells)
     - 161.9 (5 cells)
   * - Capture clock against the mean at SS
     - 59.4 early
     - 41.5 early
   * - Slack
     - -5.1
     - +35.6

The worst path from ``wr_ready`` is now into ``output_stage.count[3]``
(+17.2 ps), whose count has the same shape. The whole sign-off run met setup
at every corner (+9.6 ps at SS, on ``hresetn`` into ``ahb_readyout``).

On clean-9's final layout (release 1.1), sign-off's SS figures for the
endpoints from ``wr_ready`` read +15.9 ps into ``output_stage.count[3]``,
+21.5 ps into ``output_stage.wr_data[174]`` and +33.0 ps into
``control.committed[4]`` (``timing/func/SS/sta.tsv`` of the sign-off run),
against the run's worst of +10.3 ps on another path. The count's path was not
reshaped as the credit counter's was; it meets setup with 5.6 ps more than
the worst path.

Own sessions against sign-off
-----------------------------

An own OpenROAD session on clean-5's final layout read the worst setup at
+8.3 ps where sign-off read -5.1 ps. The budgets of the ``clk`` ports count
from a reference register that ``at_mean_arrival`` picks, in the SDC, as
the one nearest the mean clock arrival at the moment the SDC is read. The
session read the SDC before any parasitics, when the tree's wires were
missing and the mean was 245.3 ps at SS, so it picked
``capture.coefficients[194]_reg``, which arrives at 378.0 ps once the SPEF is
in, against 394.2 ps for sign-off's ``packer.first_bits[67]_reg``. Every
``clk`` input therefore read 16.2 ps kinder (``wr_ready`` into
``committed[4]`` +11.1 against -5.1 ps), and the worst slack of the session
was an internal path at +8.3 ps, which no reference touches.

Read after the SPEF, the SDC picks sign-off's register with the slow corner
alone loaded, and a register within 1.5 ps of it with both corners loaded,
since the pick then weighs the worst offset over both. The flow's ECO
sessions read the constraints again once the extraction is in, and the
threshold ECO now does so too (commit a0c1e02). The probe above reads
clean-6 so and gives sign-off's worst slack, +9.64 ps.
