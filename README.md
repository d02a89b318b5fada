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

![Clock wires, cells and macros of run clean-5's final layout (9_eco, commit 1e344a9; its wires are clean-4's)](runs/plane_compressor_final_layout.png)

## Latest run

Run clean-5 is `make signoff` at commit 1e344a9 in the clone of run
clean-4, whose build folder held clean-4's stages; make ran the new
threshold ECO (9_eco), its GDS, the whole sign-off and every project check
(runs/Routing, sections Clean-4 and Clean-5). Its verdict is `SIGNOFF OPEN`,
with slack the only open item, on its pending row:

- setup -5.1 ps at func SS on 2 endpoints (6.8 ps in all), from `wr_ready`
  into `control.committed[4]_reg`, whose data cells and capture flop are all
  SLVT already;
- hold met at every corner in both modes (+2.0 ps at FF);
- clocks pass: no register clock pin over 60 ps of slew at TT (48.7 ps at
  most), since both routed ECOs give a far clock pin a buffer of its own.

Every other check passes, routing, the deck and LVS among them, and so does
each project check. **The design is not signed off.**

Run clean-4 is `make signoff` on a clean clone of commit 28f46b1 whose
build folder held run place-split-1's stages up to 6_final (the flow's
placement with buffer trees by location since commit 1831f22); make ran the
two routed ECOs, the GDS, the whole sign-off and every project check. Its
verdict was `SIGNOFF OPEN` on slack alone: setup -12.1 ps at SS on 3
endpoints (the lanes' first-stage compare), hold +2.0 ps at FF. Clean-5's
stages up to 8_eco are clean-4's. Neither is a run from an empty build
folder.

## Release 1.0

Release 1.0 is commit bc3dd77 (tag `v1.0`). Its final run, clean-3, is
`make signoff` in a clone of the repository whose build folder held clean-2's
stages up to 6_final, whose inputs have not changed since commit 28f51b5; it
was restarted at bc3dd77 once its first ECO was written (Full build and
sign-off below; runs/Routing, sections ECO route on kept guides to its end
and Clean-3 to its verdict). `make signoff` and `make handoff` at that
commit build and judge every view; a `make signoff` from an empty build
folder at that commit has not run.

**The design is not signed off.** Run clean-3's verdict is `SIGNOFF FAIL`:

- slack, open: setup -27.3 ps at func SS (45 endpoints, 0.380 ns in all),
  from `offset.second_shift[0]_reg` into `merger.words[62]`; hold -2.9 ps at
  FF in both modes (2 endpoints, `capture.beat_state[222]` into
  `lanes[5].lane_unit.held_difference[6]`);
- clocks, failed: one clock pin, `fabric.clear_crossing.clear_size_word[0]_reg/CLK`,
  at 64.4 ps of slew at TT against 60 ps;
- electrical, failed only because its pending row now has nothing under it:
  no pin is over a slew, capacitance or fanout limit.

Every other check of the sign-off passes, routing, the deck and LVS among
them, and so do the project's own checks (`build/signoff_summary.txt`).
`signoff run signoff/plane_compressor.toml --release`, run after it on the
same views at the same commit, gives `SIGNOFF FAIL` (26 passed; failed:
slack, clocks, electrical), the same three items, since the release bars
allow nothing open; its record check passes on the figures that clean-3
wrote (runs/signoff.csv, committed after the release). `make handoff` built
every view from clean-3's final database: its own timing read setup -27.3 ps
at func SS and hold -2.9 ps at FF in both modes, as sign-off did, and its
own static drop 1.34% on VDD and 1.55% on VSS, against sign-off's 1.39% and
1.67%. The open items and their best figures are in
signoff/pending and under What is closed and what is open below.

Commits after the release change the flow: detailed placement puts buffer
trees by location on data nets of many loads (1831f22), both ECOs give far
register clock pins a clock buffer of their own (28f46b1), and a threshold
ECO follows them (1e344a9). Runs clean-4 and clean-5 (Latest run) are `make
signoff` at 28f46b1 and 1e344a9. No release has been declared since 1.0,
and `signoff run --release` has not run on their views.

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
run and the commit that gave it; run clean-5 is at commit 1e344a9 (its
stages up to 8_eco those of clean-4 at 28f46b1), run clean-3, the release's
final run, at commit bc3dd77. Clean-5 changed only cell thresholds, so the
rows that name clean-4 for its wires, routing and clocks hold for clean-5,
whose sign-off run gave the same figures for them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 937.2 ps | WNS -5.1 ps at SS (2 endpoints, 6.8 ps in all) on clean-5's final layout; -12.1 ps on clean-4's (3 endpoints), -11.5 ps on its first ECO and -25.5 ps on its 6_final (own extraction); -27.3 ps on clean-3's (release 1.0) | clean-5 (1e344a9) and clean-4 (28f46b1), whole sign-off runs; clean-3 (bc3dd77) |
| Fabric clock | 2.5 ns | met at every corner | clean-4, whole sign-off run |
| Hold | 10 ps uncertainty, every corner | met at every corner in both modes: +2.0 ps at FF, +5.8 at TT, +13.3 at SS | clean-4 and clean-5, whole sign-off runs |
| Scan shift | 10 ns | setup and hold met in shift at every corner | clean-4, whole sign-off run |
| Slew, capacitance, fanout | the kit's and the specification's limits | no pin over at any corner in either mode | clean-4, whole sign-off run |
| Latency, accept to any completed word | at most 10 edges | 10 | bench, `FIGURE latency_cycles` (doc/measurements.rst, dfc55b3) |
| Latency, accept to the state and tail write into the macros | at most 10 edges | 8 | `make macro-writes`, `FIGURE macro_write_latency_cycles` (dfc55b3) |
| Same-bin interval x lanes | at most 12 | 2.0 x 6 = 12 | bench, workload run |
| `LANES` | 6 planned, 4 to 6 accepted | 6 | bench, `FIGURE lanes` |
| Cells | about 46,000 (92,000 in the limits) | 67,326 at synthesis | sign-off size check on 113a68c |
| Macros | thirteen 256x64, no withdrawn shape | 13 `fakeram_256x64` and no withdrawn shape in the synthesized and final netlists, the placed, routed and final databases and the GDS | `make check-withdrawn`, `make check-withdrawn-layout` on clean-4's views (28f46b1); doc/rebank.rst has the proof on route-3-eco's views (a3f97b5) |
| Outline | 1.6:1 at 52% starting utilization | 232.7 x 145.5 um, 1.599:1, 52.0% | place-3 |
| Line and branch coverage | 90% each | 100% of 403 lines and 168 branches | `signoff run --only coverage` |
| Mutants | 85% and 70% | 30 of 30 drawn, 20 of 20 in control | `signoff run --only bench,mutants` on dfc55b3 |
| Scan chains | eight, shift through every one | all eight shift on the final netlist | `make scan-sim` on clean-4's 8_eco.v and clean-5's 9_eco.v |
| Control outputs after reset | never unknown | known on the synthesized and final netlists | `make xprop-sim` on clean-4's and clean-5's views |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 | `make check-floorplan` |
| Equivalence, RTL match, structure, crossings, gate simulation | pass | pass on the final netlist | clean-4, whole sign-off run |
| Static IR drop | 3% per rail at 2.0 mW a macro | 1.66% (11.6 mV, VSS) and 1.39% (9.7 mV, VDD) at 54.5 mW, 26.2 mW of it in the macros | clean-4, whole sign-off run |
| Clock port registers | within the clocks check's bar of the mean | clk within 15.9 ps of the mean at SS (bar 46.9 ps), hclk within 5.0 ps; no register clock pin over 60 ps of slew at TT (48.7 ps at most) | clean-4, sign-off's clocks check |
| Macro clock lead | about 50 ps (finding 5) | 44.6 to 61.1 ps at FF (93.7 to 112.0 at SS) | clean-4, `make clock-report` |
| Router markers | none | none: clean-4's final layout passes the routing check, and each ECO route ended with no marker | clean-4 |
| DRC, LVS, antennas | clean | DRC passes (the deck on 72 of 360 windows; 48,668 markers in 17 rules that stock blocks break too are not judged), LVS passes (metal traced to the cells' pins; the kit has no LVS deck), antennas not applicable (no antenna rules in the kit) | clean-4, whole sign-off run |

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
the bump sites, scan swap and eight chains, placement, the clock tree,
global routing without overflow, detailed routing and both ECO routes with
no marker, fill, the GDS, the deck and LVS (run clean-4), slew, capacitance
and fanout at every corner, hold at every corner in both modes and the
clocks check (clean-4), static IR drop, the hand-off views
(`make handoff`), the rebank note with its proof, the measurements and the
integration notes. The clock rule's minimum width with double spacing is a
correction of the plan, written in the Plan's section on the clock rule.

The project's own checks (scan shift and reset simulations on the final
netlist, withdrawn shapes on every view including the GDS, SLVT share, feed
points, floorplan and utilization, clock report, write latency into the
macros) pass on clean-4's and clean-5's views, and each is seen to fail on
a bad input.
`.ci/run` passed on a clean clone of commit 7ef90ab in 813 s, with an empty
HOME. The hand-off views and the
integration notes (doc/integration.rst) hold release 1.0's figures (run
clean-3); `make handoff` has not run on clean-4 or clean-5.

