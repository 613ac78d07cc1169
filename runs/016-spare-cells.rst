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

Not checked
-----------

The sign-off checks (structure, equiv, rtl, crossings, slack, electrical, clocks, placement), the guard
revision with its frozen bounds, the scan shift and the equivalence check were started on this layout but
had not finished when this record was written. The structure check is expected to need allow entries for
the spares' constant outputs, and none are in the sign-off files yet.
