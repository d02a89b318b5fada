# plane_compressor

The attribute plane-equation compressor of a mobile GPU's parameter buffer, on
ASAP7 at 1.067 GHz. It takes one primitive's plane equations for one screen
bin every two cycles from the setup engine, predicts each FP32 coefficient from
the previous item of the same bin, packs the residuals into a bit stream per
bin, and writes the streams as 256-bit words into the bins' regions of the
parameter buffer. Its per-bin state, tails and word counts sit in thirteen
256x64 SRAM macros (`fakeram_256x64`), rebanked from the withdrawn 256x256 and
256x128 shapes with every latency kept. An AHB-Lite slave on the 400 MHz
fabric clock holds the region settings, counters and overflow interrupt.

![Clock wires, cells and macros of clean-2's first ECO (run clean-2-eco, stages of commit 28f51b5)](runs/plane_compressor_final_layout.png)

The design is not signed off. The latest layouts judged by the whole
`signoff run`, in both modes at every corner:

- Clean-2's first ECO (`make signoff` on a clean clone, stages of commit
  28f51b5; judged with `-D final=7_eco`, run clean-2-eco): `SIGNOFF FAIL` on
  the record check alone, with slack and electrical open. Routing, the deck,
  LVS and the clock checks pass. Setup -131.4 ps at SS (320 endpoints), hold
  -48.8 ps at FF, slew over the limit on 122 pins (worst 779.1 ps): the ECO's
  route now routes every net again, and moved the wires that its repair was
  judged on.
- Clean-2's 6_final, the same block before its ECOs (run clean-2-6final,
  placement and the tree stage on the fitted wire values): `SIGNOFF FAIL`
  (clocks, record), setup -65.5 ps, hold -34.8 ps at FF; routing, the deck
  and LVS pass. Route-3's 6_final had -101.0 and -62.8 ps.
- Route-5's first ECO (run route-5-signoff, commit 4214491): the best timing
  yet, setup -44.6 ps and hold -11.4 ps at FF, but 3,032 router-rule
  violations, 865 deck errors and a short from the held-net ECO route, which
  is no longer in the flow.

No ECO route has yet served: the held-net route hid violations from the
router, the router's incremental mode on new guides stopped with DRT-1231 at
pins of untouched flops, and a whole route on new guides lost the wires that
the ECO's repair was judged on (runs/Routing). The ECOs now keep the routed
guides and route incrementally on them; that route passed its first pass on
clean-2's first ECO without DRT-1231 and was stopped there (run
eco-guides-1). `make signoff` has not run to its
verdict from a clean checkout: clean-2's stopped at the second ECO's
repeater step (RSZ-3006 on a clock net, fixed in commit ad26b8a, not run
again). The open items and their figures are in signoff/pending and below.

## RTL freeze

The RTL is frozen at commit 19d9585. The frozen RTL synthesizes to 8,474.4 um2
of standard cells and 9,129.1 um2 of macros, which at 52% starting
utilization and 1.6:1 on the site and row grid gives the core that the flow
now fixes in `FLOORPLAN_CORE_SIZE`:

| | Width x height | Area |
|---|---|---|
| Core | 232.740 x 145.530 um | 33,870.7 um2 |
| Die | 234.900 x 147.690 um | 34,692.4 um2 |

