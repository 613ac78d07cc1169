# yarraman-eq

yarraman-eq is the upstream burst equalizer of a DOCSIS 2.0 headend receiver in IHP SG13G2 at 153.6 MHz. Each
lane equalizes one A-TDMA channel (QPSK to 64-QAM, 0.16 to 5.12 Msym/s) with an adaptive ingress notch, a 24-tap
T/2 feedforward equalizer and an 8-tap decision feedback equalizer, all adapted by LMS within one 30-cycle symbol,
and keeps the converged taps of 64 SIDs in four 256x64 SRAMs. A register port on its own clock gives the CMAC the
stored sets and the lane registers. The block is built with LANES = 2 (eight SRAMs, about 105,000 cells).

<img src="doc/img/layout.png" alt="placed layout" width="300">

The picture is the placed layout of commit 987f57f: the SRAM column on the east with each lane's two 321 um
channels, two lane bands, the west-edge demodulator pins and the north-edge register port and clocks.

## Targets and results

Figures come from the runs named, on the commit in the last column. The block is not signed off: routing and the
full sign-off run are still open (see below).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Main clock, slow corner, 5% OCV, 0.2 ns uncertainty | 6.51 ns | placed WNS +0.15 ns, TNS 0 (ideal clocks); after the clock tree +0.12 ns | runs/003-floorplan-for-routing.rst | 987f57f |
| Trial netlist target | WNS within 0.33 ns | +0.15 ns placed | runs/003 | 987f57f |
| Size | about 105,000 instances | 104,908 cells (LANES = 2) | runs/002, R7 synthesis | b59305c |
| Lanes | 4 planned, 2 to 4 accepted | 2 (201,421 cells at 4) | runs/001-trial-synthesis.rst | 6448322 |
| Adaptation loop | 30 cycles | next error at frame cycle 21, output at E + 32 | bench, all runs | e091607 |
| Throughput, sustained run | 20.48 Msym/s | 10.24 Msym/s (two lanes, each at 5.12) | bench workload | e091607 |
| Symbol interval in a burst | at most 30 cycles | 30 | bench workload | e091607 |
| Outline | 1.3:1, 62% starting utilization | 1746.24 x 2268.00 um, 62.04% (trial, before freeze) | runs/002, R7 | b59305c |
| Routing | no overflow, no router violation | global-route overflow of about 345, 0 router and 0 antenna violations | runs/004-first-route.rst | 0f99e5c |
| Main clock after routing, extracted | 6.51 ns | setup -2.42 ns (878 endpoints), recovery -0.09 ns; hold met at every corner | runs/004 | 0f99e5c |
| Slew and capacitance | Liberty limits | 163 pins over slew, 76 over capacitance at the slow corner | runs/004 | 0f99e5c |
| Hold at the fast corner | met | met (routed, extracted) | runs/004 | 0f99e5c |
| Static IR drop | 3% a rail | not yet run | | |
| DRC, LVS | clean | not yet run | | |

## What is closed and what is open

Closed: the interface specification and the plan, the reference model with its vectors, the RTL at two lanes,
the testbench (eight runs, bit- and cycle-exact against the model in both the two-state and the four-state
simulator), the constraints for `func` and `shift`, and the flow from synthesis through placement with stitched
scan chains. `signoff run signoff/yarraman_eq.toml --only lock,design,bench,mutants,goals` passes but for the
listed throughput goal: coverage is 99.7% of lines and 99.4% of branches, and the mutant check catches 26 of 30
over all modules and 17 of 20 in control logic (the seven survivors cannot change any port, as tb/README.rst
shows). The constraint run of sign-off on the placed DEF passes in both modes. The scan shift simulation passes
through all nine chains of the placed netlist, and the equivalence check proves the placed netlist equal to the
RTL.

Open, each listed in `signoff/pending` where sign-off judges it:

- Timing after routing and the full sign-off run. The layout routes with no router or antenna violation, but
  global route still leaves an overflow of about 345, and after extraction setup misses by 2.42 ns on the write-back path from the FFE taps to the store's
  launch registers in the channels, 163 pins miss the slew limit and the reset tree misses recovery by 0.09 ns
  (runs/004-first-route.rst). The GDS, IR drop, DRC, LVS, power, the RTL freeze with its fixed outline and the
  full sign-off run have not been made, and CI runs the flow through placement only.
- Throughput. The sustained run measures 10.24 Msym/s against the 20.48 Msym/s that four lanes would give,
  because trial synthesis set LANES = 2.
- The RTL is not frozen, so the outline is a trial figure.

## Using it

The project needs the `signoff` command (the project's sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, the flow
platform in `$FLOW_HOME`, Verilator, Python 3, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | the CI suite: model checks, vector regeneration, bench, the sign-off groups lock, design, bench, mutants and goals, the flow to placement, the constraint run on the placed DEF, the floorplan check, the scan shift simulation and the equivalence check |
| `make scan-shift` | shifts patterns through every scan chain of the last netlist |
| `make equiv` | proves the last netlist equal to the RTL |
| `make bench` | the eight bench runs in Verilator |
| `make bench-4state` | the same runs in the four-state simulator |
| `make cases` | regenerates `tests/cases/` from the model |
| `make place` | synthesis and the flow through placement, in `build/` |
| `make signoff` | the flow and the whole sign-off run |

Documents: [doc/spec.rst](doc/spec.rst) (the plan), [doc/interface.rst](doc/interface.rst) (ports, registers,
arithmetic), [doc/integration.rst](doc/integration.rst), [doc/design_review.rst](doc/design_review.rst), and the
run records in [runs/](runs/).