Open, with the best figures:

- Setup at func SS: -5.1 ps on clean-5's final layout (2 endpoints, 6.8 ps
  in all), from `wr_ready` into `control.committed[4]_reg`, whose data cells
  and capture flop are SLVT already; its capture leaf has one skew buffer
  from the first ECO. Before the threshold ECO (clean-4, -12.1 ps) the worst
  was the lanes' first-stage compare (27 cells deep, its capture clock
  already 28 ps after the launch clock). Attempts, each recorded in runs/:
  the fitted wire values at placement and the tree stage (clean-2: 6_final
  -101.0 to -65.5 ps); a maximum wire length (place-mwl-1), a fanout limit
  (place-fo-1) and gain buffering (place-gain-1) at placement, all worse at
  global route; two ECOs on kept guides (clean-3: -27.3 ps); buffer trees by
  location at placement (place-split-1: 6_final -25.3 ps) and with both ECOs
  (clean-4: -12.1 ps); the threshold ECO (clean-5: -5.1 ps); the macro lead
  tuned at SS and the chains threaded by leaf at the tree stage
  (cts-macro-slow-1, cts-leaf-chains-1, both worse at global route or
  6_final).
- The macro clock lead is tuned at the fast corner (44.6 to 61.1 ps on
  clean-4 against about 50) and comes out at 93.7 to 112.0 ps at the slow
  one (Plan, Corrections to the plan). Tuned at the slow corner (trial
  cts-macro-slow-1) it gave the paths into the macros 31 ps of setup, which
  they did not need, for 20 ps of their hold at FF; not taken.
