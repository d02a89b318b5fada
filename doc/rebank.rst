Memory rebank
=============

The block keeps the predictor state, tail and word counts of its 256 bins in
thirteen single-port 256x64 macros (``fakeram_256x64``). The plan was first drawn on the
single-port 256x256 and 256x128 shapes, which this tape-out's memory release
withdraws after a yield problem in their column mux (Requirements, Scope).
Each wide word is now split over 64-bit macros that share one address, enable
and write enable, so every access happens at the edge at which the wide macro
would have seen it, and no latency changes.

Nothing changes at the ports. The write link, its word addresses, the bin
regions and the rate of one item every two cycles are as the Interface page
gives them.

Withdrawn shapes
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 14 24 18 20

   * - Macro
     - Shape
     - LEF outline (um)
     - Area (um2)
     - Status
   * - ``fakeram7_256x256``
     - 256x256
     - 33.25 x 84.0
     - 2,793.0
     - Withdrawn
   * - ``fakeram_256x128``
     - 256x128
     - 16.72 x 84.0
     - 1,404.5
     - Withdrawn
   * - ``fakeram_256x64``
     - 256x64
     - 16.72 x 42.0
     - 702.2
     - Used

``make macros`` runs ``scripts/macro_list.py`` on the kit's LEF folder and
writes ``usable.txt`` and ``withdrawn.txt`` into the macro build folder. Every
single-port macro of either shape goes on the withdrawn list. The script stops
when the kit no longer holds one of the two shapes, because the proof below
would then have nothing to check against. The installed kit gives 16 usable
macros and the two withdrawn ones above.

Macro groups
------------

Each group holds one word a bin, split over its macros by bit position, so
macro k of a group holds bits 64k to 64k+63 of the group's word. The macros of
a group share the address, ``ce`` and ``we`` that ``pc_ram_ports`` selects:
the read bin at odd edges, the group's own write bin at even edges, and the
walk bin during a clear. A is the edge at which an item is accepted (Plan,
section Pipeline).

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 38 10 10

   * - Group
     - Macros
     - Bits used
     - Contents of a bin
     - Read
     - Write
   * - State
     - ``state0`` to ``state7``
     - 480 of 512
     - Coefficient j in bits 40j to 40j+39 (exponent in the low 8 bits, step
       in the next 9, mantissa in the top 23). Bits 480 to 511 are written
       as zero.
     - A+1
     - A+4
   * - Tail
     - ``tail0`` to ``tail3``
     - 256
     - The bin's partial word
     - A+1
     - A+8
   * - Meta
     - ``meta``
     - 63 of 64
     - Next word address in bits 0 to 26, words left in the region in bits
       27 to 53, fill in bits 54 to 61, overflow in bit 62
     - A+1
     - A+8

In the netlists and the layout the macros are ``state0.ram`` to
``state7.ram``, ``tail0.ram`` to ``tail3.ram`` and ``meta.ram``, one in each
``sram_256x64`` wrapper.

Reads and writes
----------------

The plan's records do not say which of the two withdrawn shapes held which
group. The mapping is the same for either, four macros for each 256-bit word
and two for each 128-bit word, at the same bin and the same edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access on a withdrawn shape
     - Access on the 256x64 macros
   * - Read of bin b from a 256x256
     - Read of bin b from four macros at the same edge. Macro k returns bits
       64k to 64k+63.
   * - Write of a 256-bit word to bin b
     - Write of bin b to the same four macros at the same edge, each with its
       64-bit slice
   * - Read of bin b from a 256x128
     - Read of bin b from two macros at the same edge
   * - Write of a 128-bit word to bin b
     - Write of bin b to the same two macros at the same edge
   * - Clear walk, one bin a cycle
     - Every macro of the three groups written at the walk bin, 256 cycles

A coefficient can straddle two macros (coefficient 1 lies in bits 40 to 79,
across ``state0`` and ``state1``). This needs no care, because every write
carries the group's whole word, so the macros of a group are always written
together and none needs a bit mask. The 256x64 has none.

Latency
-------

Every latency of the plan is kept, because nothing in the schedule moved:

* Each group is read and written at the edges at which the wide macro was. All
  reads fall at A+1, the state write at A+4, and the tail and meta writes at
  A+8. The slot bit still puts reads on odd edges and writes on even ones, so
  no macro sees both in one cycle.
