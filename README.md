# yarraman-eq

yarraman-eq is the upstream burst equalizer of a DOCSIS 2.0 headend receiver in IHP SG13G2 at 153.6 MHz. Each
lane equalizes one A-TDMA channel (QPSK to 64-QAM, 0.16 to 5.12 Msym/s) with an adaptive ingress notch, a 24-tap
T/2 feedforward equalizer and an 8-tap decision feedback equalizer, all adapted by LMS within one 30-cycle symbol,
and keeps the converged taps of 64 SIDs in four 256x64 SRAMs. A register port on its own clock gives the CMAC the
stored sets and the lane registers. The block is built with LANES = 2 (eight SRAMs, about 107,000 cells), in
two revisions: the base revision, and the guard revision, which adds an impulse-noise guard by a functional ECO
on the base revision's routed database.

<img src="doc/img/layout.png" alt="routed layout" width="300">

The picture is the routed base layout of commit 2385b53 (runs/014): the SRAM column on the east, each lane's
DFE in the larger lower channel of its two macro pairs, the two lane bands west of the column, the west-edge
demodulator pins and the north-edge register port and clocks.

## Targets and results

Both revisions are **signed off**: the clean-checkout run of `make signoff` on commit 2385b53 ends in SIGNOFF PASS
for each (runs/014), and so do the release runs of both configurations (runs/015). One item of the project's
own stays open, the global-route overflow. Figures come from the runs named, on the commit in the last column,
and are the base revision's unless a row names the guard revision. The block is one level, so its flat timing is sign-off's own.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Main clock, slow corner (1.08 V, 125 C), extracted, 5% OCV, setup uncertainty 0.2 ns | 6.51 ns (153.6 MHz) | worst setup slack +0.296 ns over both modes, recovery met | runs/014, sign-off | 2385b53 |
| Hold, hold uncertainty 50 ps, fast corner too | met | worst hold slack +0.052 ns over every corner and mode | runs/014, sign-off | 2385b53 |
| Register-port clock, scan shift | 50 MHz each | met in both modes | runs/014, sign-off | 2385b53 |
| Port budgets | 2.3 ns in, 2.6 ns out, register port 9 ns | constraints pass the sign-off sdc and constrained groups | runs/014, sign-off | 2385b53 |
| Slew, capacitance, fanout | Liberty limits | no pin over a limit | runs/014, sign-off | 2385b53 |
| Static IR drop | 3% a rail | 0.27% on the worse rail, from the chip's crossings | runs/014, sign-off | 2385b53 |
| DRC, LVS | clean | clean on the filled GDS (the kit's main rules) | runs/014, sign-off | 2385b53 |
| Metal density | the kit's density rules | Metal1 to Metal5 filled to 41.5 to 47.2%, TopMetal1 to 35.8%; only TM2.c broken, since TopMetal2 is left to the chip | runs/012, `make density` | 2385b53 |
| Routing | no overflow, no router violation | 0 router, antenna and wiring faults; **the last global route still overflows by 165 tracks, open** | runs/013 | 2385b53 |
| Outline | 1.3:1, 62% starting utilization, fixed at RTL freeze | 1,767.84 x 2,298.24 um (4,062,921 um2), 62.01%, fixed | runs/006, sign-off goal | 2385b53 |
| West edge pin order, north edge, layers | demodulator order, lane 0 north; Metal1 to TopMetal1 | floorplan check passes; TopMetal2 free | `make check-floorplan` | 2385b53 |
| Clock tree | macros about 1 ns early, fanout 8, leaves of 7 near the register controller | macros 1.00 to 1.06 ns early, skew 0.22 ns (slow), widest fanout 8, 26 such leaves | `make check-clock` | 2385b53 |
| Size | about 105,000 instances | 107,433 cells in the synthesized netlist (LANES = 2) | runs/014, sign-off | 2385b53 |
| Lanes | 4 planned, 2 to 4 accepted | 2 (201,421 cells at 4) | runs/001 | 6448322 |
| Adaptation loop | 30 cycles | next error at frame cycle 21, output at E + 32 | bench, all runs | 2385b53 |
| Throughput, sustained run | two lanes at 5.12 Msym/s each (10.24 Msym/s) | 10.241 Msym/s | runs/014, sign-off | 2385b53 |
| Symbol interval in a burst | at most 30 cycles | 30 | runs/014, sign-off | 2385b53 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.68% and 99.70%; 26 of 30 and 17 of 20 | runs/014, sign-off | 2385b53 |
| Scan | full scan, chains per lane, no chain across clocks | 9 chains of 87 to 1,653 flops, all shift | `make scan-shift` | 2385b53 |
| Equivalence, four-state | routed netlist equal to the RTL; no unknown control output | proved; no unknown output after reset | `make equiv`, `make netlist-4state` | 2385b53 |
| Power (workload, typical corner) | none given | 99.51 mW | runs/014, sign-off | 2385b53 |
| Guard revision: ECO bounds | at most 150 cells added and 1,500 moved; macros, pins and clock tree frozen | 94 added (90 of the guard, 4 repair buffers), 2 moved by under 1 um; frozen check passes, 16 new flops on existing leaves | runs/014, sign-off | 2385b53 |
| Guard revision: timing, equivalence | the same targets; proved equal to the changed RTL | setup +0.270 ns, hold +0.052 ns; proved; 9 bench runs pass | runs/014, sign-off | 2385b53 |
| Hand-off views | GDS, LEF abstract, timing model, west-edge pin order, both revisions | one folder a revision, held to its layout by the views check; sign-off reads none | `make check-views` | 2385b53 |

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

## What is closed and what is open

Closed: the interface specification and the plan, the reference model with its vectors, the RTL (frozen at
commit 5d7550f, runs/006), the testbench, the constraints for `func` and `shift` with every exception tabled
and proved or asserted (the plan, section "Timing exceptions"), the flow from synthesis through scan, the clock
tree, routing, the ECO stage and the metal fill, the guard revision (its RTL patch in `eco/`, its model and
vectors, and the ECO stage on the routed database), and the hand-off views of both revisions. Every sign-off
check that applies passes on both routed layouts. The project's own checks pass on both revisions: the
floorplan and clock checks, the scan shift through all nine chains, the four-state run of the routed netlist,
the equivalence proof (about 25 s, runs/011), the views check and the density check. On every landing CI runs the
flow through detailed routing, the guard revision's ECO and all of these checks but the density check.

Open:

- Global-route overflow. The last global route before detailed routing, which gives the router its guides,
  overflows by 165 tracks, down from 344 (runs/013). Most of it lies in lane 0's logic below the top of the
  DFE channel's mouth, one or two tracks over a gcell. Detailed routing ends with no fault. It stands in
  `signoff/pending` under `global-route-overflow`, a key of the project's own.
- Hand-off views. No chip-level run has read them, and no sign-off check reads them. The views check holds
  each revision's views to its own layout, but does not compare the two revisions' views with each other. The
  views' SPEF and timing models come from the layout tool's extraction with the same rules file that sign-off
  reads, but that extraction reads the worst setup about 0.12 ns better than sign-off's (runs/012). The views
  also count the `clk` port budgets from a register that arrives up to 0.03 ns after the mean (integration
  notes, "What has not been run").
- Fill and timing. Timing was extracted without the fill. An estimate with grounded fill takes about 0.20 ns
  of setup and 0.01 ns of hold, which the slacks above cover with about 0.1 ns to spare (runs/012). No sign-off
  run has extracted the fill. Activ and GatPoly meet their density rules without fill, Activ by 0.8 points.
- The kit's extra DRC rules were not run, as a release of over 10,000 cells leaves them out.
- The guard ECO adds 45 cells a lane, so it fits the 150-cell bound at two lanes but would not at four.
- The repairs can move a placed buffer out of its placement region without changing its group, and the
  legalizer then pulls it back, which is what broke run F's reset tree (runs/007). The committed flow moves
  such buffers by at most 62 um, but the hazard stays in `join_regions`.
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
| `yarraman_eq.spef` | the routed parasitics at nominal RC, without fill |
| `yarraman_eq.func.sdc`, `yarraman_eq.shift.sdc` | the constraints of each mode as the routed layout reads them |
| `yarraman_eq.pins.csv` | the pin order: each signal pin with its edge, position and coordinates |

The SPEF comes from the kit's `IHP_rcx_patterns.rules`, the same rules file that sign-off reads. Sign-off
scales its capacitance by 1.12 and 0.88 for the slow and fast corners. The integration notes say what the chip
must provide and what has not been run.

## Using it

The project needs the `signoff` command (the project's sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, the flow
platform in `$FLOW_HOME`, Verilator, Python 3, KLayout, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | the CI suite: model checks, vector regeneration, bench, the sign-off groups lock, design, bench and mutants, the flow through detailed routing, the constraint run on the placed DEF, the floorplan and clock checks, the scan shift and four-state runs and the equivalence proof of the routed netlist, sign-off's constraint, structure, routing, slack, bench and goal groups on the routed DEF, the hand-off views and their check, and for the guard revision its bench, its ECO, its own checks and the same sign-off groups with the frozen check |
| `make signoff` | both revisions from a clean checkout to the filled GDS and views, the project's own checks, then the whole sign-off run of each (`RECORD=--record` writes `runs/signoff.csv`, `RELEASE=--release` adds the release bars) |
| `make final`, `make gds` | the routed database, DEF and netlist, and the filled GDS with the macros merged |
| `make views` | the hand-off views of the base revision in `build/views/` |
| `make guard`, `make guard-gds`, `make guard-views` | the guard revision: the ECO on the routed database, its filled GDS and its views, under `build/guard/` |
| `make guard-bench`, `make guard-checks` | the guard revision's bench runs on its patched RTL, and the equivalence, scan, four-state and clock checks on its netlist |
| `make check-views`, `make guard-check-views` | each revision's views against its routed netlist, DEF and filled GDS |
| `make density`, `make guard-density` | each revision's filled GDS against the kit's density rules, all but TopMetal2's |
| `make check-floorplan`, `make check-clock` | utilization, outline, keep-outs, pins, macros and chains; skew, insertion delay, the macros' early clock and the tree's fanout |
| `make mouth-demand` | the nets that cross each channel mouth, by class, against its horizontal tracks, on the clock-tree DEF |
| `make report-clocks`, `make guard-report-clocks` | each clock's arrival at the registers and at the SRAMs at the slow, typical and fast corners, as the table of the integration notes |
| `make scan-shift`, `make netlist-4state`, `make equiv` | shift through every chain, the four-state run of the routed netlist, and its proof against the RTL |
| `make report-exceptions` | the endpoints that each exception of the constraints covers in `func` and `shift`, by register group, on the routed netlist |
| `make bench`, `make bench-4state` | the eight bench runs in Verilator and in the four-state simulator |
| `make cases` | regenerates `tests/cases/` from the model |

Documents: [doc/spec.rst](doc/spec.rst) (the plan), [doc/interface.rst](doc/interface.rst) (ports, registers,
arithmetic), [doc/integration.rst](doc/integration.rst), [doc/design_review.rst](doc/design_review.rst), and the
run records in [runs/](runs/).
