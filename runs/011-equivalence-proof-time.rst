Equivalence proof time
======================

The equivalence proof of a routed netlist against the RTL had taken from 41 s to past its 600 s budget on the
same inputs, and an undecided first attempt was started once more. CI runs the proof twice, on the base netlist
and on the guard revision's ECO netlist, beside the other jobs of ``make -j4``. All runs here are on the routed
netlists of commit 6951eee and the synthesis stages of the same commit, with nothing rebuilt. No more than 6 of
the checker's threads ran at any time.

What took long
--------------

Where a proof ended undecided, the open compare points were the partial-product registers of a multiplier's
signed top nibble: ``g_lane[0].u_lane.u_cmul.g_mul[0].g_nibble[3].re``, bits 5 to 20, whose cones grow from 717
gates over 21 inputs to 4,814 gates over 41. This was so for the earlier undecided attempt on the base netlist
(bits 7 and up, on 4 threads) and for a guard run given a budget of 150 s. These are the same nibble products
that sign-off's RTL check reports as resting on random cycles.

Under a budget of wall time alone the checker first climbs a ladder through all 21 stages that synthesis
writes. The ladder never closed: it left 107 points open on the base netlist (the coefficient store's
``write_hold``) and 1,008 on the guard netlist (the store's ``launch_addr``). The proof then went on in passes
that have no limit on work and stop at a share of the remaining time. How far a pass gets therefore rests on
how much processor time the checker is given, and points that a pass leaves go on to later and slower ones.
At a fixed thread count and on an idle machine the time repeated within about 10%, but it grew with load, and
the multiplier cones were the ones left when the time ran short. The tail above 1,000 s that was seen beside
sign-off runs was not reproduced here.

The stages themselves are needed. A job without them proved the block in 56 to 78 s under the wall budget, but
under the steps budget below it was left undecided at 600 s, so the multiplier cones depend on the guides
between the middle stages.

Change
------

The job now gives the checker a budget of 2,000,000,000 steps. Under a steps budget each pass has a limit on
work instead of time, and the ladder through every stage is left out, while the guides between the middle
stages still apply. Both proofs take about 660 million steps, so the budget leaves a factor of three. Each
proof runs on 3 threads, so that the base and guard proofs fit side by side in 6. The wall budget stays at
600 s, only against a stalled run, and an undecided answer fails at once, since a second start takes the same
path. A proof therefore ends within 600 s, against 1,200 s with the second start. The claim of a pass is
unchanged: all 2,615 compare points compared, under the same constants and mode.

Proof times
-----------

Times are in seconds, as the checker reports them or, through ``make equiv``, as the rule prints them. "Wall
budget" is the earlier job (600 s unless given) and "steps budget" the committed one (2 x 10^9 steps unless
given). "Side by side" is the base and guard proofs started together, as in CI. "One core" holds each proof to
a core of its own with 3 threads, to stand for a loaded machine.

============================================== ======= ================= =================
Run                                            Threads Base s            Guard s
============================================== ======= ================= =================
wall budget, alone, through ``make equiv``     6       102               96
wall budget, side by side (3 runs)             3       133, 138, 142     143, 143, 153
wall budget, side by side                      4 and 2 115 (4 threads)   161 (2 threads)
base, 300 and 1,200 s budgets, together        3       125, 129          not run
wall budget, one core                          3       254               266
wall budget of 150 s, side by side             3       110               undecided at 141
wall budget, stages left out, side by side     3       56                78
steps budget, stages left out, side by side    3       undecided at 600  undecided at 600
steps budget, side by side (8 runs)            3       21 to 28          21 to 28
steps budget, alone                            6       23                23
budget of 10^9 steps, side by side             3       29                29
steps budget, side by side                     1       39                38
steps budget, one core                         3       37                37
============================================== ======= ================= =================

Of the eight runs of the committed job side by side, three went through ``make equiv`` for both revisions
(28, 21 and 22 s on the base, 28, 21 and 21 s on the guard netlist). The rows alone on 6 threads and on 1
thread used a budget of 10^11 steps. On 3 threads that budget and 2 x 10^9 gave the same step counts. Across all
passing runs under a steps budget the count lay between 650 and 675 million, so it repeats closely but not
exactly between runs and thread counts.

Bad input
---------

Two copies of the base netlist were given one changed gate each: an XNOR in lane 0's first multiplier, two
levels before ``g_nibble[3].im[12]``, made a NAND, and a NOR in the register control made a NAND. Both proofs
failed with ``EQUIV FAIL``, exit 2, after 52 and 51 s. The checker found no relation between the registers and
no trace, so the fault shows as an undecided failure, not as a located difference. The earlier job on the
multiplier copy ended the same way after 509 s on 6 threads, before its second start.

Not checked
-----------

CI itself was not run. The earlier 8 threads for each proof was not measured, since two such proofs exceed the
6 threads that were free. A split of the proof by lane or by unit, and the fuller hints that synthesis can write
for the checker, were not tried, as the single proof now takes under half a minute. The tool notes (*Tools*) keep
the checker's own lines behind these figures.
