Clock tree
==========

Run cts-3: ungated buffers at their sinks, macro chains
-------------------------------------------------------

This run is the tree stage of ``make signoff`` on a clone of commit 2185769,
8 threads, from the placement of place-3 (the same 3_place.odb as cts-2,
copied in from the route-2 build). Three trial runs of the same script on
that placement came before it, each in a build folder of its own at 2 to 6
threads; the last gave the same figures as this run.

The cause of the late port registers of cts-2 was one branch buffer of the
ungated tree, ``clkbuf_3_2_0_clk_regs``, placed at its branch point at x = 116
um while its eleven leaves (the coefficient input registers) ran from x = 20
to 72 um. A one-off OpenROAD script (not kept in the project) on route-2's
5_1_grt.odb, with wires estimated from the global routes, listed each port
register leaf and the buffers above it; those leaves arrived up to 104 ps
late of the mean at the slow corner::

   leaf fast  +99.5 slow +104.1 clkbuf_leaf_9_clk_regs  ( 20.3, 81.3) port 17
   clkbuf_3_2_0_clk_regs  (116.3, 86.1) A 172.1 Y 183.9 fo 13
   clkbuf_leaf_9_clk_regs ( 20.3, 81.3) A 311.4 Y 334.5 fo 19

Changes against cts-2:

- Each buffer of the ungated trees whose sinks' centre lies more than 25 um
  from it moves there, leaves first (8 buffers, ``clkbuf_3_2_0_clk_regs`` by
  74 um). The first trial moved every tree's buffers (31); at global route the
  router then took the spacing rule off ten slot-tree roots and was still
  removing overflow after 25 minutes, so it was stopped and the move kept to
  the ungated trees.
- Each macro buffer is fed by a chain of buffers from the clk pin, 6 to 11
  long, instead of a tap on a register tree net. A second trial retuned the
  taps after the group balance; the taps had loaded the ungated tree's delay
  chain, so moving them made the ungated registers 35 ps earlier and left
  twelve gated groups (the lanes and the packer) 23 to 38 ps late, which no
  balance buffer can take back. The chains load only the port's net, so
  their lengths are tuned again after the balance without moving the trees.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``make clock-report``
     - cts-3, placement estimate
     - cts-3, global routes
     - cts-2 / route-2, global routes
   * - ``clk`` mean insertion, slow / fast (ps)
     - 407.9 / 208.8
     - 433.7 / 226.8
     - 450.4 / 236.7
   * - ``clk`` port registers from the mean, slow
     - -18.8 to +14.7
     - -30.2 to +10.7
     - -36.6 to +104.3
   * - ``clk`` port registers from the mean, fast
     - -8.6 to +13.0
     - -17.4 to +12.1
     - -19.2 to +99.7
   * - ``hclk`` port registers, worst
     - 3.9
     - 5.2
     - 5.1
   * - Macro clock lead, fast (ps)
     - 43.3 to 53.2
     - 51.0 to 69.6
     - 100.6 to 124.9
   * - Macro clock lead, slow (ps)
     - 83.6 to 102.5
     - 99.7 to 125.2
     - 193.6 to 244.7
   * - Hold buffers
     - 1,794
     - 1,794
     - 3,398

The "global routes" columns are ``make clock-report`` on 5_1_grt.odb, whose
wires it now estimates from the global routes (route-3 after the stage's
repair; route-2 likewise). Gated groups ended within -4.8 to +9.8 ps of the
ungated registers at the fast corner, with 23 buffers ahead of the gates (94
in cts-2), and 2 trim buffers (63 in cts-2). The stage reported::

   cts: slow setup -28.9 ps, tns -89.7 ps, hold 7.5 ps, tns 0.0 ps
   cts: fast setup 90.1 ps, tns 0.0 ps, hold 3.9 ps, tns 0.0 ps

The worst setup paths remain the lane's first-stage adder from
``capture.beat_coefficients`` (-28.9 ps) and ``wr_ready`` into
``control.committed`` (-23.5 ps). The ECO now skews the clocks of groups and
leaves that still miss setup after its repair, and trims early port register
leaves on the extracted wires; neither step has run in an ECO yet.

Run cts-2: frozen RTL
---------------------

This run built the tree on the placed database of the frozen RTL (commit
7688b10, ``make cts`` with 8 threads, the same stage that ``make signoff``
ran from a clean checkout of that commit). Three changes came out of two
earlier tries on the same placement.