Coverage joined CI at the freeze. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the
specification's uncertainty, hold at the fast corner too. Each row names the
run and the commit that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 937.2 ps | WNS -131.4 ps at SS on clean-2's first ECO (whole route), -65.5 ps on its 6_final before the ECOs; -44.6 ps on route-5's first ECO (held route, routing failed); -83.3 ps on route-3-eco | clean-2-eco and clean-2-6final (28f51b5); route-5-signoff (4214491); route-3-eco (b5fbeef) |
| Fabric clock | 2.5 ns | met at every corner | route-3-eco, whole sign-off run |
| Hold | 10 ps uncertainty, every corner | -48.8 ps at FF on clean-2's first ECO (386 func endpoints); -11.4 ps at FF on route-5's first ECO (scan hops, input_stage.coefficients[88] to [89]) | clean-2-eco; route-5-signoff |
| Scan shift | 10 ns | setup met in shift at every corner; hold as above | route-3-eco, whole sign-off run |
| Latency, accept to any completed word | at most 10 edges | 10 | bench, `FIGURE latency_cycles` (doc/measurements.rst, dfc55b3) |
| Latency, accept to the state and tail write into the macros | at most 10 edges | 8 | `make macro-writes`, `FIGURE macro_write_latency_cycles` (dfc55b3) |
| Same-bin interval x lanes | at most 12 | 2.0 x 6 = 12 | bench, workload run |
| `LANES` | 6 planned, 4 to 6 accepted | 6 | bench, `FIGURE lanes` |
| Cells | about 46,000 (92,000 in the limits) | 67,326 at synthesis | sign-off size check on 113a68c |
| Macros | thirteen 256x64, no withdrawn shape | 13 `fakeram_256x64` and no withdrawn shape in the synthesized and final netlists, the placed, routed and final databases and the GDS | `make check-withdrawn`, `make check-withdrawn-layout` on route-3-eco's views (doc/rebank.rst, a3f97b5) |
| Outline | 1.6:1 at 52% starting utilization | 232.7 x 145.5 um, 1.599:1, 52.0% | place-3 |
| Line and branch coverage | 90% each | 100% of 403 lines and 168 branches | `signoff run --only coverage` |
| Mutants | 85% and 70% | 30 of 30 drawn, 20 of 20 in control | `signoff run --only bench,mutants` on dfc55b3 |
| Scan chains | eight, shift through every one | all eight shift on the final netlist | `make scan-sim` on 7_eco.v |
| Control outputs after reset | never unknown | known on the synthesized and final netlists | `make xprop-sim` on 7_eco.v |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 | `make check-floorplan` |
| Equivalence, RTL match, structure, crossings, gate simulation | pass | pass on the final netlist | route-3-eco, whole sign-off run |
| Static IR drop | 3% per rail at 2.0 mW a macro | 1.70% (11.9 mV) at 54.6 mW, 26.2 mW of it in the macros (route-3-eco); 54.3 mW on route-5's first ECO, whose ir check passes | route-3-eco and route-5-signoff, whole sign-off runs |
| Clock port registers | within the clocks check's bar of the mean | clk -21.8 to +7.0 ps (SS), -12.0 to +6.4 ps (FF); hclk within 4.8 ps; the clocks check passes | route-3-eco, `make clock-report` and sign-off |
| Macro clock lead | about 50 ps (finding 5) | 48.9 to 59.0 ps at FF (90.0 to 110.1 at SS) | route-3-eco, `make clock-report` |
| Router markers | none | clean-2's 6_final and its first ECO pass the routing check; route-5's first ECO had 3,032 violations of the router's rules, hidden by the held-net ECO route, which is no longer in the flow | clean-2-eco, clean-2-6final; route-5-signoff |
| DRC, LVS, antennas | clean | clean-2's first ECO and its 6_final: DRC and LVS pass (the deck on 72 of 360 windows, 48,422 markers in 17 rules that stock blocks break not judged; metal traced, no LVS deck in the kit). Route-5's first ECO: DRC fails (865 corner and line spacing errors in the deck's 72 windows), LVS fails (one short, net5644 to net6692). Route-3-eco: DRC passes on its 72 windows (50,083 markers in 18 rules that stock blocks break too are not judged), LVS passes (metal traced; the kit has no LVS deck). Antennas not applicable (no antenna rules in the kit) | route-5-signoff; route-3-eco |

The macro's Liberty is the kit's typical-only placeholder view, so every
figure that rests on it is an estimate.

Sign-off times the design flat, as one level. The flat timing across a
hierarchy that the requirements ask of a partitioned design does not apply to
this single level, which has no partition.

## What is closed and what is open

Closed: the specification (doc/), the reference model, the RTL (frozen), the
testbench (ten runs, with BUSY's fall held to its window of `hclk` edges),
mutants (30 of 30) and coverage (100%), the constraints of both modes,
synthesis, floorplan, the power grid from M1 to M9 with its feed points at
the bump sites, scan swap and eight chains, placement, the clock tree (run
cts-3), global routing without overflow, detailed routing (route-3's and
clean-2's 6_final pass the routing check, and clean-2's the deck and LVS), fill, the GDS, the hand-off views (`make
handoff`), the rebank note with its proof, the measurements and the
integration notes. The clock rule's minimum width with double spacing is a
correction of the plan, written in the Plan's section on the clock rule.

The project's own checks (scan shift and reset simulations on the final
netlist, withdrawn shapes on every view including the GDS, SLVT share, feed
points, floorplan and utilization, clock report, write latency into the
macros) pass on route-3-eco's views, and each is seen to fail on a bad
input. CI passed on commit dab636e in 998 s.

Open:

- The ECO route. The held-net route (every unchanged net held as special
  wiring) left 3,032 router-rule violations, 865 deck errors and a short in
  route-5's first ECO. The router's incremental mode, tried on the same
  placement five ways (run eco-native-1), stopped with DRT-1231 at pins of
  flops that the ECO had not touched, in its first pass or, with those nets
  unwired, in its third. The ECOs now route every net again (commit 28f51b5):
  clean-2's first ECO so routed passes routing, the deck and LVS, but its
  setup went from -65.5 ps (6_final) to -131.4 ps and 122 pins broke the
  slew limit, since a whole route with new guides does not keep the wires on
  which the ECO judged its repair; each such route also costs about 1.9
  hours. The ECOs now keep the routed database's guides for the unchanged
  nets and guide the changed ones by an incremental global route inside
  their own session, and the route starts in the incremental mode on those
  guides, with a whole route on them after a DRT-1231. On clean-2's first
  ECO that route ran through its first pass (5,412 markers) without DRT-1231
  and was stopped in its second (run eco-guides-1); its end and its timing
  have not been seen.
- Setup at the slow corner: -65.5 ps on clean-2's 6_final before any ECO
  (111 endpoints, from `offset.second_shift[0]_reg` through a BUFx24 with 131
  loads whose wire to one load takes 159.8 ps, into `merger.words`), against
  -101.0 ps on route-3's; -131.4 ps after clean-2's first ECO (above);
  -44.6 ps on route-5's first ECO (`wr_ready` into `output_stage.wr_data`).
  Placement and the tree stage now time on the fitted wire values, which took
  the global route's estimate from -194.1 to -37.4 ps after repair (runs/Wire
  estimate correlation). A maximum wire length of 100 um at placement made
  the global route worse (-55.9 ps, hold at FF -85.5 ps; run place-mwl-1),
  and a fanout limit of 32 broke it (run place-fo-1); neither is in the flow.
  A buffer tree by location for the select nets, or a copy of their
  register, is the next thing to read. The first ECO's setup repair on
  clean-2 moved its estimate only from -41.7 to -39.7 ps.