- Hold buffers: 2,903 in clean-4's final netlist. Threading the chains by
  clock leaf after the tree (trial cts-leaf-chains-1) took the tree stage's
  from 1,767 to 1,035, but its 6_final had 377 functional hold misses
  against 136, for a reason not yet read; not taken.
- The ECO routes: the router's incremental mode stops with DRT-1231 at pins
  of untouched flops beside the ECO's new cells (runs eco-native-1 and
  clean-3), so each ECO routes every net again on the kept guides, about 1.6
  hours an ECO at eight threads.
- 96 `hclk` port registers (the counter copies that `ahb_rdata` reads) sit
  behind a clock gate against the plan; they are within 5.0 ps of the mean
  (Design review, open points).
- The specification's limits give the scan ports a budget in shift alone. The
  project adds its own func budget of half the chain clock's period.
- An item whose transfer completes at the first edge of `rst_n` is lost with
  the items in flight (Design review, open points).
- The cell count is 67,326 at synthesis against the plan's estimate of about
  46,000, mostly in the 16-entry output queue and the merger's shifters; the
  Plan's section on size gives the breakdown and what LANES 4 would remove.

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
calls it. It took 813 s on a clean clone of commit 7ef90ab, with nothing
else running.

## Full build and sign-off

```
make signoff
```

