# yarraman-eq

yarraman-eq is the upstream burst equalizer of a DOCSIS 2.0 headend receiver in IHP SG13G2 at 153.6 MHz. Each
lane equalizes one A-TDMA channel (QPSK to 64-QAM, 0.16 to 5.12 Msym/s) with an adaptive ingress notch, a 24-tap
T/2 feedforward equalizer and an 8-tap decision feedback equalizer, all adapted by LMS within one 30-cycle symbol,
and keeps the converged taps of 64 SIDs in four 256x64 SRAMs. A register port on its own clock gives the CMAC the
stored sets and the lane registers. The block is built with LANES = 2 (eight SRAMs, about 107,000 cells), in
two revisions: the base revision, and the guard revision, which adds an impulse-noise guard by a functional ECO
on the base revision's routed database.

<img src="doc/img/layout.png" alt="routed layout" width="300">

The picture is the routed base layout of commit 9c9adcc (run G of runs/007), which later commits rebuild with the same sign-off figures: the SRAM column on the east, each
lane's DFE in the larger lower channel of its two macro pairs, the two lane bands west of the column, the
west-edge demodulator pins and the north-edge register port and clocks.

## Targets and results

The block is **not signed off**: the sign-off runs of both revisions end in SIGNOFF OPEN, each with the
throughput goal listed in `signoff/pending` as its one open item. Figures come from the runs named, on the commit
in the last column, and are the base revision's unless a row names the guard revision. The block is one level,
so its flat timing is sign-off's own.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Main clock, slow corner (1.08 V, 125 C), extracted, 5% OCV, setup uncertainty 0.2 ns | 6.51 ns (153.6 MHz) | worst setup slack +0.231 ns over both modes, recovery met | runs/008, sign-off | 293a191 |
| Hold, hold uncertainty 50 ps, fast corner too | met | worst hold slack +0.050 ns over every corner and mode | runs/008, sign-off | 293a191 |
| Register-port clock, scan shift | 50 MHz each | met in both modes | runs/008, sign-off | 293a191 |
| Port budgets | 2.3 ns in, 2.6 ns out, register port 9 ns | constraints pass the sign-off sdc and constrained groups | runs/008, sign-off | 293a191 |
| Slew, capacitance, fanout | Liberty limits | no pin over a limit | runs/008, sign-off | 293a191 |
| Static IR drop | 3% a rail | VDD 0.11%, VSS 0.13% from the chip's crossings | runs/008, sign-off | 293a191 |
| DRC, LVS | clean | clean (the kit's main rules) | runs/008, sign-off | 293a191 |
| Routing | no overflow, no router violation | 0 router, antenna and wiring faults; **the last global route still overflows by 344 tracks, open** | runs/010 | 9c9adcc |
| Outline | 1.3:1, 62% starting utilization, fixed at RTL freeze | 1,767.84 x 2,298.24 um (4.06 mm2), 62.01%, fixed | runs/006-rtl-freeze.rst | 5d7550f |
| West edge pin order, north edge, layers | demodulator order, lane 0 north; Metal1 to TopMetal1 | floorplan check passes; TopMetal2 free | `make check-floorplan` | 9c9adcc |
| Clock tree | macros about 1 ns early, fanout 8, leaves of 7 near the register controller | macros 0.85 to 1.01 ns early, skew 0.49 ns (slow), widest fanout 8, 28 such leaves | `make check-clock` | 9c9adcc |
| Size | about 105,000 instances | 107,441 cells (LANES = 2) | runs/006 | 5d7550f |
| Lanes | 4 planned, 2 to 4 accepted | 2 (201,421 cells at 4) | runs/001-trial-synthesis.rst | 6448322 |
| Adaptation loop | 30 cycles | next error at frame cycle 21, output at E + 32 | bench, all runs | 9c9adcc |
| Throughput, sustained run | two lanes at 5.12 Msym/s each (10.24 Msym/s) | 10.24 Msym/s (sign-off figure 10.241) | runs/008, sign-off | 293a191 |
| Symbol interval in a burst | at most 30 cycles | 30 | bench workload | 9c9adcc |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.68% and 99.70%; 26 of 30 and 17 of 20 | runs/008, sign-off | 293a191 |
| Scan | full scan, chains per lane, no chain across clocks | 9 chains of 87 to 1,653 flops, all shift | `make scan-shift` | 9c9adcc |
| Equivalence, four-state | routed netlist equal to the RTL; no unknown control output | proved (21 to 28 s on 3 threads, runs/011); no unknown output after reset | `make equiv`, `make netlist-4state` | 09de47a |
| Power (workload, typical corner) | none given | 99.83 mW | runs/008, sign-off | 293a191 |
| Guard revision: ECO bounds | at most 150 cells added and 1,500 moved; macros, pins and clock tree frozen | 84 added, none moved or resized; frozen check passes, 16 new flops on existing leaves | runs/008, sign-off | 293a191 |
| Guard revision: timing, equivalence | the same targets; proved equal to the changed RTL | setup +0.221 ns, hold +0.050 ns; proved; 9 bench runs pass | runs/008, sign-off | 293a191 |
| Hand-off views | GDS, LEF abstract, timing model, west-edge pin order, both revisions | built by `make views` and `make guard-views`; held to each revision's layout by the views check (pins, outline, each corner's own delays, port arcs, pin order); sign-off reads none | `make check-views` | 293a191 |

