Routing
=======

Run route-1 took the tree of run cts-2 through global routing and into
detailed routing. It is the route of ``make signoff`` on a clean clone of
commit 1004331, brought forward to 7688b10 before the tree stage ran, with 8
threads in every stage.

Global route
------------

The router reached no overflow only after it had taken the double-width rule
off four clock nets, all roots of the output queue's slot trees::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_output_stage.slots\[6\].gate.gated_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_output_stage.slots\[11\].gate.gated_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_output_stage.slots\[12\].gate.gated_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_output_stage.slots\[8\].gate.gated_clk

Sixteen slot gates, each with 283 registers spread over the east region, run
sixteen trees through the same channels on M5 and M6. Signal usage was 29%
over M2 to M7 (50% on M2), so the congestion was the clock's alone.

Timing on the global routes came out far from the tree stage's estimate::

   groute: slow before repair, setup -222.6 ps, tns -13749.7 ps, hold -26.3 ps, tns -1362.1 ps
   groute: fast before repair, setup 87.3 ps, tns 0.0 ps, hold -45.6 ps, tns -4689.3 ps

The mean arrival of each gated group at the fast corner, on the global routes
and on the placement estimate of the same database, shows where the hold
misses come from. The merger's groups stay at 218 ps, while the slot groups
of the output queue move from about 220 ps to up to 268 ps:

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - Group (fast corner, early)
     - Global routes
     - Placement estimate
   * - ``merger.merge_gate`` (1,300 registers)
     - 217.7 ps
     - 220.4 ps
   * - ungated (887)
     - 223.2
     - 230.7
   * - ``output_stage.slots[9].gate``
     - 265.6
     - 225.5
   * - ``output_stage.slots[14].gate``
     - 267.8
     - 226.1

The worst hold paths run from ``merger.words`` into
``output_stage.slots[14].held`` (-40.7 ps). The tree stage balances the
groups on wires estimated from the placement, which does not see the long
slot trees' detours on M5 and M6. Balancing again on the routed clock nets,
or keeping each slot's registers together, is the next step. The ECO repairs
these misses on the extracted wires.

After setup repair (SLVT barred, so that the share stays as the tree stage
left it) and the incremental route, one net came out with a long wire::

   groute: slow setup -619.4 ps, tns -4810.1 ps, hold -18.4 ps, tns -580.6 ps
   groute: fast setup -231.3 ps, tns -231.3 ps, hold -40.7 ps, tns -6700.5 ps

The path runs from ``offset.first_shift[0]`` into ``merger.words[66]``
through an ``OA211x2`` that drives 74.6 fF and an ``OR3x1`` with 830 ps of
delay. The placement put the two cells 85 um apart (x = 121.9 and 36.7 um),
and their net's global route carries the capacitance of about 400 um of wire,
so it took a long detour; the placement estimate had not flagged it. A trial
of the ECO script on this database, with global-route parasitics and
stopped before its detailed route, buffered it and left setup at -57.1 ps
(12 endpoints, the lane path of run cts-2) and hold at +5.0 ps at both
corners, with 2,201 hold buffers and 5,023 nets to reroute. Before that repair
the worst setup path had been -59.2 ps with 66 endpoints failing.

Detailed route
--------------

Detailed routing did not converge, and the run was stopped in its third pass.
The first two passes left these markers:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Pass
     - Markers
     - Rect Only on M5
     - Time (8 threads)
   * - 0
     - 43,050
     - 7,146
     - 25 min
   * - 1
     - 12,327
     - 6,487
     - 35 min
   * - 2, at 60%
     - 11,745
     -
     - 19 min, stopped

The Rect Only markers on M5 (and 145 on M6) sat on clock wires and hardly
fell. The tree stage had given every clock net twice the layer's width, and
the ASAP7 width tables allow only these widths::

   M5  WIDTHTABLE 0.024 0.12 0.216 0.312 0.408 ...
   M6  WIDTHTABLE 0.032 0.16 0.288 0.416 0.544

A 0.048 um wire on M5 or a 0.064 um wire on M6 cannot be drawn legally, so
the router could not clear them, and each pass took about 30 minutes. The rule
now keeps the minimum width and doubles the spacing. The next legal width,
five times the minimum, would take two and a half tracks per clock wire on
1,246 nets. The other markers of pass 1 were mostly end-of-line keep-outs and
spacing on M2 and M3 (1,944 and 794), which the router normally clears in
later passes.

Run route-2: clock at minimum width
-----------------------------------

Route-2 is ``make signoff`` on the same clean clone, brought forward to commit
31be93c, which keeps the clock wires at the minimum width with double
spacing. The tree stage gave the same tree and slack as cts-2. Global route
again reached no overflow after taking the rule off three slot-tree roots,
with 29.7% of the resources used, and timed as route-1 did::

   groute: slow before repair, setup -247.5 ps, tns -15456.9 ps, hold -22.2 ps, tns -672.8 ps
   groute: fast before repair, setup 87.3 ps, tns 0.0 ps, hold -52.7 ps, tns -13548.9 ps
   groute: slow setup -489.0 ps, tns -3849.9 ps, hold -28.1 ps, tns -1398.0 ps
   groute: fast setup -90.2 ps, tns -160.7 ps, hold -57.0 ps, tns -21034.4 ps

The worst path is the same long net into ``merger.words[66]``.

Detailed routing now converges. No pass left a Rect Only marker:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Pass
     - route-1 markers
     - route-2 markers
     - route-2 time (8 threads)
   * - 0
     - 43,050
     - 34,486
     - 31 min
   * - 1
     - 12,327
     - 4,882
     - 38 min
   * - 2
     - stopped at 60% with 11,745
     - 3,857
     - 24 min

Of route-2's 4,882 markers after pass 1, 1,782 were end-of-line keep-outs on
M2 and 742 spacing on M3. Pass 2 brought them to 3,857. That run stopped with
the session. A later ``make signoff`` on the same clean clone, still at commit
31be93c for every flow file, routed again from its 5_1_grt.odb and finished,
with the same markers pass for pass:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25

   * - Pass
     - Markers
     - Time (8 threads)
   * - 0
     - 34,486
     - 27 min
   * - 1
     - 4,882
     - 29 min
   * - 2
     - 3,857
     - 25 min
   * - 3
     - 93
     - 14 min
   * - 4, 5
     - 14, 14
     - 2 min
   * - 6
     - 0
     - 7 min

