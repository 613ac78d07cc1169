RTL freeze and outline
======================

The RTL is frozen at commit 5d7550f. It is complete against the *Interface and register specification*: all
eight bench runs pass bit- and cycle-exact in both simulators, and the first full sign-off run (runs/007) passed
the bench, coverage, mutant, equivalence and gate-level groups on the RTL of commit 7110364, of which the frozen
RTL differs only in the capture registers' reset. From here on an RTL change needs a reason from a report, a
review or a failing test, given in its commit message.

The last two changes before the freeze each came from a report:

======= ===================================================== =================================
Commit  Change                                                Reason
======= ===================================================== =================================
7110364 write-back hold registers, store copies of the access routed setup misses of runs/004,
        fields, the read word registered again, load enables  221 endpoints, worst -2.42 ns
        registered in the FFE and the DFE
5d7550f no reset on the macros' capture registers, which      sign-off recovery report on run D
        every read writes before its data are used            of runs/005: 82 of 106 endpoints,
                                                              worst -0.44 ns
======= ===================================================== =================================

Outline
-------

The outline is computed from the frozen netlist by the floorplan stage, as the specification asks: a die 1.3
times as tall as wide at a starting utilization of 62%, with the cells of the scan-inserted netlist and the macros
over the core. Every flop counts at the area of its scan twin, which replaces it before placement. The floorplan
stage of the freeze run printed:

.. code-block:: text

   outline: cells 1735463 um2, macros 745444 um2, core 1752.48 x 2283.12 um, die 1767.84 x 2298.24 um, utilization 62.01%

=============================== ===================================================================
Item                            Figure
=============================== ===================================================================
synthesized netlist             107,441 cells, 2,288,448 um2 with the eight macros
cells at scan size              1,735,463 um2
macros                          8 x 784.48 x 118.78 um = 745,444 um2
core needed                     (1,735,463 + 745,444) / 0.62 = 4,001,463 um2
core                            3,651 sites x 604 rows = 1,752.48 x 2,283.12 um = 4,001,122 um2
margins                         7.68 um (16 sites) west and east, 7.56 um (2 rows) north and south
die                             1,767.84 x 2,298.24 um = 4,062,921 um2 (4.06 mm2), aspect 1.300
starting utilization            62.01%
=============================== ===================================================================

The core width solves W x 1.3 W = core area with the margins included, and is rounded to whole sites, and the
height to whole rows of the needed area. The floorplan check holds the placed die to 1,767.84 x 2,298.24 um, so
a netlist that would give another outline fails it.

The die and core areas in the table above were first recorded as 4,062,911 and 4,001,085 um2, which are not the
products of their sides. They are corrected to 4,062,921 um2 (4,062,920.6) and 4,001,122 um2. The outline itself
is unchanged, and the specification's die-area limit of 4,062,921 um2 is this product.
