Spare cells
===========

The base flow now places 53 spare-cell clusters, 1,060 cells in all, after global placement and before the
chains are stitched (``flow/spares.tcl``, sourced by the stitch stage). Each lane band holds a grid of five by
five clusters, and one more cluster stands beside each lane controller and the register controller. Gates and
ties are dont_touch. The 106 spare flops are sinks of the ungated ``clk`` and are stitched into their lane's
chains, so the clock tree counted 13,253 sinks on ``clk`` where it had 13,147. The chains of lane 0 grew from
1,653 flops to 1,666 or 1,667, those of lane 1 from 1,631 or 1,632 to 1,644 or 1,645, and the register chain
kept its 87.

Results
-------

The figures are the route and ECO stages' own, against the logs of the signed-off layout.

=============================== ========== ==========
Figure                          Before     Spares
=============================== ========== ==========
route: global route overflow    165        118
route: setup slack, kept        +0.455     +0.441
route: hold slack               +0.053     +0.032
eco: setup slack, kept          +0.617     +0.617
eco: hold slack                 +0.051     +0.038
spare cells                     0          1,060
=============================== ========== ==========

The hold slack after the ECO is below the flow's hold margin of 0.06 ns, though still positive.

Integrated layout
-----------------

The layout of release 1.1 carries the spares with the region fix, without the rails under the keep-out strap
(*Strap vias in the macro keep-out* run record). There ``flow/spares.tcl`` placed the same 53 clusters and
1,060 cells, the clock tree took 13,245 register clock pins on ``clk``, and the scan shift passed through all
nine chains of both revisions. Sign-off's slack check read the worst setup at +0.270 ns and the worst hold at
+0.053 ns, against +0.296 ns and +0.052 ns on the layout without spares, and the route stage's last global
route overflowed by 110 tracks, against 165. Structure, equivalence, placement and crossings passed on the
spares' first layout (``signoff run --only placement,structure,equiv,crossings``) with no ``[[allow]]`` entry.
The whole sign-off run of release 1.1 is in the *Layout of release 1.1* run record.

Not checked
-----------

On the spares' first layout the run of the sign-off groups was stopped after placement, structure, equiv and
crossings, before rtl, slack, electrical and clocks.