The stage took 6,667 s in all, with 687,582 um of wire and 923,284 vias, and
timed on its own extraction::

   droute: 0 violations and 0 unrouted nets left
   droute: slow setup -341.3 ps, tns -4613.5 ps, hold -23.6 ps, tns -473.5 ps
   droute: fast setup 40.7 ps, tns 0.0 ps, hold -46.1 ps, tns -11170.5 ps

The worst setup path is again the long net from ``offset.first_shift[0]``
into ``merger.words[66]``, then ``offset.second_shift`` into other merger
words (-156 to -101 ps); hold misses are the merger into the slot registers.

Finish
------

The finish stage first stopped with ``DPL-0050 No fillers found for SLVTN``:
the filler placer fills beside each threshold flavour with that flavour's
cells, and the fill list held L cells alone. The list now holds the SL
fillers and decaps too (commit 1343353), and the stage was run again by
``make signoff FILL_CELLS=...`` with that list on the same clone. The
router's own checker then read 371 markers before the fill and 371 after it
(203 end-of-line keep-outs, 80 corner spacing, 49 metal spacing, 31
end-of-line spacing, 8 minimum width), where detailed routing had ended with
none; the checker marks some false violations at its tile edges, which
sign-off's routing check leaves out.

ECO on route-2
--------------

The ECO (the script of commit 4bf0370, before the skew and trim steps) ran on
6_final.odb::

   eco: slow before, setup -341.3 ps, tns -4613.5 ps, hold -23.6 ps, tns -473.5 ps
   eco: fast before, setup 40.7 ps, tns 0.0 ps, hold -46.1 ps, tns -11170.5 ps
   eco: 999 of 70839 cells SLVT after repair, 0 swapped back to LVT, 1.4% left
   eco: 7265 nets changed, 3769 of them lose their wires

Its detailed route left 13,807 markers after pass 0 (25 min) and 1,502 after
pass 1, then stopped in pass 2 with ``DRT-1231`` (no access point) on
``capture.coefficients[112]_reg/SE`` and ``packer.second_bits[200]_reg/SE``,
whose nets the ECO had not touched. No 7_eco.odb was written. The ECO now
drops the wires of each net so named and routes again (commit 645324c); a
second ECO on route-2 with that script was started and had not finished when
the session's runs ended.

Run route-3: tree of cts-3
--------------------------

Route-3 is ``make signoff`` on a clone of commit 2185769 (tree of run cts-3),
8 threads, from the same placement. Global route reached no overflow without
taking the spacing rule off any net, and timed::

   groute: slow before repair, setup -311.8 ps, tns -14901.2 ps, hold -108.3 ps, tns -3223.5 ps
   groute: fast before repair, setup 58.6 ps, tns 0.0 ps, hold -128.3 ps, tns -26102.8 ps
   groute: slow setup -194.1 ps, tns -3365.5 ps, hold -32.4 ps, tns -305.2 ps
   groute: fast setup 86.9 ps, tns 0.0 ps, hold -59.7 ps, tns -17581.3 ps

The hold misses are again the merger into the slot registers
(``merger.words[166]`` into ``output_stage.slots[9].held[166]``, -59.7 ps).
Detailed routing took 6,937 s and ended with no marker (35,411, 5,184, 4,072
and 108 after the first four passes)::

   droute: 0 violations and 0 unrouted nets left
   droute: slow setup -101.0 ps, tns -3750.9 ps, hold -30.2 ps, tns -142.8 ps
   droute: fast setup 90.3 ps, tns 0.0 ps, hold -62.8 ps, tns -10588.5 ps

``make clock-report`` on its 5_2_route.odb (extracted) gave port registers of
``clk`` from -35.1 to +6.6 ps at the slow corner and -19.7 to +7.1 ps at the
fast one, ``hclk`` within 4.8 ps, and macro leads of 49.5 to 59.6 ps at the
fast corner (90.8 to 110.3 at the slow one). The finish stage first stopped on
the same missing SLVT fillers, and passed once the clone was brought forward.

The first ECO on route-3 (the script of commit 5774152, with
the skew and trim steps) skewed one leaf for setup, trimmed 29 early port
register leaves (one of them a branch buffer, which moved its whole branch),
changed 5,314 nets and stopped in its first detailed-route pass with
``DRT-1231``. The ECO now routes again after that stop and leaves branch
buffers alone (commit 13898f6); its second run was started and had not
finished when the session's runs ended.

Sign-off groups on route-3 before the ECO
-----------------------------------------

``signoff run signoff/plane_compressor.toml -D final=6_final`` ran on
route-3's 6_final views (commit 25fee8c) in three parts: ``--only
layout,timing`` (-j 4), ``--only logic,gatesim`` (-j 6), and ``--only
drc,lvs`` (-j 6) on a GDS streamed from 6_final.def. The stream first stopped
``make`` on the warning that the fakeram_256x64 LEF cell is left empty (the
kit has no GDS of the macro); that one line is now allowed (commit b084299).

Passed: placement, grid, macros, routing, antenna (the kit has no antenna
rules), power (54.1 mW, 26.2 of it in the macros), ir (1.70%, 11.9 mV),
parasitics, corners, sdc, constrained, exceptions, size, structure,
crossings, equiv, gatesim, rtl, drc and lvs. The tool's notes::

   drc: the deck ran on 72 of the die's 360 windows; --seed draws others
   drc: 48653 markers lie in 18 rules that stock blocks break too, and are not judged
   lvs: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   routing: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Open::

   slack: setup/func/SS -0.10102 ns, offset.first_shift[0]_reg/QN to merger.words[284]_reg/D
   slack: hold/func/FF -0.06283 ns, merger.words[144]_reg/QN to output_stage.slots[4].held[144]_reg/D
   slack: hold/shift/SS -0.2583 ns, scan_en to fabric.snapshot_crossing.snapshot_dropped[21]_reg/SE; 317 of 34249 endpoints miss
   electrical: slew/func/SS: 151 pins over; worst _071467_/A 0.7706 ns (at most 0.32)
   electrical: port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   clocks: slew/func/TT: 64.265 ps (at most 60), input_stage.coefficients[65]_reg/CLK; 1 of 11097 pins over

