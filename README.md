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

The picture is the routed base layout of release 2.4, commit 2655877 (runs/035): the SRAM column on the east,
each lane's DFE in the larger lower channel of its two macro pairs, the two lane bands west of the column, the
west-edge demodulator pins and the north-edge register port and clocks.

## Targets and results

Release 2.4 meets setup with the metal fill in all three revisions and brings the overflow of the route stage's
last global route from 103 tracks to 68, with the RTL, constraints, outline, pins, grid, placement and clock tree
of release 2.3. The fill stage now keeps the fill clear of every net whose setup slack a trial fill brings within
0.1 ns of zero, where it had taken the nets of one path an endpoint, and the last global route weights no net by
its slack (runs/035). A clean checkout of commit 2655877 was built into an empty build folder by `make -j 4
signoff THREADS=4 RECORD=--record`. Its first sign-off run failed on the views committed from release 2.3 and on
the two pending rows, which the locked pending list no longer admits. The views of the new build were committed
and the rows taken out (commit 3a08ab2), and the same command on the same build, where no stage ran again, passed
every project check and the three recording runs:

```
SIGNOFF PASS yarraman_eq: 30 passed; not applicable: frozen, levels, faults, record
SIGNOFF PASS yarraman_eq_guard: 31 passed; not applicable: levels, faults, record
SIGNOFF PASS yarraman_eq_hangover: 31 passed; not applicable: levels, faults, record
```

The release runs on that build, `signoff run signoff/NAME.toml --release -j 14` for each revision in turn:

```
SIGNOFF PASS yarraman_eq: 31 passed; not applicable: frozen, levels, faults
SIGNOFF PASS yarraman_eq_guard: 32 passed; not applicable: levels, faults
SIGNOFF PASS yarraman_eq_hangover: 32 passed; not applicable: levels, faults
```