It rebuilds everything from a clean checkout to the threshold ECO's GDS, then
runs the whole `signoff run signoff/plane_compressor.toml` (both modes, slow,
typical and fast corners) beside the project's own checks: the withdrawn-shape
proof on the placed, routed and final databases, the final netlist and the
GDS, the SLVT share, the clock report (insertion delay, skew at the port
registers, macro clock lead, hold buffers), the feed points against the grid,
the scan shift and reset simulations on the final netlist, the write latency
into the macros, and the bad cases of each check. The summary is in
`build/signoff_summary.txt`.

The routed ECO (7_eco, flow/eco.tcl) edits the routed database inside an
incremental global route, which guides the nets that it changes and keeps
the other nets' guides, then routes every net again on those guides, each
routing attempt in a session of its own (flow/eco_finish.tcl). It repairs
slew, setup and hold in both modes on the final extraction with the margins
that the route takes away (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN in
flow/config.mk), so that one routed ECO serves where the runs up to clean-5
needed two. The router's incremental mode stays as a setting
(`ECO_ROUTE_INCREMENTAL` in flow/route.mk), with a whole route after an
attempt that stops with DRT-1231. The threshold ECO (8_eco,
flow/eco_threshold.tcl) then swaps the cells of the paths that the routed ECO
leaves within 8 ps of setup at SS to their SLVT twins, which differ only in
the threshold implant, and writes new views and a new extraction with no
wire changed; it stops if a twin's pins or metal differ or if hold falls
below zero.

Each stage runs on 14 threads, since `make signoff` runs them one at a time,
and repeats its result at that count. Each stage also writes beside its
output a record of what it was built from (`<stage>.inputs`: the hashes of
its scripts, the files they source and name, and the checkpoints it starts
from, the settings its scripts read and the tool's version), written by
scripts/stage_inputs.py only when its content changes. A stage depends on
its record alone, so make redoes a stage when one of its inputs changes in
content, and never for a newer file time: a kept build folder on a fresh
clone of the same commit redoes no stage, and a change to one stage's
setting redoes that stage and those after it. `make -n` cannot tell which
records would change and lists every stage after a record.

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

Run clean-3, the final run of release 1.0, is `make signoff` in clean-2's
clone, whose build folder kept clean-2's stages up to 6_final: between
commit 28f51b5 and bc3dd77 only the ECO scripts, flow/route.mk and records
changed, so make took those stages as built and ran the ECOs and the
sign-off. It was started at commit bb21de8 at 15:50; its first ECO's route
stopped with DRT-1231 in the incremental mode after 48 minutes and then
routed every net on the kept guides, and once 7_eco was written `make
signoff` was stopped and started again at commit bc3dd77, which routes
every net from the start, so that the second ECO and the sign-off ran as
that commit has them. From the restart it took 7,449 s (second ECO 6,303 s)
and ended with status 2, since the sign-off run failed; every project check
passed. Its figures are in runs/signoff.csv.

Run clean-4 is `make signoff` on a clean clone of commit 28f46b1, started
at 21:56, whose build folder was filled beforehand with run place-split-1's
synthesis, macro views and stages up to 6_final, their file times set in
their own order after the clone's: no input of those stages changed between
the commit that they were made at and 28f46b1 but `flow/config.mk`, whose
changes are ECO settings. Make ran the two ECOs (5,762 s and 6,349 s), the
GDS, the sign-off run and the project's checks, and ended with status 0
after 13,243 s; the sign-off run's verdict is `SIGNOFF OPEN` (slack open on
its pending row). It is not a run from an empty build folder; none has run
since clean-2.

Run clean-5 is `make signoff` in the same clone brought to commit 1e344a9,
which adds the threshold ECO and makes it the final stage: make took the
stages up to 8_eco as built, ran 9_eco (290 s), its GDS, the sign-off run
and the project's checks, and ended with status 0 after 1,414 s; the
sign-off run's verdict is `SIGNOFF OPEN` (slack open on its pending row).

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
to fail on a LEF with two pins swapped; on clean-3's views it passed, and
each of its six bad cases (two pins swapped, a pin missing, an obstruction
on M8, power pins on M9 alone, a SPEF missing a net, a power table missing
an instance) failed as it should. The Integration notes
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