The scan chains now run one clock-gate group after another and start and end
on ungated flops. The first and last flop of a chain are port registers
through ``scan_in`` and ``scan_out``, and on the first try seven of each sat
behind gates (``output_stage.slots[3]``, ``merger.tail_history``,
``capture.state`` and others). Hold repair after the tree placed 3,398 buffers
for 1,970 endpoints, against 9,403 and still failing in the trial.

The ungated register tree (887 registers, 849 of them port registers) spans
the die, and its leaves near the root came out up to 60 ps early of the mean
at the slow corner. The wr_ready paths into ``control.committed`` missed
setup by 57.9 ps because their capture registers were that early::

   cts: slow setup -57.9 ps, tns -409.6 ps, hold 13.6 ps, tns 0.0 ps

Each leaf whose port registers are more than 20 ps early now gets a buffer
ahead of it, over up to four rounds (63 buffers). Moving late leaves up to
the net above their driver was tried and dropped: it loaded those nets, and
the worst leaf went from 75.7 to 111.1 ps late.

The macro taps load the tree nets that feed them. Hung after the trim, they
made every port register about 35 ps late. A buffer beside the tree driver
instead left the macros 13 to 170 ps late. The macros are now hung first,
and the group balance and the trim measure their load.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - ``make clock-report`` on 4_cts.odb
     - Slow, late
     - Fast, early
   * - ``clk`` mean insertion (10,868 registers)
     - 429.8 ps
     - 222.3 ps
   * - ``clk`` register spread, min to max
     - 386.4 to 480.3
     - 196.8 to 276.9
   * - ``clk`` port registers from the mean (849, none gated)
     - -20.0 to +50.5
     - -8.2 to +54.6
   * - ``hclk`` mean insertion (229 registers)
     - 158.2
     - 78.3
   * - ``hclk`` port registers from the mean (170, 96 gated)
     - -3.9 to -0.5
     - -2.9 to +2.0
   * - Macro clock lead on the mean
     - 176 to 218
     - 85 to 105
   * - Hold buffers
     - 3,398
     -

After the tree and its repair the stage reported::

   cts: slow setup -37.8 ps, tns -158.8 ps, hold 1.4 ps, tns 0.0 ps
   cts: fast setup 89.9 ps, tns 0.0 ps, hold 3.8 ps, tns 0.0 ps

The worst setup path runs from ``capture.beat_coefficients`` through the
lane's first-stage adder into ``lanes[0].lane_unit.held_highest``, launched
from the ``capture.beat_gate`` group 60 ps later than the lane's gate group
captures at the slow corner. The group balance works at the fast corner,
where the two groups agree within 5 ps.

Misses of this run:

- The macro clocks lead the mean by 85 to 105 ps at the fast corner, against
  about 50. Each macro buffer was tuned to 50 ps within 10 ps, and then the
  group balance added 94 buffers ahead of the gates, which moved the mean
  35 ps later. The lead should be tuned again after the balance.
- A few ``clk`` port registers lie up to 54.6 ps late of the mean. They hang
  on late leaves of the ungated tree, which the trim leaves alone.

Trial: groups balanced at the slow corner
-----------------------------------------

The same stage ran on the same placement with ``CLOCK_CORNER=slow`` (4
threads, in ``build/exp_slow``, commit 31be93c with the spacing rule), and went
on to global route, where it was stopped in repair:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - Balanced at fast (route-2)
     - Balanced at slow (trial)
   * - Buffers ahead of the gates
     - 94
     - 12
   * - Tree stage, slow setup and hold
     - -37.8 and +1.4 ps
     - -21.4 and +10.8 ps
   * - Tree stage, hold buffers
     - 3,398
     - 2,533
   * - Global route before repair, slow setup
     - -247.5 ps
     - -174.0 ps
   * - Global route before repair, fast hold
     - -52.7 ps, tns -13,549 ps
     - -112.6 ps, tns -67,545 ps

Balanced at the slow corner the tree looked better on the placement
estimate, but on the global routes its fast-corner hold was five times worse,
so the fast corner stays. Both trees move by tens of ps between the placement
estimate and the global routes, which is the larger fault: the balance and
the trim should be measured on routed clock nets.

Trial on the first placement
----------------------------

