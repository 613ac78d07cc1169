# yarraman-eq

yarraman-eq is the upstream burst equalizer of a DOCSIS 2.0 headend receiver in IHP SG13G2 at 153.6 MHz. Each
lane equalizes one A-TDMA channel (QPSK to 64-QAM, 0.16 to 5.12 Msym/s) with an adaptive ingress notch, a 24-tap
T/2 feedforward equalizer and an 8-tap decision feedback equalizer, all adapted by LMS within one 30-cycle symbol,
and keeps the converged taps of 64 SIDs in four 256x64 SRAMs. A register port on its own clock gives the CMAC the
stored sets and the lane registers. The block is built with LANES = 2 (eight SRAMs, about 110,000 cells), in
three revisions: the base revision; the guard revision, which adds an impulse-noise guard by a functional ECO
on the base revision's routed database; and the hangover revision, which extends the guard to the symbol after
a guarded one by a change in metal alone, made with the guard revision's spare cells.

<img src="doc/img/layout.png" alt="routed layout" width="300">

The picture is the routed base layout of release 2.2, commit 4728672 (runs/033): the SRAM column on the east,
each lane's DFE in the larger lower channel of its two macro pairs, the two lane bands west of the column, the
west-edge demodulator pins and the north-edge register port and clocks.

## Targets and results

Release 2.2 mends the notch's gradient step, which left the stable region and climbed the error for a main tap
turned in phase behind a standing interferer. The regressor's places hold the nearest diagonal and the nearest
axis of the notch state on alternate symbols, a part of the regressor that is 0 adds no bias, and a step is
taken only inside bounds that keep abs(c) at most 1.062 (runs/033). The three revisions were laid out again on
the frozen outline, pins and grid. Release 2.2 is **not signed off**: a clean checkout of commit 4728672 was
built into an empty build folder by `make signoff`, whose fill timing stopped it before sign-off, and the base
sign-off run made on that build ends

```
SIGNOFF FAIL yarraman_eq (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, levels, faults, record
```