- Hold at FF: -48.8 ps on clean-2's first ECO after its whole route, -34.8 ps
  on its 6_final (423 endpoints) before the ECO's 287 hold buffers, -62.8 ps
  on route-3's; -11.4 ps on route-5's first ECO. The second ECO repairs hold
  again on its estimate; route-3-eco2b showed its own route losing about
  16 ps of that, and a wider repair margin made the ECOs too large to route.
- Slew: 122 pins at SS over the 320 ps limit on clean-2's first ECO (worst
  779.1 ps) and one pin over its capacitance limit; 19 at SS and 32 at FF on
  its 6_final; 3 and 14 on route-5's first ECO. The second ECO repairs slew
  with a 20% margin; on clean-2 it had not run (above).
- The macro clock lead is tuned at the fast corner (48.9 to 59.0 ps against
  about 50) and comes out at 90.0 to 110.1 ps at the slow one, where it
  leaves register-to-macro setup met by 5.6 ps on route-3-eco (Plan, Corrections to the plan). Tuning it at the slow corner
  changes the tree stage and needs a new run from there.
- Hold buffers: 4,808 in the final netlist of route-3-eco; reordering the
  chains by clock leaf after the tree has not been tried.
- 96 `hclk` port registers (the counter copies that `ahb_rdata` reads) sit
  behind a clock gate against the plan; they are within 4.8 ps of the mean
  (Design review, open points).
- The specification's limits give the scan ports a budget in shift alone. The
  project adds its own func budget of half the chain clock's period.
- An item whose transfer completes at the first edge of `rst_n` is lost with
  the items in flight (Design review, open points).
- The cell count is 67,326 at synthesis against the plan's estimate of about
  46,000, mostly in the 16-entry output queue and the merger's shifters; the
  Plan's section on size gives the breakdown and what LANES 4 would remove.