These runs built the clock tree on the placed database of the RTL that is
still being revised for timing (``build/flow/3_place.odb`` of the first
placement, 65,569 cells, worst setup slack -462 ps before the tree). Each
ran on a copy in ``build/flow_route/`` with 8 threads::

   make cts ROUTE_BUILD=build/flow_route
   make clock-report ROUTE_BUILD=build/flow_route CLOCK_REPORT_ODB=build/flow_route/4_cts.odb

The tree is built by ``clock_tree_synthesis`` from the ``clk`` pin at the
centre of the south edge, with ``BUFx12f_ASAP7_75t_L`` alone and clock wires
estimated on M5. The ``clk`` tree has 1,023 buffers and 40 gates, and
``hclk`` has its own tree of 31 buffers and 2 gates at the AHB slave. The tree
builder took 15 to 18 s. The stage took 661 to 856 s in all, most of it in
setup and hold repair.

Clock wires read as ideal
-------------------------

The first timing after the tree gave a mean register arrival of 203 ps at
the slow corner, against 318 ps on the same database read again.
``report_net`` on a leaf net showed why::

   Net clknet_1_0__leaf_merger.select_clk
    Pin capacitance: 17.092-23.446
    Wire capacitance: 0.000

``estimate_parasitics`` skips the clock nets while the clocks are ideal. Every
stage now propagates the clocks (or reads the SDC with the tree marked as
built) before it estimates, and reads the SDC a second time after the
estimate, so that the port budgets count from a register that is chosen on
real arrivals.

Macro clocks
------------

Hanging each macro clock pin straight on a net of the register tree put the
macros 115 to 234 ps late of the wanted arrival, because the nearest nets
early enough lie 100 to 150 um from the state row::

   cts: state0.ram/clk on clknet_1_0_0_clk_regs, +148.6 ps from the wanted arrival
   cts: state1.ram/clk on delaynet_3_clk, +168.8 ps from the wanted arrival

Each pair of macros that face each other across a channel (and the meta
macro alone) now gets a ``BUFx12f`` of its own at its pins, seven in all, and
the buffer's input is tried on tree nets until the pair lands within 10 ps of
the wanted arrival. The lead is set at the fast corner, where hold binds. In
the last run six pairs settled within 10 ps and one (``state2``, ``state3``)
stayed 17 ps short after eight tries:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro clock lead, ps (``make clock-report``)
     - Slow, late
     - Fast, early
   * - ``tail0`` to ``tail3``
     - 116 to 121
     - 53 to 57
   * - ``meta``, ``state0`` to ``state7``
     - 143 to 172
     - 63 to 77

The lead at the slow corner comes out two to three times the planned 50 ps,
since the taps are on the delay chains of the tree, whose cells slow down
more than the wires. The register-to-macro paths had over 600 ps to spare in
the plan, so this costs no setup. No hold buffer was placed on a macro input.

Skew between gated groups
-------------------------

The tree builder balances the gated branches against the ungated ones
coarsely. On the first tree the groups' mean arrivals at the slow corner
spread from 310 ps (``capture.item_gate``, 880 registers) to 405 ps
(``offset.copy_gate``), with the 884 ungated registers at 382 ps. The scan
chains are stitched by location and cross between groups, so hold repair
found 9,157 endpoints under a 15 ps margin, 7,959 of them scan inputs. It had
placed 9,403 buffers with the worst slack stuck at -64.2 ps when it was
stopped.

The stage now balances the groups after the tree. A group whose mean arrival
is more than 5 ps ahead of the ungated registers of its clock gets
``BUFx12f`` cells ahead of its gate, and a second round corrects each gate by
the step that its first buffer gave. Two rounds and 37 buffers brought every
group within 5 ps at the fast corner. The spread inside a group stays (up to
66 ps at the slow corner in the ``output_stage`` slots, whose registers cover
the whole east region), and the hold endpoints did not fall: 9,163 under a
15 ps margin before balancing and 9,430 after, 4,750 and 4,814 under none.
Most of them come from the on-chip variation on the unshared part of the two
clock paths and the 10 ps uncertainty, not from the group means. The margin
was lowered to 5 ps, since hold is repaired again on the extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After the tree and repair
     - Before balancing
     - Balanced, 5 ps margin
   * - Hold endpoints repaired
     - 9,157 (stopped)
     - 6,090
   * - Hold buffers
     - 9,403 (stopped)
     - 11,521
   * - Worst hold, slow and fast
     - -97.6 and -57.8 ps
     - +5.0 and +4.7 ps
   * - Design area
     - 
     - 19,674 um2, 59%