on 48 hold ends up to 0.032 ns short at the fast corner and two pins 0.056 ns over the slew limit in lane 1's
store. The guard and hangover runs fail on the same two checks, and the project's fill timing reads hold
0.041 ns short with the fill. The three misses stand in `signoff/pending`, and every run is in runs/033. The figures below come from those runs
unless a row names another run, and are the base revision's unless a row names another revision. Release 2.1
(commit 45aec7e, runs/032) is the last signed-off release and stays buildable from its commit.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Notch on a standing interferer | ends within about 0.1 rad, abs(c) below 16/15 after every step, mean error code below that with c held at 0, main taps turned by 45 degrees | model at STEP 0x4FC, twelve bursts: within 0.014 rad, abs(c) at most 1.000, mean code 1.09 to 1.36 against 2.83 to 4.13 held; `notch_standing` passes in the bench and fails on release 2.1's RTL | runs/033 | 4728672 |
| Notch tracking a CW interferer | ends within about 0.1 rad, abs(c) below 1, mean error code below the frozen notch's, main taps z[0], z[2], z[8] | `notch_track` and `notch_track_far` pass in the bench, and the model's generator holds their bounds | runs/032, runs/033 | 4728672 |
| Register write against the write-back | the written tap reads back as written | `store_race` passes | runs/032, runs/033 | 4728672 |
| Workload power, typical corner | at most 85.0 mW (release 2.0) | 82.98 mW | runs/033, sign-off | 4728672 |
| Main clock, slow corner (1.08 V, 125 C), extracted, 5% OCV, setup uncertainty 0.2 ns | 6.51 ns (153.6 MHz) | worst setup slack +0.170 ns over both modes; +0.135 ns with the fill as grounded metal | runs/033, sign-off and `make fill-timing` | 4728672 |
| Hold, hold uncertainty 50 ps, fast corner too | met | **missed: -0.032 ns at the fast corner, 48 ends; -0.041 ns with the fill, open** | runs/033, sign-off | 4728672 |
| Register-port clock, scan shift | 50 MHz each | met at the slow corner in both modes; scan shift shares the fast-corner hold miss | runs/033, sign-off | 4728672 |
| Port budgets | 2.3 ns in, 2.6 ns out, register port 9 ns | constraints pass the sign-off sdc and constrained groups; port-register skew 0.170 ns at most | runs/033, sign-off | 4728672 |
| Slew, capacitance, fanout | Liberty limits | **two pins of lane 1's store 0.056 ns over the slew limit at the slow corner (0.085 ns in the hangover revision), open** | runs/033, sign-off | 4728672 |
| Static IR drop | 3% a rail | 0.185% on the worse rail, from the chip's crossings | runs/033, sign-off | 4728672 |
| DRC, LVS | clean | clean on the filled GDS (the kit's main rules) | runs/033, sign-off | 4728672 |
| Metal density | the kit's density rules | every rule met but TM2.c (TopMetal2 is left to the chip) on all three revisions; Metal1 46.75%, Metal5 45.48%, TopMetal1 35.68% | runs/033, `make density` | 4728672 |
| Routing | no overflow, no router violation | 0 router, antenna and wiring faults; **the last global route overflows by 188 tracks (84 in release 2.0), open** | runs/033 | 4728672 |
| Outline | 1.3:1, 62% starting utilization, fixed at RTL freeze | 1,767.84 x 2,298.24 um (4,062,921 um2), unchanged; 62.99% of the mended netlist | runs/006, runs/033, sign-off goal | 4728672 |
| West edge pin order, north edge, layers | demodulator order, lane 0 north; Metal1 to TopMetal1 | floorplan check passes; pin order file unchanged; TopMetal2 free | `make check-floorplan`, runs/033 | 4728672 |
| Clock tree | macros about 1 ns early, fanout 8, leaves of 7 near the register controller | skew 0.234 ns slow by the clock check (0.351 ns by sign-off), widest fanout 8, 30 such leaves | `make check-clock`, runs/033 | 4728672 |
| Size | about 105,000 instances | 110,660 cells in the synthesized netlist (LANES = 2), cell area 2.01 mm2 | runs/033, sign-off | 4728672 |
| Lanes | 4 planned, 2 to 4 accepted | 2 (201,421 cells at 4) | runs/001 | 6448322 |
| Adaptation loop | 30 cycles | next error at frame cycle 21, notch bound check at 25, output at E + 32 | bench, all runs | 4728672 |
| Throughput, sustained run | two lanes at 5.12 Msym/s each (10.24 Msym/s) | 10.241 Msym/s | runs/033, sign-off | 4728672 |
| Symbol interval in a burst | at most 30 cycles | 30 | runs/033, sign-off | 4728672 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | coverage check passes; 90% of mutants and 90% of control mutants, the five older survivors | runs/033, sign-off | 4728672 |
| Scan | full scan, chains per lane, no chain across clocks | 9 chains, 13,532 flops with the spares, all shift | `make scan-shift`, runs/033 | 4728672 |
| Equivalence, four-state | routed netlist equal to the RTL; no unknown control output | proved (31 to 43 s); no unknown output after reset | `make equiv`, `make netlist-4state` | 4728672 |
| Guard revision: ECO bounds | at most 150 cells added and 1,500 moved; macros, pins and clock tree frozen | 93 added by the ECO stage (90 of the guard, 3 of its repair), 0 moved | runs/033 | 4728672 |
| Guard revision: timing, equivalence | the same targets; proved equal to the changed RTL | setup met; **hold -0.033 ns at the fast corner, 50 ends, open**; proved; 13 bench runs pass | runs/033, sign-off | 4728672 |
| Hand-off views | GDS, LEF abstract, timing model, west-edge pin order, all revisions | one folder a revision, held to the routed netlist by the views check; the small views committed under `views/` and held to the built ones by sign-off | `make check-views`, runs/033 | 4728672 |
| Hangover revision: metal-only change | functional change in metal and vias alone on the guard revision's routed database, with its spare cells | no cell added, removed, moved or resized; 35 nets rerouted | runs/033 | 4728672 |
| Hangover revision: timing, equivalence | the same targets; proved equal to the resynthesised patched RTL | setup met; **hold -0.033 ns at the fast corner, 49 ends, open**; proved; 21 bench runs pass, and each of its nine own runs fails on the guard revision | runs/033, sign-off | 4728672 |

## Release 1.0

Release 1.0 is the routed layout of commit 2385b53 in both revisions, with the hand-off views that `make views`
and `make guard-views` build from it. `signoff run --release` passes on both configurations, on that build
with the recorded figures of commit 6122914 (runs/015):

```
SIGNOFF PASS yarraman_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS yarraman_eq_guard: 31 passed; not applicable: rebuilt, levels, faults
```

The release carries one open item of the project's own, the global-route overflow below, which sign-off does
not judge.

## Release 1.1

Release 1.1 is the layout of commit 3a30fa1 in both revisions, on the frozen RTL, with the small views of both
revisions committed under `views/` and named under `[[rebuilt]]` in both sign-off configurations. The
clean-checkout run of `make signoff` at 4 threads wrote the figures of commit b1575bb, and the release runs
followed on the same build (runs/023):

```
SIGNOFF PASS yarraman_eq: 31 passed; not applicable: frozen, levels, faults
SIGNOFF PASS yarraman_eq_guard: 32 passed; not applicable: levels, faults
```

Since release 1.0 the layout carries 1,060 spare cells in 53 clusters for metal-only changes, and the flow
regroups a buffer that a repair moves out of its placement region. Each corner's views are extracted as
sign-off extracts, each timing model comes from its own corner's SPEF, and the views check times every port
through each model against the routed netlist. The filled layout is timed in a run of the project's own, and
the fill keeps clear of the nets of paths that it would bring within 0.1 ns of zero. Against release 1.0
(runs/023, "Before and after"):

| Item | Release 1.0 | Release 1.1 |
|---|---|---|
| Worst setup, base and guard, without fill | +0.296 / +0.270 ns | +0.270 / +0.175 ns |
| Worst hold, base and guard, without fill | +0.052 / +0.052 ns | +0.053 / +0.029 ns |
| Worst setup and hold with fill, base | not measured (estimate 0.20 ns lost) | +0.159 / +0.053 ns |
| The same, guard revision | not measured | +0.153 / +0.027 ns |
| Static IR drop, VDD / VSS | 0.27% / 0.13% | 0.16% / 0.08% |
| Power (workload, typical corner), base | 99.51 mW | 100.43 mW |
| Spare cells | none | 1,060 in 53 clusters, 1.0% of the cells |
| Last global route overflow | 165 tracks | 110 tracks |
| Views' port timing against the netlist, per corner | up to 0.61 ns more optimistic | never more optimistic, within 0.006 ns |
| LEF abstract and pin order, base against guard | not compared | equal |
| Buffers outside their group's region after a stage | not counted | none from the place stage on |
| Guard ECO | 94 added, 2 moved | 94 added, 4 moved by one site (sign-off's count, runs/027) |

The rails that would give the VDD strap in the macro keep-out its via stacks were tried and taken out,
because the stacks close the tracks that the store's nets need beside the macros and cost 0.25 ns of setup
(runs/019).

## Hangover revision and release 1.2

The hangover revision is specified in the interface specification, section "Hangover", and planned in the
plan, sections "Hangover revision" and "Metal-only change". Its RTL is `eco/hangover.patch` on the guard
revision's patch, and its ECO stage reads the change from the resynthesised netlist, maps it onto the spare
gates and wires it into one spare flop and five spare gates a lane, all within 81 um of the registers they
feed (runs/022). Its sign-off configuration freezes the guard revision's routed layout in its base layers,
ports, pins, pin order, outline and clock tree, and its views are committed under `views/hangover/`.

Release 1.2 delivers the three revisions. The clean-checkout run of `make signoff` at 4 threads and the release
runs of the three configurations on the same build pass (runs/024). The guard and hangover revisions' recording
runs were started by hand on that build with the recipe's own commands, after the machine ran out of memory
under a second job during the recipe's guard run:

```
SIGNOFF PASS yarraman_eq: 31 passed; not applicable: frozen, levels, faults
SIGNOFF PASS yarraman_eq_guard: 32 passed; not applicable: levels, faults
SIGNOFF PASS yarraman_eq_hangover: 32 passed; not applicable: levels, faults
```

## Release 1.3

Release 1.3 is the layout of commit 8d31656 in the three revisions. Since release 1.2 the guard revision's ECO
stage joins its new flops only to clock leaves whose loads are all flops. Two of them had joined a net of the
tree above the clock gates and took their clock 0.43 ns ahead of every other register, which set the guard
revision's worst hold path and its clock skew (runs/026). The hangover revision's metal-only change was made
again on the new guard database by the same script, with the same spares. Each event that the hangover meets
now has a bench run of its own, which fails on the guard revision by itself (runs/025).

The clean-checkout run of `make signoff` at 4 threads passed, and the release runs of the three configurations
followed on the same build, one at a time (runs/027):

```
SIGNOFF PASS yarraman_eq: 31 passed; not applicable: frozen, levels, faults
SIGNOFF PASS yarraman_eq_guard: 32 passed; not applicable: levels, faults
SIGNOFF PASS yarraman_eq_hangover: 32 passed; not applicable: levels, faults
```

| Item | Release 1.2 | Release 1.3 |
|---|---|---|
| Guard and hangover revisions, worst hold slack, without and with fill | +0.029 / +0.027 ns | +0.054 / +0.053 ns |
| Guard and hangover revisions, worst setup slack, without and with fill | +0.175 / +0.153 and +0.158 ns | +0.175 / +0.147 ns |
| Guard and hangover revisions, `clk` skew (sign-off, clock check) | 0.619, 0.601 ns | 0.203, 0.175 ns |
| Guard ECO, cells added and moved (sign-off) | 94, 4 | 95, 4 |
| Hangover revision's own bench runs | 1 | 9 |

## Release 2.0

Release 2.0 takes the workload power of each instance below the 85.0 mW that the chip's next tape-out allows
it, 15% below release 1.3. Sign-off's per-instance power of release 1.3 showed that 7,438 flops clocked
on every edge took 50.8 mW and their leaves 14.7 mW, mostly in the multiplier stages, the store's rare registers
and the controller's statistics (runs/028). Clock gates were planned on those groups, the plan was reviewed
(design review R26 to R30) and then built: 70 gates at two lanes, 160 in all. Each gate's enable is the load
condition that release 1.3's RTL wrote, proved by `make gating-proof`, and the multiplier's stage gates are held by
a bench assertion (runs/029). The layout keeps the frozen outline, pins and grid. The guard ECO and the hangover
change were made again on the new base by the same scripts.

```
SIGNOFF PASS yarraman_eq: 31 passed; not applicable: frozen, levels, faults
SIGNOFF PASS yarraman_eq_guard: 32 passed; not applicable: levels, faults
SIGNOFF PASS yarraman_eq_hangover: 32 passed; not applicable: levels, faults
```

These are the `--release` runs on the build of the clean checkout (runs/030). That run did not pass in one
piece: its guard run stopped when the build disk filled and was started again on the same build, and the
hangover revision was rebuilt from a later commit after its run failed on a fanout. The clean checkout of commit
61bd3f5 was then built in one piece by `make signoff`, once with `RECORD=--record` and once with
`RELEASE=--release` on the same build (runs/031). Every project check passed, the density check included, the
recording runs wrote `runs/signoff.csv` again byte for byte, and the release runs passed:

```
SIGNOFF PASS yarraman_eq: 31 passed; not applicable: frozen, levels, faults
SIGNOFF PASS yarraman_eq_guard: 32 passed; not applicable: levels, faults
SIGNOFF PASS yarraman_eq_hangover: 32 passed; not applicable: levels, faults
```

| Item | Release 1.3 | Release 2.0 |
|---|---|---|
| Workload power, base / guard / hangover | 100.43 / 100.59 / 100.60 mW | 78.67 / 78.82 / 78.82 mW |
| Registers (sequential, with the gates) | 56.54 mW | 38.24 mW |
| Clock network | 23.47 mW | 20.49 mW |
| Combinational logic | 20.39 mW | 19.90 mW |
| Flops on gated leaves, clock gates, clock buffers | 5,894, 90, 2,451 | 11,376, 160, 2,766 |
| Cells (synthesized), cell area | 107,441, 1.92 mm2 | 106,102, 1.95 mm2 |
| Setup, without / with fill, base | +0.270 / +0.159 ns | +0.280 / +0.177 ns |
| Hold, without / with fill, base | +0.053 / +0.053 ns | +0.023 / +0.029 ns |
| Setup and hold, guard | +0.175, +0.054 ns | +0.252, +0.023 ns |
| Clock skew, sign-off / clock check | 0.205 / 0.174 ns | 0.304 / 0.220 ns |
| Static IR drop, VDD | 0.159% | 0.165% |
| Last global route overflow | 110 tracks | 84 tracks |
| Guard ECO, cells added and moved (sign-off) | 95, 4 | 92, 1 (and 1 resized) |

## What is closed and what is open

Closed: the power budget (82.98 mW against 85.0 mW), the interface specification and the plan, the reference
model with its vectors, the RTL (frozen at commit 5d7550f, runs/006, and changed since by the repairs of
releases 2.0 to 2.2), the testbench, the constraints for `func` and `shift` with every exception tabled and
proved or asserted (the plan, section "Timing exceptions"), the flow from synthesis through scan, the clock
tree, routing, the ECO stage and the metal fill, the guard revision (its RTL patch in `eco/`, its model and
vectors, and the ECO stage on the routed database), the hangover revision (its patch, model, vectors, bench
runs and the metal-only ECO stage), and the hand-off views of the three revisions. On release 2.2 every
sign-off check passes but fast-corner hold and the slow-corner slew of two pins. The project's own checks pass
on the three revisions but the fill timing's hold: the floorplan and clock checks, the scan shift through all
nine chains, the four-state run of the routed netlist, the equivalence proof (31 to 43 s), the views check and
the density check. On every landing CI runs the flow through detailed routing, the guard revision's ECO and all
of these checks but the density and fill checks.

Open:

- Hold at the fast corner. Release 2.2 misses hold by up to 0.032 ns in the base revision (48 ends) and 0.033 ns
  in the guard and hangover revisions (50 and 49 ends), most of them scan hops in lane 0's control, notch and FFE, and by 0.041 ns
  with the fill. The closing ECO's repair met them within its 0.06 ns margin by the router's extraction
  (+0.018 ns) but found no room in the rows for more buffers, and sign-off's extraction reads them later. A
  trial that put a delay cell before each end left under the margin failed detailed placement (runs/033). The
  misses stand in `signoff/pending`.
- Slew. Two pins of lane 1's store are 0.056 to 0.085 ns over the slew limit at the slow corner in the three
  revisions, within it by the router's extraction (`signoff/pending`).
- Global-route overflow. The last global route before detailed routing, which gives the router its guides,
  overflows by 165 tracks on release 1.0, down from 344 (runs/013), by 110 on the release 1.1 layout and by 84 on
  release 2.0, by 432 on release 2.1, and by 188 on release 2.2, whose repair on global routes now aims at zero slack
  and resized 110 cells, where aimed at the extraction margin it resized 9,822 and left 239 (runs/033). Most of it lies at the tops of the DFE channel mouths. Detailed routing ends with no fault. It stands in
  `signoff/pending` under `global-route-overflow`, a key of the project's own.
- Hangover case runs in sign-off. Each event that a hangover meets has a run of its own, and each fails on the
  guard revision by itself (runs/025). Sign-off's bench takes twelve runs at most, so it runs three of the
  eight case runs with the mixed run, and the other five run in `make hangover-bench`, CI and `make signoff`.
  The `last` run passes on an RTL copy that keeps the hangover across a start tag, since the register holds
  nothing after such a burst. The `pending`, `abandoned`, `zero` and mixed runs fail that copy.
- Hand-off views. No chip-level run has read them. From release 1.1 each corner has its own SPEF, extracted as
  sign-off extracts, and each timing model comes from its own corner's SPEF. The views check times every port
  through each model against the routed netlist and fails beyond 0.02 ns, but leaves out `rst_n` and
  `reg_rst_n`, whose bound a model cannot hold (integration notes, "What has not been run").
- Fill and timing. Sign-off's extraction leaves the fill out, even from the database, so the project's own run
  times each filled layout with the fill as grounded metal, and the fill keeps clear of the nets of paths it
  would bring within 0.1 ns of zero (runs/018). The delivered SPEF and models are extracted without the fill.
- The VDD strap in the macro keep-out has via stacks only on the channel rows. Rails under it took the tracks
  of the store's nets and cost 0.25 ns of setup, so they were taken out again (runs/019).
- The kit's extra DRC rules were not run, as a release of over 10,000 cells leaves them out.
- Mutant survivors. Sign-off's draw leaves five survivors, the same five that release 1.3 left, which its
  proofs leave undecided within their time. Read against the RTL, none of them can change an output or a read:
  the FFE's tap saturation compare against 2^23 - 1 depends on bits 25 to 23 of the sum alone, so inverting bit 8
  changes nothing; FFE tap 15's `held_i` and the store's `capture_load` are reloaded before anything reads them
  after a reset; `k_i` reloaded on every edge takes the same value in the frame cycles that read it; and the
  `since_symbol` count is read only at a completing sample, at least 30 edges after the last frame start, when
  the count has reached its end with or without the stuck bit. Exploratory runs on sign-off's mutant bench
  (bursts at the shortest gap with the modulation changed on each, early samples at every offset, `rst_n` at
  every edge of a tap load, and taps loaded at full scale) caught none of the five, so no run was added. This
  is an argument from the RTL, not a proof. The bars are met (27 of 30, 18 of 20).
- Notch step. A tone of pi/8 rad a sample keeps the same phase error in both forms of the regressor (design
  review R39), and the axis form decides coarsely where the notch state is small (R45). Such tones settled in the
  model as other interferers did.
- Guard and hangover sign-off benches. Sign-off takes twelve runs at most, so the guard configuration leaves
  out `notch_standing` and the hangover configuration `notch_track`, `notch_track_far`, `notch_standing` and
  `store_race`, which `make guard-bench` and `make hangover-bench` run. The hangover configuration's mutant draw
  on release 2.2 kept only the older survivors.
- The guard ECO adds 45 cells a lane, so it fits the 150-cell bound at two lanes but would not at four.
- The repairs could move a placed buffer out of its placement region without changing its group (runs/007).
  From release 1.1 `join_regions` regroups such a buffer, and each stage counts those left outside (runs/020).
- Duplicated saturation functions across the RTL units could move into one package. The RTL is frozen, and this
  alone does not justify reopening the netlist.

## Hand-off views

`make views` and `make guard-views` build one folder for each revision, `build/views/` and
`build/guard/views/`, with every view that chip integration receives:

| File | View |
|---|---|
| `yarraman_eq.gds` | the layout with the kit's SRAMs merged and metal fill on Metal1 to TopMetal1 |
| `yarraman_eq.lef` | the LEF abstract: outline, pins, supply straps on TopMetal1, obstructions |
| `yarraman_eq_slow_func.lib`, `yarraman_eq_slow_shift.lib` | timing models at the slow corner (1.08 V, 125 C), functional and scan shift |
| `yarraman_eq_typical_func.lib`, `yarraman_eq_typical_shift.lib` | timing models at the typical corner (1.20 V, 25 C) |
| `yarraman_eq_fast_func.lib`, `yarraman_eq_fast_shift.lib` | timing models at the fast corner (1.32 V, -40 C) |
| `yarraman_eq.v` | the routed netlist |
| `yarraman_eq_slow.spef`, `yarraman_eq_typical.spef`, `yarraman_eq_fast.spef` | the routed parasitics of each corner (maximum, nominal and minimum RC), without fill |
| `yarraman_eq.func.sdc`, `yarraman_eq.shift.sdc` | the constraints of each mode as the routed layout reads them |
| `yarraman_eq.pins.csv` | the pin order: each signal pin with its edge, position and coordinates |

The SPEF files come from the kit's `IHP_rcx_patterns.rules`, the same rules file that sign-off reads, with the
capacitance scaled by 1.12 and 0.88 for the slow and fast corners as sign-off scales it. The LEF abstract, the
timing models, both SDC files and the pin order of each revision are also committed under `views/`. The integration notes say what the chip
must provide and what has not been run.

## Using it

The project needs the `signoff` command (the project's sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, the flow
platform in `$FLOW_HOME`, Verilator, Python 3, KLayout, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | the CI suite: model checks, vector regeneration, bench, the sign-off groups lock, design, bench and mutants, the flow through detailed routing, the constraint run on the placed DEF, the floorplan and clock checks, the scan shift and four-state runs and the equivalence proof of the routed netlist, sign-off's constraint, structure, routing, slack, bench, workload power and goal groups on the routed DEF, the hand-off views and their check, for the guard revision its bench, its ECO, its own checks and the same sign-off groups with the frozen check, and for the hangover revision its bench, the same for its metal-only change, and its run on the guard revision's RTL |
| `make signoff` | all three revisions from a clean checkout to the filled GDS and views, the project's own checks with the density check, then the whole sign-off run of each (`RECORD=--record` writes `runs/signoff.csv`, and a second call with `RELEASE=--release` on the same build adds the release bars, since sign-off takes the two only in separate runs) |
| `make final`, `make gds` | the routed database, DEF and netlist, and the filled GDS with the macros merged |
| `make views` | the hand-off views of the base revision in `build/views/` |
| `make guard`, `make guard-gds`, `make guard-views` | the guard revision: the ECO on the routed database, its filled GDS and its views, under `build/guard/` |
| `make guard-bench`, `make guard-checks` | the guard revision's bench runs on its patched RTL, and the equivalence, scan, four-state and clock checks on its netlist |
| `make hangover`, `make hangover-gds`, `make hangover-views`, `make hangover-checks`, `make hangover-wires` | the hangover revision: the metal-only change on the guard revision's routed database, its filled GDS and views, its equivalence, scan, four-state and clock checks, and the wire it added by layer, under `build/hangover/` |
| `make hangover-bench`, `make hangover-bench-4state`, `make hangover-bench-guard` | the hangover revision's bench runs on its patched RTL in both simulators, and its nine own runs on the guard revision's RTL, where each must fail |
| `make check-views`, `make guard-check-views`, `make hangover-check-views` | each revision's views against its routed netlist, DEF and filled GDS |
| `make fill-timing`, `make guard-fill-timing`, `make hangover-fill-timing` | each revision's filled layout timed at every corner and mode with the fill as grounded metal, failing on a negative slack |
| `make commit-views` | copies the three revisions' small views into `views/` for committing |
| `make density`, `make guard-density` | each revision's filled GDS against the kit's density rules, all but TopMetal2's |
| `make check-floorplan`, `make check-clock` | utilization, outline, keep-outs, pins, macros and chains; skew, insertion delay, the macros' early clock and the tree's fanout |
| `make mouth-demand` | the nets that cross each channel mouth, by class, against its horizontal tracks, on the clock-tree DEF |
| `make report-clocks`, `make guard-report-clocks` | each clock's arrival at the registers and at the SRAMs at the slow, typical and fast corners, as the table of the integration notes |
| `make scan-shift`, `make netlist-4state`, `make equiv` | shift through every chain, the four-state run of the routed netlist, and its proof against the RTL |
| `make report-exceptions` | the endpoints that each exception of the constraints covers in `func` and `shift`, by register group, on the routed netlist |
| `make bench`, `make bench-4state` | the twelve bench runs in Verilator and in the four-state simulator |
| `make cases` | regenerates `tests/cases/` from the model |

Documents: [doc/spec.rst](doc/spec.rst) (the plan), [doc/interface.rst](doc/interface.rst) (ports, registers,
arithmetic), [doc/integration.rst](doc/integration.rst), [doc/design_review.rst](doc/design_review.rst), and the
run records in [runs/](runs/).