Each of these became an ECO step: drivers of pins over the slew limit on the
extraction take the next larger size (168 pins over before, 56 after, on
this database); scan_en gets a buffer at its port and a chain of links until
shift hold from it has 25 ps (-258.3 ps before, +26.8 ps after 20 links); a
register clock pin over 60 ps at the slow corner moves to the nearest leaf
(input_stage.coefficients[65]_reg, which hung on a branch net 31 um from its
buffer, moved to a leaf 8.7 um away). Commits d25a9ba and 266125d.

The second ECO on route-3 (commit 13898f6's script) stopped with
``DRT-1231`` on the SE pins of ``output_stage.slots[8].held[37]_reg``,
``merger.words[22]_reg`` and ``output_stage.slots[1].held[230]_reg`` in its
first pass, again on the last two after their nets' wires were dropped, and
on ``merger.words[637]_reg`` in the third attempt, where it gave up. Dropping
the named nets' wires is not enough. The SE pin of SDFHx1 spans the cell on
M2 with an access point at either end, about 1 um (two gcells) apart; the
ECO now runs pin access on the changed placement, and each net with a pin
whose preferred access point moved loses its wires and gets new guides
(commit ae75472). On the unchanged 6_final the refresh moves no access point.

ECO on route-3
--------------

Run route-3-eco is ``make signoff`` on a clone of commit ae75472, brought
forward from route-3's views (its stages up to 6_final unchanged), with 8
routing threads. The ECO took 9,271 s, most of it in detailed routing::

   eco: slew round 1, 168 pins over the limit on the extraction, 40 drivers sized up
   eco: 56 pins over the slew limit on the extraction after 58 sizings
   eco: 1 buffers skew the clocks of registers that miss setup
   eco: 28 early port register leaves trimmed
   eco: input_stage.coefficients\[65\]_reg/CLK moves to the leaf clkbuf_leaf_9_clk_regs, 8.7 um away
   eco: 824 of 69209 cells SLVT after repair, 0 swapped back to LVT, 1.2% left
   eco: scan_en hold -258.3 ps in shift before, 26.8 ps after 20 links at the port
   eco: 5751 nets changed, 2682 of them lose their wires
   eco: 9 more nets have a pin whose preferred access point moved; they lose their wires
   eco: 0 router violations left
   eco: slow setup -83.5 ps, tns -3141.6 ps, hold -1.4 ps, tns -1.4 ps
   eco: fast setup 81.0 ps, tns 0.0 ps, hold -6.7 ps, tns -12.7 ps

Setup repair ended at -15.1 ps on the estimate, and hold repair put in 3,014
buffers. The route met no ``DRT-1231``: its passes left 41,235, 6,321, 4,863
and 1,236 markers and then none. The worst setup path on the new extraction
runs from ``wr_ready`` through ``clone10914``, a BUFx4 that setup repair
cloned and that drives 12 loads in 217.7 ps on its routed wire, into
``output_stage.wr_data[158]_reg`` (-83.5 ps); no second ECO has run on it.

``make clock-report`` on 7_eco.odb: ``clk`` insertion 354.5 to 488.7 ps (mean
404.6) at the slow corner and 177.5 to 278.5 ps (mean 210.8) at the fast one;
``clk`` port registers -21.8 to +7.0 ps of the mean at the slow corner and
-12.0 to +6.4 ps at the fast one; ``hclk`` port registers within 4.8 ps;
macro leads 48.9 to 59.0 ps at the fast corner (90.0 to 110.1 ps at the slow
one); 4,808 hold buffers. The project's other checks passed on the final
views: withdrawn shapes on 3_place.odb, 5_2_route.odb, 7_eco.odb and
7_eco.v, the SLVT share, the feed points, the scan shift and reset
simulations on 7_eco.v, and each check's bad input.

Whole sign-off run
------------------

The first whole run (``make signoff-run``, -j 8) on these views ended
``SIGNOFF FAIL``: grid failed because the 58 supply pins of the 29 skew and
trim buffers were on no net (global_connect leaves a do-not-touch instance
alone), which also stopped the IR drop check; every other failure was a
pending row that nothing failed under any more. The ECO now lifts the marks
while global_connect runs (commit b5fbeef). Its database was brought to that
commit by the same lines in a session of their own (58 supply pins on no net
before, none after) rather than by running the ECO again, the DEF written
again and the GDS streamed again; the rows of the checks that passed left
signoff/pending. The second whole run (``make build/flow/7_eco.gds`` and
``make signoff-run`` on commit b5fbeef, 1,418 s at -j 8) is recorded in
runs/signoff.csv (its figures equal the first run's)::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 12 pins over; worst _105050_/C 0.4589 ns (at most 0.32)
   OPEN  slack        30 of 36 items passed
         fail setup/func/SS: -0.083324 ns (at least 0), wr_ready to output_stage.wr_data[158]_reg/D; 144 of 23165 endpoints miss, by 3.121 ns in all
         fail hold/func/SS: -0.001439 ns (at least 0), scan_in[2] to output_stage.wr_data[171]_reg/SI; 1 of 23108 endpoints miss
         fail hold/func/FF: -0.006748 ns (at least 0), input_stage.history_bin[0][10]_reg/QN to input_stage.history_bin[0][13]_reg/SI; 4 of 23108 endpoints miss
         fail hold/shift/FF: -0.011422 ns (at least 0), setup_data[238] to input_stage.coefficients[238]_reg/D; 97 of 34249 endpoints miss
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 72 of the die's 360 windows; --seed draws others
         note: 50083 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   N/A   antenna      the kit has no antenna rules
   SIGNOFF OPEN plane_compressor (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power 54.6 mW (26.2 in the macros, 6.8 in the clock), static drop 1.70%
(11.9 mV), 72,243 placed cells, 696,571 um of wire.

ECO routing
-----------

Route-3's ECO routed the whole block again: its first pass left 41,235
markers, more than the original route's 35,411, and the ECO took 9,271 s.
Its database before the router ran (7_eco_placed.odb of route-3-eco) holds no
wire on any of its 72,799 nets, although only 2,682 had been dropped; wiring
survived the ECO's repair steps (a trial on 6_final read 69,684 wired nets
after repair_design and after repair_timing), so it went with the pin access
refresh or the end of the incremental global route that came after them. The
router itself also routes every net again: in iteration 0 each worker rips up
all the nets in it.

The ECOs now hold every net that keeps its wiring as special wiring, which
the router treats as fixed shapes, route the nets without wires, and give the
held nets their own wires back (flow/eco_route.tcl). A held net with a shape
on M1 to M3 within 0.1 um of a changed cell is routed again too. Three traps
were met on the way, on route-3-eco's database with three resized cells:

- Old guides of held nets stopped the router with DRT-0218 (guide not
  connected), so held nets lose their guides and a full global route gives
  guides to the open nets alone.
- With the stored access points kept, the router crashed as it wrote them
  back (signal 11 in dbITerm::setAccessPoint). They are dropped first.
- A marker next to a held shape can't clear, and a second detailed_route in
  the same session stopped with DRT-0053. Each attempt now runs in a session
  of its own (flow/eco_finish.tcl): an attempt that leaves markers drops the
  nets at them and those within 0.5 um, and exits with status 3 for the next.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Trial
     - Nets routed
     - Markers after pass 0
     - Markers left
     - Time (s)
   * - 3 cells resized, no nets over them freed
     - 50
     - 63
     - 1 (attempt 1, 20 iterations)
     - 125
   * - the same, attempt 2 around the marker
     - 46
     - 23
     - 0
     - 331
   * - 4 cells resized, nets over them freed
     - 206
     - 2,681
     - 0 (iteration 13)
     - 643
   * - second ECO, 456 cells changed (first try, one session)
     - 1,103 changed, 2,659 freed
     - 24,251
     - 4 after 20 iterations, then DRT-0053
     - 2,374
   * - first ECO on route-3's 6_final, 3,369 cells changed (run route-4, stopped)
     - 15,485
     - 42,934
     - 10,755 after pass 1, stopped for time
     - not finished

The large ECO frees too many nets: on route-3's 6_final, the first ECO's
3,369 changed cells put 9,686 held nets back to the router, because every net
with an M1 to M3 shape within 0.1 um of a changed cell counts, and a long net
that only crosses a cell on M3 is among them. Its first pass left as many
markers as a full route. Run route-4 (route-3's views up to 6_final with the
ECOs of commit f2b275b) was stopped after that pass to free the machine for
route-3-eco2. Freeing only the nets whose shapes touch a changed cell's pins,
on M1 and M2, is the next change to try.

A clean ``make signoff`` on commit 1fdb8a9 (run route-4-clean) rebuilt
synthesis, placement, the tree and global routing, and its detailed route
left 35,411 markers after its first pass, exactly as route-3's did; it was
stopped there for the same reason. The stages up to routing therefore repeat
exactly at the pinned thread counts.


Second ECO on route-3-eco
-------------------------

Run route-3-eco2 is the second ECO (8_eco, flow/eco2.tcl of commit 6066464
and flow/eco_finish.tcl of commit 76cacc8) on route-3-eco's routed database,
with 8 routing threads. Its repair timed on route-3-eco's extraction with the
placement estimate under it (fitted wire values), which its first tries had
lacked: without an estimate the resizer timed every net that it made or
changed with no wire at all, so setup repair ended at -16.4 ps on paths that
the extraction read about 60 ps worse, whatever wire values were set. That
is also why route-3's ECO reported -15.1 ps against -83.3 ps. From the log::

   eco2: before slow, func setup -83.5 ps, tns -3141.6 ps, hold -1.4 ps, tns -1.4 ps
   eco2: before fast, func setup 81.0 ps, tns 0.0 ps, hold -6.7 ps, tns -12.7 ps
   eco2: before slow, shift hold -3.7 ps, tns -6.1 ps
   eco2: before fast, shift hold -11.8 ps, tns -598.3 ps
   eco2: 7 repeaters on nets over the slew limit
   eco2: after setup repair, estimated slow, func setup -51.2 ps, tns -267.6 ps, ...
   eco2: after hold repair, estimated slow, func setup -51.2 ps, tns -267.6 ps, hold 14.4 ps, tns 0.0 ps
   eco2: after hold repair, estimated fast, func setup 91.2 ps, tns 0.0 ps, hold 5.0 ps, tns 0.0 ps
   eco2: 729 cells new, moved or resized, 1671 nets changed, 1286 of them lose their wires

Seven repeaters split the long wires that missed slew (net6624, the BUFx24
net of 106 pins, puts 78 loads behind one; net7660, the ``wr_ready`` net of
the worst path, 15). Setup repair put in 55 buffers, resized 410 cells (363
of them to a faster threshold) and cloned 3; it stopped at -51.2 ps on
``lanes[0].lane_unit.held_highest[0]_reg``, the lane's first-stage compare,
which runs through about 25 levels of SLVT gates from
``capture.beat_coefficients[1]_reg`` with little wire (the largest wire
delay on it is 9.4 ps). Sizing can't close it, and a clock skew needs slack
on the paths that the capture registers launch, which have 11.6 ps. Hold
repair put in 126 buffers in func mode and 194 in shift mode, where the
shift constraints' zero minimum input delay on ``setup_data`` now counts.

More pins missed slew at FF than at SS on route-3-eco (40 against 12). The
misses are at the far ends of long wires, whose delay hardly changes with the
corner, while the loads' input capacitance is about a fifth higher at FF
(AO21x1 A1: 0.535 fF at SS, 0.649 fF at FF), so the same wire ends slower.

The first try of its route held 67,735 nets and routed the 3,732 that it
freed with the changed ones. It left 20 markers after 20 iterations
(3,694 s, with another run beside it) and then stopped with FLW-0162: the
marker report names nets without the escapes that the database keeps
(``capture.tail_read[215]``). The ECO now looks the name up escaped, and
ends an attempt after 10 iterations, since the markers had stopped falling
by then (commit 76cacc8). The route then ran again from the ECO's
placement.

Its second attempt, in a session of its own, held 72,912 nets and routed
272 around the 17 markers, and left 29 markers (1,239 s). The third freed
487 nets around those and still had 2,095 markers after its third pass, when
the run was stopped so that this record could land. Freeing every net within
0.5 um of a marker on any layer grows the problem from one attempt to the
next; the retry should free only the nets that the markers name. Its database,
extraction and sign-off are not written, so route-3-eco's figures above stay
the last judged ones.

Retry of the named nets
-----------------------

Run route-3-eco2b routed route-3-eco2's placement again (its
8_eco_placed.odb from flow/eco2.tcl of commit 76cacc8, the same changed
cells) with the route of commit 59209c5, at 8 threads. The first attempt
frees only held nets with an M1 or M2 shape within 0.1 um of a changed cell,
and a later attempt routes only the nets that the last one's markers named::

   eco route: 69010 nets held, 2457 nets over changed cells routed again
   eco route: attempt 1 left 6 markers in 2881 s
   eco route: 3 nets named in the markers route again in attempt 2
   eco route: 73135 nets held, 0 nets over changed cells routed again
   eco route: attempt 2 left 0 markers in 53 s
   eco: 8_eco slow, func setup -66.6 ps, tns -615.0 ps, hold 8.1 ps, tns 0.0 ps
   eco: 8_eco fast, func setup 71.8 ps, tns 0.0 ps, hold -11.3 ps, tns -38.1 ps
   eco: 8_eco slow, shift hold 8.1 ps, tns 0.0 ps
   eco: 8_eco fast, shift hold -11.3 ps, tns -38.1 ps

Markers after each pass of attempt 1: 23,959, 3,320, 1,993, 188, 32, 29, 29,
6, 6, 6, 6. Passes 0 and 1 took 22 of its 41 minutes of detailed routing.
The route converges; what its own extraction shows against the estimate that
its repair worked on is the next problem:

- Setup at SS reads -66.6 ps against -51.2 ps estimated, now on
  ``wr_ready`` into ``output_stage.wr_data[211]``: the last buffer of the
  enable tree (``place7654``, BUFx16f, 33 loads, 51.6 fF) reaches its far
  load 167 ps later.
- Hold at FF reads -11.3 ps against +5.0 ps estimated, on scan hops inside
  ``output_stage.slots[7]`` (``held[102]`` to ``held[107]``) whose capture
  leaf has 51.3 ps of wire delay; four endpoints miss, -38.1 ps in all.
- Slew: 50 pins over the limit on six nets. Five of them kept the wires of
  route-3-eco (net6319, BUFx10 with 75 loads, 20.6 fF, now 381 ps at SS);
  one scan hop's wire grew from 15.6 to 22.2 fF in the new route.

No sign-off has judged this run: its figures are the stage's own extraction
(flow/eco_finish.tcl).

Changes that follow (commit 59209c5)
------------------------------------

- The first ECO stopped with EST-0104 (inconsistent parasitics state) at
  ``repair_design`` in a run on route-3's 6_final, after the slew sizing had
  swapped cells in the database. It now estimates again and reads the
  extraction back before each repair that follows such edits. The committed
  first ECO would have stopped every ``make signoff`` there.
- Hold repair in both ECOs may use the HB delay cells. On route-3's 6_final
  the first ECO's hold repair put in 748 of them for 1,320 endpoints, where
  route-3-eco put in 3,014 BUFx2 for 1,332; the cells that the ECO changed
  fell from 3,369 to 1,545. The ECOs repair hold to 15 ps
  (``ECO_HOLD_MARGIN``), for the 16.3 ps by which route-3-eco2b's extraction
  read worse than its estimate.
- A cell swapped in place to another threshold keeps its footprint and pins
  (the ASAP7 flavors of a cell differ only in the threshold layers): it is
  locked for legalization and frees no nets (82 on route-3's 6_final, 308 in
  route-3-eco2).
- The second ECO launches the beat registers earlier. The lane's
  first-stage compare (``capture.beat_coefficients[1]`` to
  ``lanes[0].lane_unit.held_highest[0]``) had its launch clock at 411.6 ps
  and its capture clock at 337.4 ps (after the period): the beat gate
  ``capture.beat_gate.icg`` hangs five buffers below ``clkbuf_leaf_0_clk``,
  two of them balancing buffers that feed it alone. The paths into the beat registers had
  183.7 ps of setup and the gate's enable 499.8 ps, so the gate's clock pin
  moves up the chain. A probe on route-3-eco's extraction with the placement
  estimate:

  .. list-table::
     :header-rows: 1
     :widths: 16 21 21 21 21

     * - Levels up
       - Compare setup
       - Setup into the beat registers
       - Hold endpoints from them under 0 at FF
       - Worst of those
     * - 0 (as routed)
       - -58.0 ps
       - 183.7 ps
       - 0
       - n/a
     * - 2
       - -21.6 ps
       - 152.5 ps
       - 8
       - -7.4 ps
     * - 3
       - -1.0 ps
       - 134.5 ps
       - 45
       - -18.7 ps
     * - 4
       - +20.4 ps
       - 115.5 ps
       - 115
       - -29.8 ps

  Four levels are taken, and hold repair after it takes up the hold. In the
  second ECO on route-3-eco's database the whole design then read -35.7 ps
  (setup) before repair, on ``wr_ready`` into ``control.committed``.
- The second ECO repairs slew and capacitance to 20% under the limits
  (``repair_design -slew_margin 20 -cap_margin 20``): 106 buffers on 115
  nets in that run.

First ECO on route-3's 6_final (run route-5)
--------------------------------------------

Run route-5 is the first ECO of commit 59209c5 on route-3's 6_final (the same
database that a clean build repeats; see below), at 8 routing threads with a
second run beside it. Its repair ran in 10 minutes; from the log::

   eco: slow before, setup -101.0 ps, tns -3750.9 ps, hold -30.2 ps, tns -142.8 ps
   eco: fast before, setup 90.3 ps, tns 0.0 ps, hold -62.8 ps, tns -10588.5 ps
   eco: 56 pins over the slew limit on the extraction after 58 sizings
   eco: lanes\[0\].lane_unit.first_gate.icg misses setup by 53.4 ps, with 11.6 ps on the paths that it launches: not skewed
   eco: 674 of 69241 cells SLVT after repair, 0 swapped back to LVT, 1.0% left
   eco: 1545 cells new, moved or resized, 82 swapped in place, 3110 nets changed, 1624 of them lose their wires
   eco route: 62930 nets held, 5128 nets over changed cells routed again
   eco route: attempt 1 left 12 markers in 4769 s
   eco route: 7 nets named in the markers route again in attempt 2
   eco route: attempt 2 left 0 markers in 114 s
   route: 7_eco.odb took 5690 s
   eco: 7_eco slow, func setup -43.6 ps, tns -982.4 ps, hold 4.3 ps, tns 0.0 ps
   eco: 7_eco fast, func setup 89.8 ps, tns 0.0 ps, hold -11.4 ps, tns -37.4 ps
   eco: 7_eco slow, shift hold -0.5 ps, tns -0.5 ps
   eco: 7_eco fast, shift hold -11.4 ps, tns -279.8 ps