* The bypasses keep their depths (item n-1 for the state, items n-1 to n-3
  for the tail and meta), since the write edges are the same.
* The kit's views of all three shapes give the same clock-to-output delay
  (218 ps) and the same setup and hold (50 ps each). The macro terms of the
  timing budget (Plan, section Timing budget) therefore hold for the split as
  for the wide shapes. These are typical-only placeholder views, so the terms
  are estimates.
* The split costs fan-out, not cycles. The state address and controls drive
  eight macros and the tail's drive four, on register-to-macro paths that have
  over 600 ps to spare in the budget.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Figure
     - Bound
     - Result
     - Run
   * - ``latency_cycles``
     - at most 10
     - 10
     - clean-9, whole sign-off run
   * - ``same_bin_interval_cycles``
     - 2
     - 2.0 with 6 lanes
     - clean-9, whole sign-off run

RTL assertions check that each group's write lands at its edge and that no
macro is read and written in one cycle. Setup and hold are met at every
corner on clean-9's final layout (+10.3 ps at SS, +3.3 ps of hold at FF).

Cost against the plan
---------------------

The plan takes the thirteen macros at 9,129 um2 and 26 mW (Plan, sections
Floorplan and Power). The table compares run clean-9 with what the
withdrawn shapes would have needed, from their LEF outlines and pins.

.. list-table::
   :header-rows: 1
   :widths: 28 24 26 22

   * - Figure
     - Thirteen 256x64
     - Withdrawn shapes, estimate
     - Difference
   * - Macros
     - 13
     - 4 to 7
     - +6 to +9
   * - Macro area
     - 9,129.1 um2
     - 9,081.2 to 9,129.1 um2
     - 0 to +47.9 um2
   * - Macro signal pins
     - 1,807
     - 1,708 to 1,741
     - +66 to +99
   * - Macro inputs that need 50 ps of hold
     - 962
     - 872 to 902
     - +60 to +90
   * - Macro clock pins
     - 13
     - 4 to 7
     - +6 to +9
   * - Power in the macros
     - 26.2 mW
     - no figure
     - not known
   * - Block ports
     - 800
     - 800
     - none

The estimate puts the state and tail (768 bits a bin) on three 256x256 at
the least and six 256x128 at the most, and the meta word on one 256x64 in
both cases, since the Requirements name only the state and tails. A mix of the
two shapes falls between. Areas are LEF outlines, as the floorplan and sign-off
count them. The synthesis statistics count the smaller area of the Liberty
view (687.971 um2 a macro, 8,943.6 um2 for the thirteen). The difference is at
most 0.14% of the die (34,692.4 um2), and the outline fixed at RTL freeze
already holds it.

The specification gives power only for an active 256x64 (2.0 mW). The kit's
placeholder views give every shape the same 1.345 pJ an edge and 128.9 uW of
leakage, so they cannot rank the shapes, and this note gives no power for the
withdrawn ones. The same bits are read and written each cycle either way, so a
difference would lie in the decoders, control and clock of the extra macros.
Of the 54.6 mW of clean-9, 26.2 mW is in the macros: 2.0 mW for each of
the thirteen and about 0.2 mW of switching on their output nets. The figure
rests on the typical-only view and is an estimate.

Static IR drop
--------------

Run clean-9 gives a static drop of 1.66% (11.6 mV, VSS) at 54.6 mW, against
the specification's 3% on each rail. The figure assumes the following:

* Each macro draws the specification's 2.0 mW (``macro_mw`` in the limits),
  set as the macro instance's power. Sign-off adds that figure to the power in
  the macro's Liberty, so the flow and sign-off read a run-time copy of the
  kit's view with its power groups and leakage removed (``make macros``).
  Without the copy each macro would count about 5.0 mW (Design review,
  finding 8).
* The macro's Liberty is the kit's typical-only placeholder view, so the
  power and drop that rest on it are estimates.
* The supplies are ideal at the feed points (54 on VDD, 45 on VSS), the M9
  strap points under a 16 um pad at a 50 um pitch, and the activity comes from
  a simulation without cell delays.

The macros draw almost half of the block's power. If the memory release's own
view of the 256x64 gives a figure other than 2.0 mW, you must run sign-off's
power and IR checks again with it.

Proof of the rebank
-------------------