Of the hold buffers, 5,448 drive a scan input at the end of their chain. The
rest sit on functional paths between groups. Ordering each chain by clock
gate before location would take most of them away. That is a change to the
scan stitching, not to this stage.

Repair swapped tree buffers
---------------------------

The first complete run left 10 tree buffers in SLVT (``clkbuf_0_clk`` among
them), swapped by the setup repair. The stage now marks every buffer and
dummy load between a clock port and the registers as dont-touch before the
repair (1,777 cells), and leaves the gates free, because a marked gate
stopped ``repair_design`` at global route::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'merger.select_gate.icg/ENA' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net control.stage\[5\]

A script edited while its stage ran
-----------------------------------

One run stopped with ``Error: cts.tcl, 368 extra characters after close-brace``
on a line that had no fault. OpenROAD's ``source`` reads a script a command
at a time, and the script had been edited during the run. Each stage now runs
a copy of its script from the log folder.

Figures of the tree
-------------------

From ``make clock-report`` on ``4_cts.odb`` (wires estimated from the
placement):

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Clock, corner
     - Registers
     - Mean
     - Min
     - Max
     - Port registers, worst
   * - ``clk`` slow
     - 10,389
     - 367.0
     - 327.0
     - 422.1
     - +55.1
   * - ``clk`` fast
     - 10,389
     - 194.6
     - 168.9
     - 234.7
     - +31.9
   * - ``hclk`` slow
     - 229
     - 159.4
     - 153.9
     - 166.9
     - +6.4
   * - ``hclk`` fast
     - 229
     - 78.9
     - 76.7
     - 82.8
     - +2.9

Times are in ps, late at the slow corner and early at the fast one. Of 858
port registers on ``clk``, 12 sit behind a clock gate, and 96 of the 171 on
``hclk`` sit behind ``fabric.regs.copy_gate`` (the counter copies that
``ahb_rdata`` reads). The worst ``clk`` port register is 55 ps from the mean
at the slow corner, over the 30 ps that sign-off allows on ASAP7.

Trials on place-split-1's placement: macro lead at SS, chains by leaf
----------------------------------------------------------------------

Two trials ran the tree stage and the global route from the placement of
run place-split-1 (the flow's placement since commit 1831f22), each in a
clone and build folder of its own at 7 threads; place-split-1's own tree and
global route (8 threads) are the reference. Neither change is in the flow.

*Trial cts-macro-slow-1* tunes the macro chains at the slow corner (a
``MACRO_CLOCK_CORNER`` of ``slow`` beside ``CLOCK_CORNER``, lead 50 ps), so
that the lead, which exists for the setup of the paths into the macros, is
50 ps where setup is judged. The chains came out 10 to 14 buffers long
against 7 to 10, six groups within 10 ps of the 50 ps lead at SS and
``tail2``/``tail3`` 19.1 ps short of it after eight rounds. An own session of
OpenROAD on each tree database (both corners, the stage's placement
estimate) read:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - After the tree stage and its repairs
     - place-split-1
     - cts-macro-slow-1
   * - Paths into the macros, setup at SS (ps)
     - +28.3
     - +59.1
   * - Paths into the macros, hold at FF (ps)
     - +25.2
     - +5.1
   * - Paths from the macros' first read pin, setup / hold (ps)
     - +257.1 / +11.5
     - +257.0 / +11.5
   * - Hold buffers at the tree stage
     - 1,767
     - 1,790
   * - Tree stage: setup at SS, hold at FF (ps)
     - -28.6, +4.7
     - -24.9, +4.7
   * - Global route after repair: setup at SS, hold at FF (ps)
     - -20.1, -51.4 (TNS -3,432.9)
     - -64.1, -31.2 (TNS -5,699.8)

The paths into the macros gain 31 ps of setup and give 20 ps of hold at FF,
as expected. They do not bind: the setup misses of every run are in the
merger, the lanes' first stage and ``wr_ready``, and clean-3's paths into
the macros met setup at SS by 21.3 ps with the larger lead. The global
route's worst path (-64.1 ps, ``merger.word_address[2]_reg`` to
``output_stage.slots[4].held[282]_reg``) does not touch the macro clocks;
the repair at global route started from -118.5 ps here against -344.0 ps
in place-split-1, so the gap after repair is the repair's spread and not
the lead's doing. The trial is not taken: it moves slack from hold at FF to
setup on paths that have setup to spare. The plan's correction (Plan,
Macro clock lead) stands, and the lead is written there as a fast-corner
figure.