Hold repair put in 748 HB cells for 1,320 endpoints (route-3-eco: 3,014
BUFx2 for 1,332). Markers after each pass of attempt 1: 32,077, 6,398, 4,618,
279, 37, 22, 21, 21, 12, 12, 12; attempt 2 went from 83 to 0 in six passes.
The ECO's own extraction reads -43.6 ps of setup at SS, against -83.3 ps at
sign-off for route-3-eco, whose ECO had the same repair blind to its wires.

Hold margin of 15 ps (stopped)
------------------------------

Commit 59209c5 repaired hold in both ECOs to 15 ps, for the 16.3 ps by which
route-3-eco2b's extraction read worse than its estimate. In the first ECO of
the clean run below that changed 6,440 cells (1,545 at 5 ps), and the second
ECO on route-5 changed 5,925; its route freed 13,078 nets and its first pass
left 45,472 markers, a whole route's work. That second ECO had estimated
-19.3 ps of setup at SS after its repair (-43.6 ps before it, with the beat
gate already moved) and +15.0 ps of hold at FF in both modes. Both were stopped, and both ECOs
repair hold to ``HOLD_MARGIN`` (5 ps) again (commits cd2a32b and 4214491).
The hold that the second ECO's route loses against its estimate stays open.

Sign-off of route-5's first ECO (run route-5-signoff)
-----------------------------------------------------