``scripts/check_withdrawn.py`` reads Verilog netlists, OpenROAD databases and
GDS. It lists the master of every instance, or for a GDS every cell and how
often it is placed, counted through arrays and hierarchy with the KLayout
Python module under ``$PYTHON_EXE``. It rejects an instance, module or cell
whose name is on the withdrawn list or carries a withdrawn shape, and a macro
of another shape that is not on the usable list. With ``--count
fakeram_256x64=13`` it also rejects a view that does not hold exactly thirteen.
A view that cannot be read (a missing file, an OpenROAD or KLayout failure, an
unparsed line) stops the check with ``ERROR`` and exit status 2.

Run it as follows:

.. code-block:: sh

   make macros
   make check-withdrawn
   make check-withdrawn-layout

``make check-withdrawn`` checks the synthesized netlist. ``make
check-withdrawn-layout`` checks the files in ``WITHDRAWN_LAYOUT``, by default
the placed, routed and final databases, the final netlist and the final GDS.
Both first run the bad inputs below with ``--expect-reject`` and fail if any
of them passes.

On the views of run clean-9 (commit 681d26f), ``make check-withdrawn`` and
``make check-withdrawn-layout`` of ``make signoff`` found the thirteen
macros and no withdrawn shape in every view:

.. list-table::
   :header-rows: 1
   :widths: 26 30 18 26

   * - View
     - File
     - Instances
     - Printed
   * - Synthesized netlist
     - ``build/synth/plane_compressor.v``
     - 67,011
     - ``fakeram_256x64 x13``, no withdrawn shape
   * - Placed database
     - ``3_place.odb``
     - 70,757
     - ``fakeram_256x64 x13``, no withdrawn shape
   * - Routed database
     - ``5_2_route.odb``
     - 74,898
     - ``fakeram_256x64 x13``, no withdrawn shape
   * - Final database
     - ``8_eco.odb``
     - 182,357
     - ``fakeram_256x64 x13``, no withdrawn shape
   * - Final netlist
     - ``8_eco.v``
     - 73,622
     - ``fakeram_256x64 x13``, no withdrawn shape
   * - GDS
     - ``8_eco.gds``
     - 1,177,195
     - 154 cells, top ``plane_compressor``, ``fakeram_256x64 x13``, no
       withdrawn shape

The counts of ``8_eco.odb`` and the GDS include fill, and the GDS count
includes vias. The lines printed on the final GDS::

   check_withdrawn: reading build/flow/8_eco.gds
     154 cells, top plane_compressor
     1177195 instances, usable macros: fakeram_256x64 x13
     no withdrawn shape
   check_withdrawn: PASS

The bad inputs are rejected as follows. ``scripts/withdrawn_case.tcl`` links
the database case from the bad netlist with every kit macro read, and
``tests/cases/withdrawn_gds.py`` writes the GDS cases into the macro build
folder. Each GDS case but the short one holds the thirteen usable macros, so
that the withdrawn name is its only fault.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Input
     - Printed
   * - ``tests/cases/withdrawn_netlist.v``
     - ``1 instances of fakeram7_256x256, a withdrawn macro`` and
       ``1 instances of fakeram_256x128, a withdrawn macro``
   * - ``withdrawn_case.odb``
     - The same two lines
   * - ``withdrawn_case_top.gds``, both withdrawn macros placed in the top
       cell
     - ``defines cell`` and ``1 instances of`` for each of the two
   * - ``withdrawn_case_nested.gds``, ``fakeram7_256x256`` two levels down
     - ``defines cell fakeram7_256x256, a withdrawn macro`` and
       ``1 instances of fakeram7_256x256, a withdrawn macro``
   * - ``withdrawn_case_unplaced.gds``, ``fakeram_256x128`` defined and
       placed nowhere
     - ``defines cell fakeram_256x128, a withdrawn macro``
   * - ``withdrawn_case_short.gds``, twelve usable macros
     - ``12 instances of fakeram_256x64, where 13 are expected``

Every input gets ``rejected, as it must be``, and each call ends with
``check_withdrawn: PASS``.

The GDS check judges cell names. The kit has no layout of the macros, so they
are streamed as empty cells named after the LEF macro, and a withdrawn macro
streamed under another name would not be seen there. The databases and
netlists name the LEF master of each instance and cover that case.