- Release 1.0 is not declared: the design is not signed off, and
  `signoff run --release` has not run.

## Tools

The project needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off.

## Test command

```
make ci
```

It runs the model's self-test, `signoff run signoff/plane_compressor.toml
--only lock,design,bench,coverage,mutants`, synthesis with the withdrawn-shape check,
the flow through placement with `signoff run --early` on the placed database
and the floorplan check, and the floorplan check's own bad cases. `.ci/run`
calls it. It took 922 s on eight threads at commit 83fa48e, and 1,206 s at
3e9a284 with an ECO route running beside it.

## Full build and sign-off

```
make signoff
```

It rebuilds everything from a clean checkout to the second ECO's GDS, then
runs the whole `signoff run signoff/plane_compressor.toml` (both modes, slow,
typical and fast corners) beside the project's own checks: the withdrawn-shape
proof on the placed, routed and final databases, the final netlist and the
GDS, the SLVT share, the clock report (insertion delay, skew at the port
registers, macro clock lead, hold buffers), the feed points against the grid,
the scan shift and reset simulations on the final netlist, the write latency
into the macros, and the bad cases of each check. The summary is in
`build/signoff_summary.txt`.

The two ECO stages (7_eco and 8_eco) edit the routed database inside an
incremental global route, which guides the nets that they change and keeps
the other nets' guides, then route in the router's incremental mode on those
guides, each routing attempt in a session of its own (flow/eco_finish.tcl).
An attempt that the router stops with DRT-1231 is followed by a whole route
on the same guides (`ECO_ROUTE_INCREMENTAL` in flow/route.mk). The stages up to 6_final take about two and a half
hours at eight routing threads, most of it in detailed routing, and repeat
exactly at the pinned thread counts; each ECO's route costs about as much as
the detailed route stage.

Run clean-1 is a `make final` on a clean clone of commit 307fe3c (synthesis
to 6_final, 03:30 to 06:10, with the same figures as route-3's 6_final), then
the same clone brought to the ECO commits and `make signoff` from there. It
was stopped in the second ECO's route, and no verdict came of it (runs/Routing,
section Clean build).

Run clean-2 is `make signoff` on a clean clone of commit df0dd59 (empty build
folder), started at 09:40. Commit fe62e06 (two message numbers of the ECO
route) reached the clone during synthesis, and commits c7607b1 and 28f51b5
(the ECO route) once 6_final was built, when `make signoff` was started
again from there; no stage up to 6_final reads the files that they change, so
its stages are those of commit 28f51b5. Its first ECO took 6,783 s, most of
it in the whole route; its second ECO stopped at the repeater step with
RSZ-3006 on a clock net, and `make signoff` ended with status 2 after
6,941 s. Its 6_final and its first ECO were judged by the whole sign-off run
on their own (runs clean-2-6final and clean-2-eco). The repeater step now
leaves clock nets alone (commit ad26b8a); run by hand on clean-2's 7_eco it
passes that step. CI passed on commit dab636e in 998 s.

## Hand-off

```
make handoff
```

After `make signoff`, it writes into `build/handoff/` the GDS, the final
netlist with and without physical cells, an abstract LEF, a Liberty timing
model at SS, TT and FF (each written in a session of its own), the SPEF, the
SDC of both modes, the timing reports of each mode and corner and the static
IR drop report with its voltage map, with a README that says what each view
rests on. `make handoff-check` holds the abstract to the pin order and is seen
to fail on a LEF with two pins swapped. The Integration notes
(doc/integration.rst) say what the parent must do with each view, and the
rebank note (doc/rebank.rst) carries the proof that no withdrawn macro shape
is left in any view.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| sim/ | Simulation models of the macro and the clock-gate cell |
| tb/ | The testbench |
| model/ | Reference model and its self-test |
| tests/cases/ | Vector files and bad inputs, with their generators |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and settings |
| scripts/ | Macro list, Liberty copy, withdrawn-shape, floorplan, clock, SLVT, feed point, simulation and picture scripts |
| tests/ | Scan shift and reset benches, their make rules, and the cases |
| signoff/ | Sign-off configuration, locked limits and open items |
| doc/ | Specification, interface, integration notes, review, verification |
| runs/ | Table of runs, run records and pictures |

`build/` holds everything that is generated. Make it a link to a cache folder
of your own if you want builds kept out of the checkout.