The whole ``signoff run`` judged route-5's 7_eco views (``-D final=7_eco``,
4 threads, commit 4214491, its own output folder). Its timing is the best
yet, and its routing is not clean::

   OPEN  slack        30 of 36 items passed, 655 s
         fail setup/func/SS: -0.044597 ns (at least 0), wr_ready to output_stage.wr_data[211]_reg/D; 73 of 23165 endpoints miss, by 0.9901 ns in all
         fail hold/func/FF: -0.011365 ns (at least 0), input_stage.coefficients[88]_reg/QN to input_stage.coefficients[89]_reg/SI; 8 of 23108 endpoints miss, by 0.03743 ns in all
         fail hold/shift/FF: -0.011365 ns (at least 0), ...; 74 of 34249 endpoints miss, by 0.2416 ns in all
   OPEN  electrical   9 of 13 items passed, 651 s
         fail slew/func/SS: 3 pins over; worst output_stage.slots[13].held[280]_reg/SI 0.3239 ns (at most 0.32), place6422/A 0.3207 ns (at most 0.32)
         fail slew/func/FF: 14 pins over; worst _091394_/A 0.3246 ns (at most 0.32), _091375_/A 0.3245 ns (at most 0.32)
   FAIL  routing      4 of 20 items passed, 1659 s
         fail rules/Corner_Spacing/M2: 772 in .../routing/violations.txt
         fail rules/Corner_Spacing/M3: 1704 in .../routing/violations.txt
   FAIL  drc          3 of 7 items passed, 1929 s
         fail rule/M3.S.6: 597 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
   FAIL  lvs          6 of 7 items passed, 186 s
         fail shorts: 1 shorts: net5644 to net6692
   SIGNOFF FAIL plane_compressor (not signed off): 23 passed; failed: routing, drc, lvs, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS is -44.6 ps (route-3-eco: -83.3 ps), still on ``wr_ready`` into
