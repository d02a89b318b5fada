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

![Clock wires, cells and macros of run clean-9's final layout (8_eco, commit 681d26f, release 1.1)](runs/plane_compressor_final_layout.png)

## Since release 1.1

The RTL has two mends since release 1.1.

- `setup_ready` is the offer register gated by the `rst_n` pin, so that no
  item is taken at an edge where `rst_n` is sampled low (Design review, row
  15; bench run `reset_edge`). The path between the two pins has 65.2 ps at
  the port budgets (937.2 ps less 28 ps of uncertainty, 469 ps in, 375 ps
  out), and `rst_n` stands two pins from `setup_ready`. The layout builds
  the gate as four inverting stages, with an inverter at each port and a
  NOR2 between them, in the hold ECO (9_eco). The reset's root buffer is
  fixed beside the pin before global placement, and placement builds the
  reset's tree from there.
- The offer compares the credit count that the edge before the accept
  loads, so that the decision sees the three unresolved items that the
  queue is sized for (Plan, Output queue; Design review, row 3). The
  bench's `lengths` run checks that a stream of one three-word item, four
  last items of one word and three items of no word, 224 bits an item, is
  taken at exactly two edges between accepts.

The last layout signed off is commit d3c1a2d's (run clean-15, `SIGNOFF
PASS`), which has the first mend and not the second. The design with both
mends was laid out by run clean-16: `make signoff` from an empty build
folder at 284623a, restarted in the same folder at 437c72d (records only)
from the detailed route and at 1411e13 from the routed ECO, after that
ECO's incremental global route stopped on congestion (runs/Routing,
section Clean-16). Its verdict is **`SIGNOFF FAIL` on clocks alone**: one
register clock pin, `merger.tail_history[0][310]_reg/CLK`, at 75.8 ps of
slew at TT against 60, in both modes. Every other class passes (27 passed;
setup +8.0 ps at SS and hold +6.4 ps at FF on the flow's extraction), and
every project check passes (`build/signoff_summary.txt`). Its figures are
in runs/signoff.csv and the open item in signoff/pending. No release is
tagged after 1.1: `signoff run --release`, `make handoff` and the tag wait
for a passing layout, and the hand-off views are release 1.1's, with the
old pin order.

## Release 1.1

Release 1.1 is commit 681d26f (tag `v1.1`). Its run, clean-9, is `make
signoff` on a clean clone of that commit with an empty build folder, at 14
threads a stage, from start to verdict in one make command: 2 h 37 min
(6_final after 1 h 21 min; runs/Routing, section Clean-9). Its verdict is
**`SIGNOFF PASS`**: 28 classes pass (frozen, antenna, rebuilt, levels,
faults and record are not applicable), the pending list (signoff/pending)
holds no row, and every project check passes (`build/signoff_summary.txt`).

- slack: setup +10.3 ps at SS, +60.4 at TT, +86.2 at FF; hold +3.3 ps at
  FF, +8.0 at TT, +13.8 at SS; met in both modes;
- clocks: every register clock pin within 60 ps of slew at TT, worst
  45.4 ps;
- electrical: no pin over a slew, capacitance or fanout limit; worst slew
  317.6 ps at FF and 317.4 ps at SS against 320;
- routing with no marker, the deck, LVS, equivalence, gate simulation, the
  bench, coverage, mutants, power (54.6 mW) and static IR drop (1.66% on
  VSS) pass.

`signoff run signoff/plane_compressor.toml --release`, run after it on the
same views at the same commit, also gives **`SIGNOFF PASS`** (29 passed,
record among them: 23 of 23 figures against runs/signoff.csv, which clean-9
wrote; 1,142 s). **The design is signed off** at release 1.1, with the
estimates that rest on the macro's typical-only view (below).

`make handoff` built every view from clean-9's final database and `make
handoff-check` passed on them (Hand-off below). The integration notes
(doc/integration.rst) and the rebank note (doc/rebank.rst) give clean-9's
figures.

Its stages are bit for bit clean-8's up to 6_final and those of trial
eco-clock-1 after it (compared by hash), so the committed flow at its
pinned thread counts repeats its layout from an empty build folder. Commits
after 681d26f change records and documents only.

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
trees by location on data nets of many loads (1831f22), the ECOs give far
register clock pins a clock buffer of their own (28f46b1), a threshold ECO
follows them (1e344a9), the credit counter takes `word_taken` after its sum
and one routed ECO replaces two (a0c1e02), the ECO routes in the router's
incremental mode (a8554a1), and a far register pin's own clock buffer
stands beside its leaf driver (628795d). Runs clean-4, clean-5, clean-6 and
clean-8 came after the release, and release 1.1 (run clean-9) followed.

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
run and the commit that gave it. The rows are release 1.1's, since no
layout of the design with both mends has ended yet (Since release 1.1,
above); run clean-15's figures are in runs/signoff.csv. Run clean-9's
figures are those of its whole sign-off run, `make signoff` from an empty build folder at commit
681d26f (runs/Routing, section Clean-9).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 937.2 ps | met at every corner in both modes: +10.3 ps at SS, +60.4 at TT, +86.2 at FF; -22.7 ps on the routed ECO (7_eco) and -52.6 ps at 6_final by the flow's own extraction | clean-9 (681d26f), whole sign-off run |
| Fabric clock | 2.5 ns | met at every corner | clean-9, whole sign-off run |
| Hold | 10 ps uncertainty, every corner | met at every corner in both modes: +3.3 ps at FF, +8.0 at TT, +13.8 at SS | clean-9, whole sign-off run |
| Scan shift | 10 ns | setup and hold met in shift at every corner (+475.6 ps setup at SS) | clean-9, whole sign-off run |
| Slew, capacitance, fanout | the kit's and the specification's limits | none over at any corner; worst slew 317.6 ps at FF (`clkbuf_leaf_13_output_stage.slots[1].gate.gated_clk/A`) and 317.4 ps at SS (`place7479/A`) against 320 | clean-9, whole sign-off run |
| Register clock slew | 60 ps at TT (clocks check) | none over: worst register clock pin 45.4 ps at TT (68.6 ps on clean-8, before the fix at 628795d) | clean-9, whole sign-off run |
| Latency, accept to any completed word | at most 10 edges | 10 | bench, `FIGURE latency_cycles` (clean-9's sign-off run) |
| Latency, accept to the state and tail write into the macros | at most 10 edges | 8 | `make macro-writes` (clean-9) |
| Same-bin interval x lanes | at most 12 | 2.0 x 6 = 12 | bench, workload run (clean-9) |
| `LANES` | 6 planned, 4 to 6 accepted | 6 | bench, `FIGURE lanes` |
| Cells | about 46,000 (92,000 in the limits) | 66,998 at synthesis; 73,609 standard cells and 13 macros in the final netlist | sign-off size check and final netlist, clean-9 |
| Hold buffers | none set | 5,220 in the final netlist: 2,002 from the tree stage and 3,218 from the routed ECO (counted by instance in clean-6's stage netlists; clean-9's stages up to 6_final are bit for bit clean-6's, and its routed ECO makes the same edits but for one clock buffer's place) | clean-9, `make clock-report` |
| SLVT share | at most 35% of cells | 0.78% (575 of 73,609) in the final netlist | clean-9, `make check-slvt` |
| Power | 2.0 mW for each macro in the budget | 54.6 mW at TT on the bench's workload, 26.2 mW of it in the macros (estimate, typical-only macro view) | clean-9, whole sign-off run |
| Macros | thirteen 256x64, no withdrawn shape | 13 `fakeram_256x64` and no withdrawn shape in the synthesized and final netlists, the placed, routed and final databases and the GDS | `make check-withdrawn`, `make check-withdrawn-layout` on clean-9's views |
| Outline | 1.6:1 at 52% starting utilization | 232.7 x 145.5 um, 1.599:1, 52.0% | place-3 |
| Line and branch coverage | 90% each | 100% of lines and branches | clean-9, whole sign-off run |
| Mutants | 85% and 70% | 100% drawn, 100% in control | clean-9, whole sign-off run |
| Scan chains | eight, shift through every one | all eight shift on the final netlist | `make scan-sim` on clean-9's 8_eco.v |
| Control outputs after reset | never unknown | known on the synthesized and final netlists | `make xprop-sim` on clean-9's views |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 | `make check-floorplan` (clean-9) |
| Equivalence, RTL match, structure, crossings, gate simulation | pass | pass on the final netlist | clean-9, whole sign-off run |
| Static IR drop | 3% per rail at 2.0 mW a macro | 1.66% (11.6 mV) on VSS, 1.30% on VDD, at 54.6 mW | clean-9, whole sign-off run |
| Clock port registers | within the clocks check's bar of the mean | clk within 21.1 ps of the mean at SS, hclk within 3.7 ps | clean-9, sign-off's clocks check and `make clock-report` |
| Macro clock lead | about 50 ps (finding 5) | 47.5 to 58.0 ps at FF (85.7 to 109.3 at SS) | clean-9, `make clock-report` |
| Router markers | none | none: the final layout passes the routing check | clean-9 |
| DRC, LVS, antennas | clean | DRC passes (the deck on 72 of 360 windows; 49,443 markers in 17 rules that stock blocks break too are not judged), LVS passes (metal traced to the cells' pins; the kit has no LVS deck), antennas not applicable (no antenna rules in the kit) | clean-9, whole sign-off run |

The macro's Liberty is the kit's typical-only placeholder view, so every
figure that rests on it is an estimate.

Sign-off times the design flat, as one level. The flat timing across a
hierarchy that the requirements ask of a partitioned design does not apply to
this single level, which has no partition.

## What is closed and what is open

Closed on clean-15 (commit d3c1a2d, `SIGNOFF PASS`), the design with
`setup_ready` gated by `rst_n` and the older credit decision: the same list
as below, with every project check passing on its 9_eco views.

Closed on clean-9 (release 1.1, `SIGNOFF PASS`): setup and hold at every
corner in both modes, register clock slew, slew, capacitance and fanout at
every pin, routing with no marker, fill, the GDS, the deck and LVS, static
IR drop and power, equivalence and gate simulation, the bench, coverage and
mutants, and every project check (scan shift and reset simulations on the
final netlist, withdrawn shapes on every view including the GDS, SLVT share,
feed points, floorplan and utilization, clock report, write latency into the
macros, and the bad case of each). The pending list holds no row. A `make
signoff` from an empty build folder at one commit ran in 2 h 37 min and
repeated the stages of earlier runs bit for bit. The clock rule's minimum
width with double spacing is a correction of the plan, written in the Plan's
section on the clock rule.

Open, with the best figures (none fails a check of the sign-off):

- Hold at FF is +3.3 ps in the block alone. Flat timing of a parent with the
  block's netlist and SPEF has not been run; a block's hold inside its parent
  can read a few picoseconds worse than alone.
- Slew margin: the worst pins read 317.6 ps at FF and 317.4 ps at SS against
  320 ps, 2.4 and 2.6 ps under the limit.
- Hold buffers: 5,220 in the final netlist against 2,903 in clean-4's:
  2,002 from the tree stage and 3,218 from the routed ECO, which starts
  from hold -69.3 ps at FF and repairs to a 12 ps margin (runs/Routing,
  Hold buffers by stage). The branch clock nets of some output slots run on
  M3 and M4 instead of M5 and M6, which makes their capture clocks late.
  The global router's layer assignment lowers a clock net's bottom layer to
  M4 or M3 for the whole net wherever one gcell edge on M5 and M6 lacks the
  two tracks that the tree's double spacing costs (trial grt-clock-1 on
  clean-8's tree stage: 34 of 326 non-leaf clock nets, 1,713 um on M2 to M4
  after the first route; runs/Clock tree). No fix is built yet.
- The macro clock lead is tuned at the fast corner (47.5 to 58.0 ps against
  about 50) and comes out at 85.7 to 109.3 ps at the slow one (Plan,
  Corrections to the plan).
- 96 `hclk` port registers (the counter copies that `ahb_rdata` reads) sit
  behind a clock gate against the plan; they are within 3.7 ps of the mean
  on clean-9 (Design review, open points).
- The specification's limits give the scan ports a budget in shift alone. The
  project adds its own func budget of half the chain clock's period.
- Release 1.1 takes and then drops an item held on the setup link at the
  first edge of `rst_n`, and its accept decision reads the credit count one
  edge late, which stalls some mixes under 256 bits an item. Both are
  mended in the RTL (Since release 1.1, above). The design with both mends
  has no finished layout, no release run and no hand-off views yet.
- The path from `rst_n` to `setup_ready` was the design's worst at SS on
  clean-15 (+8.3 ps), with four inverting stages of about 11 ps each between two
  port budgets that leave 65.2 ps.
- The threshold ECO's own session read -1,122.4 ps of setup after its
  swaps on clean-11, which its new extraction and sign-off did not repeat;
  the cause was not looked into.
- The mutant `!clear_start` stuck at 1 in `control.offer` survives. It lets
  one more item in at the edge after the core sees a CLEAR request, which the
  specification's 24-edge notice window allows (Verification, Not tested).
- The cell count is 67,154 at synthesis (66,998 at release 1.1) against the plan's estimate of about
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
calls it. It passed in 2,685 s on a clean clone of commit 284623a (the
credit mend and the reset's root buffer fixed beside its pin) with an empty
HOME, beside a `make signoff` run; the commits after it change records and
documents only.

## Full build and sign-off

```
make signoff
```

It rebuilds everything from a clean checkout to the hold ECO's GDS, then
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
the other nets' guides, then routes in the router's incremental mode on
those guides, each routing attempt in a session of its own
(flow/eco_finish.tcl). The other nets keep their wires, except those whose
wire ends on a gcell line inside one of their own pins, where the router
stops with DRT-1231 (a pin without an access point); those are routed again
with the changed nets (flow/eco_route.tcl). It repairs
slew, setup and hold in both modes on the final extraction with the margins
that the route takes away (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN in
flow/config.mk), so that one routed ECO serves where the runs up to clean-5
needed two. A whole route of every net stays as a setting
(`ECO_ROUTE_INCREMENTAL = 0` in flow/route.mk), and follows an incremental
attempt that stops with DRT-1231. The threshold ECO (8_eco,
flow/eco_threshold.tcl) then swaps the cells of the paths that the routed ECO
leaves within 8 ps of setup at SS to their SLVT twins, which differ only in
the threshold implant, and writes new views and a new extraction with no
wire changed; it stops if a twin's pins or metal differ or if hold falls
below zero. The hold ECO (9_eco, flow/eco_hold.tcl) repairs hold in both
modes to 6 ps on the threshold ECO's extraction, with func setup kept at 5
ps, and builds the reset gate's port cells (an inverter at each of `rst_n`
and `setup_ready`, the gate as a NOR2 of the inverted reset and the
inverted offer, and the reset's root buffer beside the pin), then routes
the changed nets as the routed ECO does. Its views are the final ones.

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

Each run that decided something has a row in runs/README.rst and a record
in runs/, with its commit, its stage times and what it left open.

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
to fail on a LEF with two pins swapped; on clean-9's views it passed, and
each of its six bad cases (two pins swapped, a pin missing, an obstruction
on M8, power pins on M9 alone, a SPEF missing a net, a power table missing
an instance) failed as it should. `make handoff` built every view from
clean-9's final database (681d26f, release 1.1) in 584 s, and `make
handoff-check` took 60 s. Its own timing read setup +10.3 ps at func SS and
hold +3.3 ps at FF in both modes, as sign-off did, and its own static drop
1.25% on VDD and 1.53% on VSS, against sign-off's 1.30% and 1.66%. The Integration notes
(doc/integration.rst) say what the parent must do with each view, and the
rebank note (doc/rebank.rst) carries the proof that no withdrawn macro shape
is left in any view.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| sim/ | Simulation models of the macro, the clock-gate cell and the reset gate |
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