## What is closed and what is open

The last whole sign-off run (`make signoff` on the tree of commit 293a191) ends in **SIGNOFF OPEN** for both
revisions: 28 checks pass for the base revision and 29 for the guard revision (the frozen check besides), and the
one open item of each is the throughput goal. The block is therefore not signed off.

Closed: the interface specification and the plan, the reference model with its vectors, the RTL (frozen at
commit 5d7550f, runs/006), the testbench, the constraints for `func` and `shift`, and the flow from synthesis
through scan, the clock tree, routing, an ECO stage for the last violations and the GDS, the guard revision
(its RTL patch in `eco/`, the model and vectors for both revisions, and the ECO stage on the routed database),
and the hand-off views of both revisions. Every sign-off check that applies passes on both routed layouts,
among them setup and hold in both modes at every corner, slew and capacitance, DRC, LVS, static IR drop,
equivalence and gate-level simulation. The project's own checks pass: the
floorplan check, the clock check, the scan shift through all nine chains, the four-state run of the routed
netlist and the equivalence proof, on both revisions. CI runs the flow through detailed routing, the guard
revision's ECO, and these checks on every landing.

Open:

- Hand-off views of both revisions are built (LEF abstract, timing models for three corners in both modes,
  SPEF, written SDC, pin order) and held to the layout by the project's views check, but no sign-off check reads
  them, no chip-level run has used them, and the SPEF comes from the platform's single extraction model, not
  from sign-off's corner extractions.
- The guard ECO as built adds 41 cells a lane, so it fits the 150-cell bound at two lanes but would not at four
  (164). The design review's R16 to R19 came from the review of the changed guard plan.
- Global-route overflow: the guides for detailed routing come from a global route that overflows by 344
  tracks, mostly at the west mouths of the DFE channels (runs/010). Detailed routing clears it with no fault.
- Metal density: the layout has no metal fill, and every metal from Metal1 to TopMetal1 is below the kit's
  minimum density (runs/009). The DRC run also leaves out the kit's extra rules, as a release of over 10,000
  cells does.
- The kept scan-enable tree of run F broke the reset tree for a cause not yet found, so the flow restores the
  tree in its ECO stage instead (runs/007).
- Duplicated saturation functions across the RTL units could move into one package.

## Using it

The project needs the `signoff` command (the project's sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, the flow
platform in `$FLOW_HOME`, Verilator, Python 3, KLayout, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | the CI suite: model checks, vector regeneration, bench, the sign-off groups lock, design, bench, mutants and goals, the flow through detailed routing, the constraint run on the placed DEF, the floorplan and clock checks, the scan shift and four-state runs and the equivalence proof of the routed netlist, sign-off's constraint, structure, routing and slack groups on the routed DEF, the hand-off views and their check, and for the guard revision its bench, its ECO, its own checks and sign-off's layout groups with the frozen check |
| `make signoff` | both revisions from a clean checkout to GDS and views, the project's own checks, then the whole sign-off run of each |
| `make final`, `make gds` | the routed database, DEF and netlist, and the GDS merged with the macros |
| `make views` | the hand-off views in `build/views/`: LEF abstract, timing models, SPEF, SDC and pin order |
| `make guard`, `make guard-gds`, `make guard-views` | the guard revision: the ECO on the routed database, its GDS and its views, under `build/guard/` |
| `make guard-bench`, `make guard-checks` | the guard revision's bench runs on its patched RTL, and the equivalence, scan, four-state and clock checks on its netlist |
| `make check-views`, `make guard-check-views` | each revision's views against its routed netlist and DEF and against each other |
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