*Trial cts-leaf-chains-1* threads each scan chain leaf by leaf after the
tree is built and before the stage's repairs. On place-split-1's tree every
one of the 630 strings of hold buffers that ended on a scan input lay
between flops on two different leaf nets; 4,181 of the 11,089 chain hops
crossed leaves, on 834 leaf nets. Within each chain the flops are regrouped
by the net that drives their clock pin, the leaves in the order in which the
chain first reached them and the flops of a leaf in their chain order; the
first and last flops stay with their ports.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - After the tree stage and its repairs
     - place-split-1
     - cts-leaf-chains-1
   * - Chain hops between leaves
     - 4,181
     - 889
   * - Chain length, sum of hop distances (um)
     - 53,262
     - 73,288
   * - Hold buffers at the tree stage
     - 1,767
     - 1,035
   * - Strings of hold buffers ending on a scan input
     - 630
     - 80
   * - Tree stage: setup at SS, hold at FF (ps)
     - -28.6, +4.7
     - -28.6, +4.7
   * - Global route after repair: setup at SS, hold at FF (ps)
     - -20.1, -51.4 (TNS -3,432.9)
     - -38.3, -45.6 (TNS -6,405.0)
   * - Global route, overflow
     - 0
     - 0
   * - 6_final, own extraction: setup at SS, hold at FF (ps)
     - -25.5, -24.8 (TNS -694.4)
     - -46.7, -39.8 (TNS -4,104.6)
   * - 6_final, register inputs missing hold at either corner
     - 136 D (-367.5 ps in all), 65 SI (-523.2)
     - 377 D (-4,774.0 ps in all), 20 SI (-239.1)

Threading by leaf takes 42% of the tree stage's hold buffers away, at the
cost of 20 mm more chain wire, and the scan inputs that miss hold on the
routed wires fall from 65 to 20. At global route the setup worst is the
``wr_ready`` path into ``control.committed[4]_reg``, which the chains do not
touch. The trial was routed to 6_final (detailed route at 7 threads, no
marker after it) and read on the flow's own extraction, and by an own
session of OpenROAD on that extraction for the hold misses by pin: the
functional hold misses at D pins grew from 136 to 377 endpoints and from
-0.37 to -4.77 ns in all, and setup is 21 ps worse. Why functional hold grew
when only scan connections changed has not been read; the setup repair at
global route, which started from -148.7 ps here against -344.0 ps, took a
different course, and that is one candidate. Sign-off was not run on this
6_final. The trial is not taken: the ECOs would have to repair some 240 more
hold endpoints than on place-split-1, for 45 fewer scan ones. Adopting it
would also need the chain order after the tree to reach the scan simulation
and the hand-off in place of the placement's.

Why functional hold grew under threading by leaf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read later on the trial's kept databases (cts-leaf-chains-1 against
place-split-1, own OpenROAD sessions at FF on each run's 6_final
extraction, every endpoint's hold path). The data paths did not change; the
capture clocks did:

- Of the 377 D endpoints that miss at FF in the trial, 342 have the same
  startpoint as in place-split-1. Their slack fell by 13,801 ps in all:
  10,933 ps from a later capture clock (median +31.2 ps), 2,858 ps from an
  earlier launch clock and 10 ps from the data paths. That rules out the
  candidate above (a different course of the setup repair at global route),
  which would show in the data paths.
- 203 of the misses lie in three output slots, ``slots[9]`` (95, capture
  clock +39.5 ps on average), ``slots[6]`` (54, +64.7 ps) and ``slots[14]``
  (54, +44.9 ps). Over all 4,528 output-stage D pins the median change is
  -0.2 ps, so the shift belongs to those branches.