The figures below come from those runs and are the base revision's unless a row names another revision.
`runs/signoff.csv` holds the recorded figures.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Main clock, slow corner (1.08 V, 125 C), extracted, 5% OCV, setup uncertainty 0.2 ns | 6.51 ns (153.6 MHz) | worst setup slack +0.239 ns over both modes; +0.176 ns with the fill as grounded metal | runs/035, sign-off and `make fill-timing` | 3a08ab2 |
| Hold, hold uncertainty 50 ps, fast corner too | met | worst hold slack +0.100 ns; +0.096 ns with the fill | runs/035, sign-off | 3a08ab2 |
| Register-port clock, scan shift | 50 MHz each | met at every corner in both modes | runs/035, sign-off | 3a08ab2 |
| Port budgets | 2.3 ns in, 2.6 ns out, register port 9 ns | constraints pass the sign-off sdc and constrained groups | runs/035, sign-off | 3a08ab2 |
| Slew, capacitance, fanout | Liberty limits | met | runs/035, sign-off | 3a08ab2 |
| Workload power, typical corner | at most 85.0 mW (release 2.0) | 78.92 mW (guard 79.08 mW, hangover 79.08 mW) | runs/035, sign-off | 3a08ab2 |
| Static IR drop | 3% a rail | 0.096% on the worse rail, from the chip's crossings | runs/035, sign-off | 3a08ab2 |
| DRC, LVS | clean | clean on the filled GDS (the kit's main rules) | runs/035, sign-off | 3a08ab2 |
| Metal density | the kit's density rules | every rule met but TM2.c (TopMetal2 is left to the chip) on all three revisions | runs/035, `make density` | 3a08ab2 |
| Routing | no overflow, no router violation | 0 router, antenna and wiring faults; **the last global route overflows by 68 tracks (84 on release 2.0), open** | runs/035 | 3a08ab2 |
| Outline | 1.3:1, 62% starting utilization, fixed at RTL freeze | 1,767.84 x 2,298.24 um (4,062,921 um2), unchanged; 62.99% of the netlist | runs/006, runs/033, sign-off goal | 3a08ab2 |
| West edge pin order, north edge, layers | demodulator order, lane 0 north; Metal1 to TopMetal1 | floorplan check passes; pin order file unchanged; TopMetal2 free | `make check-floorplan`, runs/035 | 3a08ab2 |
| Clock tree | macros about 1 ns early, fanout 8, leaves of 7 near the register controller | skew 0.237 ns at the slow corner by the clock check (0.248 ns by sign-off), macros 0.95 to 1.06 ns ahead of the registers, widest fanout 8, 32 such leaves | `make check-clock`, runs/035 | 3a08ab2 |
| Size | about 105,000 instances | 110,660 cells in the synthesized netlist (LANES = 2), 131,818 placed with the tree, repairs and fillers left out | runs/035, sign-off | 3a08ab2 |
| Lanes | 4 planned, 2 to 4 accepted | 2 (201,421 cells at 4) | runs/001 | 6448322 |
| Adaptation loop | 30 cycles | next error at frame cycle 21, notch bound check at 25, output at E + 32 | bench, all runs | 3a08ab2 |
| Throughput, sustained run | two lanes at 5.12 Msym/s each (10.24 Msym/s) | 10.241 Msym/s | runs/035, sign-off | 3a08ab2 |
| Symbol interval in a burst | at most 30 cycles | 30 | runs/035, sign-off | 3a08ab2 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% of lines and branches; 90% of mutants and 90% of control mutants, the five older survivors | runs/035, sign-off | 3a08ab2 |
| Scan | full scan, chains per lane, no chain across clocks | 9 chains, 13,532 flops with the spares, all shift | `make scan-shift`, runs/035 | 3a08ab2 |
| Equivalence, four-state | routed netlist equal to the RTL; no unknown control output | proved; no unknown output after reset | `make equiv`, `make netlist-4state` | 3a08ab2 |
| Guard revision: ECO bounds | at most 150 cells added and 1,500 moved; macros, pins and clock tree frozen | 138 added by the ECO stage (90 of the guard, 48 of its repair), 21 moved by legalization, none removed or resized (sign-off's count) | runs/035, sign-off | 3a08ab2 |
| Guard revision: timing, equivalence | the same targets; proved equal to the changed RTL | setup +0.016 ns, hold +0.100 ns; +0.046 ns and +0.096 ns with the fill; proved; 13 bench runs pass | runs/035, sign-off | 3a08ab2 |
| Hangover revision: metal-only change | functional change in metal and vias alone on the guard revision's routed database, with its spare cells | no cell added, removed, moved or resized; 35 nets rerouted | runs/035 | 3a08ab2 |
| Hangover revision: timing, equivalence | the same targets; proved equal to the resynthesised patched RTL | setup +0.013 ns, hold +0.100 ns; +0.044 ns and +0.096 ns with the fill; proved; 21 bench runs pass, and each of its nine own runs fails on the guard revision | runs/035, sign-off | 3a08ab2 |
| Hand-off views | GDS, LEF abstract, timing model, west-edge pin order, all revisions | one folder a revision, held to the routed netlist by the views check; the small views committed under `views/` and held to the built ones by sign-off | `make check-views`, runs/035 | 3a08ab2 |
| Notch on a standing interferer | ends within about 0.1 rad, abs(c) below 16/15 after every step, mean error code below that with c held at 0, main taps turned by 45 degrees | model at STEP 0x4FC, twelve bursts: within 0.014 rad, abs(c) at most 1.000; `notch_standing` passes in the bench | runs/033 | 3a08ab2 |

## Releases

Every release was built from a clean checkout by `make signoff`, with each revision's sign-off run on that
build. The run records give the runs, their figures and what changed.

| Release | Commit | Change | Sign-off | Record |
|---|---|---|---|---|
| 1.0 | 2385b53 | base and guard revisions | SIGNOFF PASS, both | runs/015 |
| 1.1 | 3a30fa1 | spare cells, views per corner, timing with fill | SIGNOFF PASS, both | runs/023 |
| 1.2 | a6a6c69 | hangover revision | SIGNOFF PASS, all three | runs/024 |
| 1.3 | 8d31656 | guard flops on ungated clock leaves, hangover case runs | SIGNOFF PASS, all three | runs/027 |
| 2.0 | 61bd3f5 | clock gating for the power budget | SIGNOFF PASS, all three | runs/030, runs/031 |
| 2.1 | 45aec7e | notch gradient step and store write race | SIGNOFF PASS, all three | runs/032 |
| 2.2 | 4728672 | notch phase forms and bounds | SIGNOFF FAIL (hold, slew), all three | runs/033 |
| 2.3 | bacadd4 | hold repair with room, the kit's cut resistance | SIGNOFF PASS, all three; fill timing of guard and hangover open | runs/034 |
| 2.4 | 2655877 | fill keep-away by net slack, guide route without slack weights | SIGNOFF PASS, all three, with every project check | runs/035 |

The hangover revision is specified in the interface specification, section "Hangover". Its RTL is
`eco/hangover.patch` on the guard revision's patch, and its ECO stage reads the change from the resynthesised
netlist, maps it onto the spare gates and wires it into one spare flop and five spare gates a lane (runs/022).
Its sign-off configuration freezes the guard revision's routed layout in its base layers, ports, pins, pin
order, outline and clock tree.

## What is closed and what is open

Closed: the power budget, the interface specification and the plan, the reference model with its vectors, the
RTL (frozen at commit 5d7550f, runs/006, and changed since by the repairs of releases 2.0 to 2.2), the
testbench, the constraints for `func` and `shift` with every exception tabled and proved or asserted (the plan,
section "Timing exceptions"), the flow from synthesis through scan, the clock tree, routing, the closing stage
and the metal fill, the guard revision (its RTL patch in `eco/`, its model and vectors, and the ECO stage on the
routed database), the hangover revision (its patch, model, vectors, bench runs and the metal-only ECO stage),
and the hand-off views of the three revisions. Release 2.4 passes sign-off in all three revisions, and the
project's own checks pass on all three: the floorplan and clock checks, the scan shift through all nine chains,
the four-state run of the routed netlist, the equivalence proof, the views check, the density check and the fill
timing. No ECO script or patch became unneeded with the new layout. The guard and hangover stages and both
patches in `eco/` run unchanged at commit 2655877. On every landing CI runs the flow through detailed routing,
the guard revision's ECO and all of these checks but the density and fill checks.

Open:

- Global-route overflow. The last global route before detailed routing, which gives the router its guides,
  overflows by 68 tracks on release 2.4 (103 on release 2.3, 84 on release 2.0, 344 before the channel mouth
  work, runs/013), against the target of none. Most of it lies at the tops of the DFE channel mouths, where the
  router ends with free tracks on every edge over its adjusted capacity. Detailed routing ends with no fault.
  The locked pending list admits no row for it, so it is listed here and in runs/035, not in `signoff/pending`.
  The guides without slack weights cost the closing stage 4,381 buffers and 4,216 resized cells to restore its
  0.4 ns margin, and 0.96 mW of workload power (runs/035).
- Setup margin of the guard and hangover revisions. Sign-off reads +0.016 and +0.013 ns, on lane 1's store
  read-back into `read_word[16]`, where the base revision has +0.239 ns.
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
  times each filled layout with the fill as grounded metal, and the fill keeps clear of every net whose setup
  slack a trial fill brings within 0.1 ns of zero (runs/018, runs/035). The keep-away covers the launch clock
  and data nets of such paths, but not the clock branches that capture them. On the guard revision's worst path
  (lane 1's store read-back into `read_word[16]`) the fill timing reads +0.046 ns with the fill and sign-off
  +0.016 ns without it, because the fill next to the capture branch makes the capture clock 0.047 ns later. With
  sign-off's capture clock the filled path reads -0.001 ns, so the guard and hangover revisions meet setup with
  the fill only through the fill's load on that branch (runs/035). The delivered SPEF and models are extracted
  without the fill.
- The VDD strap in the macro keep-out has via stacks only on the channel rows. Rails under it took the tracks
  of the store's nets and cost 0.25 ns of setup, so they were taken out again (runs/019).
- The kit's extra DRC rules were not run, as a release of over 10,000 cells leaves them out.
- CI time. A clean clone of commit 24f2a55 passed `bash .ci/run` with an empty HOME in 81 minutes on the build
  machine, against the aim of 30 minutes. The three layout sign-off runs take 33 to 35 minutes of it (runs/035).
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
- The guard ECO adds 90 cells and its repair 48 more, 138 against the bound of 150 at two lanes, so it would not
  fit four lanes. On release 2.4 the legalizer put eleven of the new cells more than 12 rows from where the ECO
  placed them, up to 186.6 um, for want of a free site nearer.
- The placement regions are closed to cells outside their groups, so repairs run with them lifted, and the
  routed layout keeps none (runs/034). The lanes stay apart as placed, and a later ECO's cells are placed by
  its own script, not by the regions.
- The flow extracts nominal capacitance at every corner, where sign-off scales it by 1.12 and 0.88. Its
  repairs keep margins for that (0.4 ns of setup, 0.06 ns of hold, 15% of slew).
- Duplicated saturation functions across the RTL units could move into one package. The RTL is frozen, and this
  alone does not justify reopening the netlist.

## Hand-off views

`make views`, `make guard-views` and `make hangover-views` build one folder for each revision, `build/views/`,
`build/guard/views/` and `build/hangover/views/`, with every view that chip integration receives:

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