the output register, hold -11.4 ps at FF on scan hops, and slew is over the
limit by at most 4.6 ps on 3 pins at SS and 14 at FF (route-3-eco: up to
138.9 ps over, on 12 and 40 pins). Power 54.3 mW. The record check fails on
three figures that moved beyond their tolerance against route-3-eco's
record (setup slack, wire length, and the bench's steady start, 507 ns
against 497 ns; the bench has changed since that record, in commit dfc55b3,
and which change moved it was not read). The layout picture in
runs/plane_compressor_final_layout.png is route-5's 7_eco database, drawn by
``scripts/layout_png.py --routed``.

The routing check found 3,032 violations of the router's own rules (2,614
corner spacing on M2 to M5, 374 end-of-line keep-out and spacing, 19 metal
spacing), the deck 865 corner and line spacing errors, and LVS one short.
The router had reported none. Route-3's 6_final, the database that this ECO
started from, passes the same routing check (``signoff run --only routing
-D final=6_final``, 296 s, 6 of 6 items). The violations therefore come from
the ECO's route, in which every net that keeps its wiring is held as special
wiring: the router treats those shapes as fixed and does not hold its new
wires to the corner-spacing and end-of-line rules against them, and the
freed nets that it reroutes (5,128 here) run among the held ones. Of the
1,031 violations in the check's first tile, 612 lie more than 2 um from any
changed cell, along the freed nets. Route-3-eco2b and the ECOs of the clean
run below share the fault.

What follows from it: a held route has to be followed by a pass in which the
router sees every net as its own. Run drt-native tried that on route-5's
7_eco (a scratch script, not part of the flow): every net kept its wiring as
routed wiring, with no guides but on the 7 nets that had them, and
``detailed_route`` ran in the router's incremental mode, which leaves routed
nets alone in its first iterations. It stopped 4 minutes into its first pass
with ``[ERROR DRT-1231] Pin output_stage.slots\[8\].held\[37\]_reg/SE does
not have access point``, on a net that the ECO had not changed. A second
try (run drt-native-2) destroyed that net's wire (net8338, the scan enable
of 34 pins), ran a global route for guides and then the router: it passed
that point and, unlike the held route, counted violations against the routed
nets in its first pass (1,195 at 30% of the die, 1,640 at 60%, 2,057 at
80%), near the sign-off routing check's 3,032. Whether its later passes
clear them was not seen: the run was stopped at 80% of its first pass so
that these records could land.