- At FF the step from each slot's branch buffer to its leaf buffers grew
  from 56.5, 70.4 and 46.7 ps to 120.8, 123.7 and 119.5 ps. The branch nets
  kept their length but changed layers: ``clknet_1_0_0_output_stage.slots[6]``
  is 211 um with 31 um on M2 to M4 in place-split-1 and 219 um with 186 um on
  M3 and M4 in the trial (31.9 to 42.4 fF, 4.6 to 6.2 kOhm). The layer
  change is already in the global route's guides (5_1_grt.odb: 96 um of M3
  and 137 um of M4 against 43 um of M4), so it is no detailed-route effect.
  Over all 230 non-leaf clock nets the M2 to M4 share is 27.6% against
  24.4%.
- The tree stage estimates every clock wire on M5, so its hold repair could
  not see the longer branch delays.

Not read: how the added delay splits between resistance, vias and topology,
and the trial's setup loss. The same pattern stands on clean-6 (below in
runs/Routing, Hold buffers by stage): the slot-1 branch net there has 87 um
of M4 and 130.4 ps from branch to leaf at FF, read on one path. Why the
global router puts these nets on M3 and M4 is read in the next section.

Why branch clock nets leave M5 and M6 in the global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial grt-clock-1: an own OpenROAD session at one thread ran the steps of
``flow/global_route.tcl`` on clean-8's ``4_cts.odb`` (pin access, global
route, repair, incremental route) and wrote every clock net's guides by layer
after the first route and after the incremental one. Its final guides equal
clean-8's ``5_1_grt.odb`` on all 1,215 clock nets. A non-leaf clock net here
is one whose loads are all buffers (326 nets); guide length on M2 to M4
beyond one gcell a pin (the stacks down to the pins) counts as routed there.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - After the first route
     - After repair and incremental route
   * - Non-leaf clock nets with such guides on M2 to M4
     - 34
     - 34
   * - Their guide length on M2 to M4
     - 1,713 um
     - 2,295 um
   * - Of which on output-slot clock nets
     - 1,338 um (20 nets)
     - 1,753 um (19 nets)
   * - Non-leaf clock guides on M5 to M7
     - 16,196 um
     - 18,138 um

So the layer change is made by the first route itself; the repair and its
incremental route add to it. The flow sets ``set_routing_layers -clock
M5-M6``, and the range does reach the non-leaf clock nets: 292 of the 326
keep to M5 and M6 beyond their pin stacks.

The cause is in the layer assignment of OpenROAD's global router, as its
public source has it (``FastRouteCore::assignEdge``; the source of the
installed 26Q2 build is not on this machine, so the match is by behavior):
for each gcell edge of a net's two-dimensional route, it looks for a layer in
the net's range with at least as many free tracks as the net's cost on that
layer. The clock nets carry the tree's non-default rule (double spacing),
which costs two tracks. Where no layer in the range has them, and the design
has no two-dimensional overflow, the edge goes to the nearest layer below the
range that has room (M4, then M3), and the net's lowest layer is lowered to
it for the rest of its assignment and for the three-dimensional maze route
that follows. One full edge on M5 and M6 thus opens M3 and M4 to the whole
net, and the cost of vias then keeps long runs there.

The congestion map that the global route left in ``5_1_grt.odb`` (gcell
capacity and usage by layer) agrees: under the M3 and M4 guides of
``clknet_1_1_0_output_stage.slots[1].gate.gated_clk`` (206 gcells), M5
has at least two free tracks everywhere and M6 in all but 2, and under
``clknet_0_capture.beat_clk`` (139 gcells) M5 everywhere; so the nets do
not run on M4 for want of room along most of their length. Over a sample of
a ninth of the die, 6.4% of the gcells on M5 and 11.8% on M6 have fewer than
two free tracks. That map is taken after the incremental route, not at the
moment of assignment, so it shows where room was left, not where the
assignment met a full edge.

Candidate fixes, none built or run yet: route the non-leaf clock nets before
the signal nets (this router has no option for it, so by a first
``global_route`` with the signal nets held back), or reserve tracks on M5
and M6 in the output stage's area for them, or take the non-default rule off
branch nets so that they cost one track. Each changes the global route and
every stage after it, so it needs its own run from the tree stage on.

Checks seen to fail
-------------------

``make clock-report`` on ``3_place.odb`` stopped with
``FLW-0151 clock_report: clk drives no buffer, so the database has no clock
tree``.

Not run
-------

Sign-off's clocks check was not run on these databases.