Clean build (run clean-1, stopped)
----------------------------------

Run clean-1 is ``make final`` on a clean clone of commit 307fe3c (empty
build folder, empty HOME), from 03:30 to 06:10: synthesis, floorplan,
placement, the tree, global and detailed routing and 6_final. Its netlist is
byte for byte route-3's, its route left 35,411, 5,184, 4,072, 108 and 0
markers as route-3's did (6,973 s), and 6_final reads -101.0 ps of setup and
-62.8 ps of hold at FF, as route-3's. The same clone was then brought to the
ECO commits (5702529, and cd2a32b after the first ECO's 15 ps hold margin
was stopped) and ``make signoff`` ran from there. Those commits change only
the ECO scripts, the ECO settings in flow/config.mk and the records; the
file's date was set back so that make kept the stages up to 6_final, none of
which reads those settings. The second ECO's script of commit 4214491 was
in the clone before that stage began.

Its first ECO repeated route-5's to the figure (1,545 changed cells; -43.6 ps
of setup and -11.4 ps of hold on its extraction; 12 markers, then 0). Its
second ECO, from the log::

   eco2: 3 repeaters on nets over the slew limit
   eco2: capture.beat_gate.icg clocked from delaynet_23_clk, 4 levels up; removed clock_balance_17 clock_balance_1
   eco2: after setup repair, estimated slow, func setup -19.3 ps, tns -34.5 ps, hold -34.4 ps, tns -440.1 ps
   eco2: after hold repair, estimated slow, func setup -19.3 ps, tns -34.5 ps, hold 14.7 ps, tns 0.0 ps
   eco2: after hold repair, estimated fast, func setup 91.2 ps, tns 0.0 ps, hold 5.0 ps, tns 0.0 ps
   eco2: after hold repair, estimated fast, shift hold 5.0 ps, tns 0.0 ps
   eco2: 723 cells new, moved or resized, 145 swapped in place, 1460 nets changed, 767 of them lose their wires
   eco route: 67626 nets held, 2773 nets over changed cells routed again

Its route's first attempt left 23,025, 4,261, 3,015, 547, 222, 153, 94 and
91 markers after its first eight passes; the seventh took about 20 minutes
on a few tiles. The run was stopped there so that these records could land:
no sign-off has judged the second ECO, and ``make signoff`` has still not
run to its verdict from a clean checkout. Its route would meet the same
fault as route-5's (above), since it holds the unchanged nets the same way.

ECO route in the router's incremental mode (run eco-native-1)
-------------------------------------------------------------

The held-net route is gone (commit dfaaff3): every net stays a regular net,
and the ECO's route runs the router on the ECO's placement with the
unchanged nets' wiring in place, so that the router checks its new wires
against the old ones by its full rules. Run eco-native-1 tried that on
route-5's ECO placement (7_eco_placed.odb of route-3's 6_final with the
first ECO of commit 4214491: 1,545 changed cells, 3,110 nets without wires),
at 8 threads, with ``flow/eco_finish.tcl`` run by hand one attempt at a time
(30 router iterations an attempt) while run clean-2 routed beside it. The
attempts, from their logs:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Attempt
     - What the router did
   * - 1: as committed in dfaaff3
     - ``[ERROR DRT-1231] Pin output_stage.slots\[8\].held\[37\]_reg/SE
       does not have access point`` at the start of its first pass; it
       stopped after 20% of that pass (about 9 minutes in all)
   * - 2: that pin's net unwired (net8338, 34 SE pins, driven by a BUFx24)
     - 1,975 markers by 30% of the first pass, then DRT-1231 at
       ``merger.words\[22\]_reg/SE`` and
       ``output_stage.slots\[1\].held\[230\]_reg/SE``; stopped after 50%
   * - 3: as 1, with the stored access points dropped first
     - DRT-1231 at the same SE pin as attempt 1
   * - 4: every net on an SDFHx1 SE pin unwired (377 nets), commit c7607b1
     - passes 0 and 1 left 11,547 and 914 markers (about 25 and 22 minutes);
       at the start of pass 2 DRT-1231 at
       ``output_stage.slots\[12\].held\[164\]_reg/SI`` and
       ``output_stage.slots\[2\].held\[177\]_reg/D``; stopped
   * - 5: as 1, with ``pin_access`` ahead of the global route, as the
       global route stage runs it
     - DRT-1231 at the same SE pin as attempt 1

The five flops kept their cell, place and orientation from 6_final
(read from both databases). ``held[37]_reg`` and
``held[230]_reg`` have no changed cell in their row within 1 um or over them
in the rows above and below (``held[37]_reg``'s neighbours ``_085956_``,
``hold9648``, ``place8097`` and ``place5340`` sit where 6_final had them);
``merger.words[22]_reg`` has one in the row above (``place4603``, BUFx2 to
BUFx4f), and the neighbours of the flops of the SI and D pins were not
read. Their nets kept
their wiring: the SE nets are scan enable nets of about 30 pins, and those
of the SI and D pins (``net8864`` from ``hold8865``, ``_060414_`` from
``_075593_``) are two-pin nets. The router's
incremental mode therefore loses access points on pins of untouched flops
once it rips up their nets, which it does in any pass near a marker; what it
keeps from a routed database that makes it do so was not found. The pin
access step itself reported no pin without an access point
(``#stdCellPinNoAp = 0``) in each attempt.

Since no attempt reached its end, the flow now routes every net of an ECO
again, as the detailed route stage does (commit 28f51b5,
``ECO_ROUTE_INCREMENTAL = 0`` in flow/route.mk): the ECO's session unwires
every signal net, runs pin access and a global route, and the router runs
up to ``DROUTE_END_ITERATION`` iterations. The incremental mode stays
behind that setting; an attempt in it that the router stops with DRT-1231
is followed by a whole route. A whole route costs about as much as the
detailed route stage (6,973 to 7,408 s at 8 threads) where the held route
took 67 minutes for route-5's first ECO, so the ECO's route is no longer
incremental, and each last fix costs a route.

Whole route of an ECO (run eco-full-1, stopped)
-----------------------------------------------

A first try of that whole route on the same placement (commit 28f51b5's
``flow/eco_finish.tcl`` by hand, 8 threads) ran pin access in 3 minutes;
its global route then took about 25 minutes and took the double-spacing
rule off three clock nets to relieve congestion::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_leaf_5_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_output_stage.slots\[3\].gate.gated_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_output_stage.slots\[15\].gate.gated_clk

The global route stage of route-3 and clean-2 took none off, on the same
block before the ECO's 1,545 changed cells. The router's first pass reached
50% with 7,727 markers in 8.5 minutes, and the run was stopped there to give
run clean-2 the cores. Whether the three clock nets without their rule pass
sign-off was not seen.

Sign-off of clean-2's 6_final (run clean-2-6final)
--------------------------------------------------

The whole ``signoff run`` judged clean-2's 6_final (``-D final=6_final``, 4
threads, own output folder, in the clean clone; 1,871 s), the routed block
before any ECO, on the fitted wire values at placement::

   PASS  routing      6 of 6 items passed, 1127 s
   PASS  drc          3 of 3 items passed, 1859 s
   PASS  lvs          7 of 7 items passed, 161 s
   OPEN  slack        29 of 36 items passed, 955 s
         fail setup/func/SS: -0.065528 ns (at least 0), offset.second_shift[0]_reg/QN to merger.words[55]_reg/D; 111 of 23165 endpoints miss, by 1.946 ns in all
         fail hold/func/FF: -0.034804 ns (at least 0), output_stage.slots[8].held[280]_reg/QN to output_stage.slots[8].held[7]_reg/SI; 423 of 23108 endpoints miss, by 2.811 ns in all
         fail hold/shift/SS: -0.24282 ns (at least 0), scan_en to counters.count_dropped[30]_reg/SE; 314 of 34249 endpoints miss, by 19.83 ns in all
   OPEN  electrical   6 of 13 items passed, 955 s
         fail slew/func/SS: 19 pins over; worst _072192_/B2 0.4094 ns (at most 0.32), place8924/A 0.4093 ns (at most 0.32)
         fail slew/func/FF: 32 pins over; worst _091321_/A1 0.3464 ns (at most 0.32), _091339_/A 0.3464 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 1751 s
         fail slew/func/TT: 67.104 ps (at most 60), fabric.clear_crossing.clear_size_word[0]_reg/CLK; 2 of 11097 pins over
   FAIL  record       20 of 23 items passed, 0 s
   SIGNOFF FAIL plane_compressor (not signed off): 25 passed; failed: clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

A routed block straight from the detailed route stage passes routing, the
deck and LVS, as route-3's did. What fails is what the ECOs are there to
mend: setup and hold, the scan enable's hold in shift (the first ECO
buffers ``scan_en`` at the port), slew on long wires, and two clock pins
over 60 ps of slew at TT (the first ECO's clock slew rounds). The record
check fails on the bench's steady start (below), the hold figure and the
wire length, each against route-3-eco's record.

The bench's steady start moved from 497 to 507 ns with commit dfc55b3. That
commit makes the bench read STATUS in every hclk cycle while it waits for
BUSY to fall, with four reads in flight, and drain the reads still in
flight once BUSY reads 0; the wait before the steady traffic therefore ends
about four hclk cycles (10 ns) later. This is read from the change, not
measured by a run of the bench before and after it.

First ECO of clean-2, every net routed again (run clean-2-eco)
--------------------------------------------------------------

Clean-2's ``make signoff``, started again at commit 28f51b5 once 6_final was
built, ran the first ECO on clean-2's 6_final and routed every net again.
From the stage's log::

   eco: slow before, setup -65.5 ps, tns -1948.1 ps, hold -20.1 ps, tns -37.9 ps
   eco: fast before, setup 92.5 ps, tns 0.0 ps, hold -34.8 ps, tns -2825.1 ps
   eco: scan_en hold -255.9 ps in shift before, 32.1 ps after 20 links at the port
   eco: 863 cells new, moved or resized, 223 swapped in place, 1723 nets changed, 876 of them lose their wires
   eco route: attempt 1 reads 7_eco_placed.odb, routes every net, 69881 unwired
   eco route: attempt 1 left 0 markers in 6228 s
   route: 7_eco.odb took 6783 s
   eco: 7_eco slow, func setup -131.4 ps, tns -10078.9 ps, hold -16.8 ps, tns -226.3 ps
   eco: 7_eco fast, func setup 92.7 ps, tns 0.0 ps, hold -48.8 ps, tns -4426.1 ps
   eco: 7_eco slow, shift hold -34.5 ps, tns -1542.6 ps
   eco: 7_eco fast, shift hold -48.8 ps, tns -6240.3 ps

The ECO's setup repair had moved its estimate only from -41.7 to -39.7 ps,
and its hold repair put in 287 buffers. Its global route disabled no clock
net's rule, and the router left 35,610, 5,446, 4,068 and 108 markers after
its first four passes and none at the end. The whole route lost what the
ECO had repaired and more: setup at SS went from -65.5 ps on 6_final to
-131.4 ps, with two wires on the worst path (``offset.second_shift[0]_reg``
into ``merger.words[76]_reg``, reports/7_eco_setup.rpt) taking 145.7 ps
(``wire13153``, a BUFx24 with 123 loads, to ``_090708_``) and 195.5 ps
(``place5623``, a BUFx4f with 37.7 fF, to ``_097734_``). Where the route
moved those wires against 6_final's was not read. A route from scratch does
not keep the wires on which the ECO's repair was judged, so it cannot serve
as the ECO's route as it stands.

The second ECO then stopped at its repeater step::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'clkbuf_leaf_13_output_stage.slots\[11\].gate.gated_clk/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net clknet_1_1_0_output_stage.slots\[11\].gate.gated_clk

The slew limit was broken on a clock net of the tree, which the step took
for a long signal wire. The step now leaves clock nets (signal type CLOCK in
the database) to the tree and counts them. ``make signoff`` of clean-2
therefore ended with status 2 after 6,941 s, without a second ECO and without
its own sign-off run.

Not run
-------

No sign-off has judged the second ECO: run clean-1 was stopped in its route
(above), and route-3-eco2b was timed on its own extraction alone. No ECO
routed by the router's incremental mode or by a whole route has been judged
by sign-off.
