Integration notes
=================

``yarraman_eq`` is delivered to the chip as a hard block in IHP SG13G2, 1,767.84 x 2,298.24 um (4.06 mm2), built
with LANES = 2 and eight SRAM macros. Its demodulator pins are on the west edge, its register port, clocks,
resets and test pins on the north edge, and its supply pins are TopMetal1 straps across the whole block. It runs
on ``clk`` at 153.6 MHz and ``reg_clk`` at 50 MHz from one supply of 1.20 V. The outline was fixed at RTL freeze
(*RTL freeze and outline* run record).

Figures in these notes come from the routed layouts of release 2.4 and from the sign-off runs of its three
revisions, recorded on commit 3a08ab2 (*Fill keep-away and the guide route* run record), unless a section names
another run. All three revisions pass sign-off, and the project's own checks pass on all three.

Instances
---------

The chip receives its eight upstream channels through four instances, since trial synthesis set LANES = 2 (the
*Block specification*, section "Lane count"). Lane l of instance i equalizes channel 2i + l, and no lane is
unused. All four are placed in R0 with the west edge facing the demodulator, and the pin positions, straps and
feed points below hold for R0.

The instances share ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``scan_en`` and ``test_mode``. Each has its
own register port and its own scan ports, so the chip decodes the instance ahead of ``reg_addr``. Within an
instance, addresses with ``reg_addr[13]`` = 1 belong to lanes 2 and 3, which are absent, read 0 and ignore
writes. Together the four instances take 16.25 mm2 and draw about 316 mW on the workload run at the typical
corner (four times the base revision's 78.92 mW), against the chip's budget of 340 mW for them.

Revisions
~~~~~~~~~

Three revisions are delivered. The guard revision adds the impulse-noise guard of the *Interface and register
specification*, section "Impulse-noise guard", by a functional ECO on the base revision's routed database
(*Guard revision* run record). The hangover revision adds the hangover of that specification's section
"Hangover" to the guard revision, by a change in metal and vias alone on the guard revision's routed database,
made with its spare cells (*Hangover metal-only change* run record). The revisions share their
ports, pins, outline, supply grid and clock tree, so the chip can take any of them without a change to its
floorplan or routing. With GUARD at 0, its reset value, the guard and hangover revisions behave as the base
revision.

============================== ===================== ================================ ================================
Item                           Base revision         Guard revision                   Hangover revision
============================== ===================== ================================ ================================
ports, pins, LEF abstract      as listed below       identical files                  identical files
GUARD, offset 0x005 of each    reads 0, writes       read and write, threshold in     as the guard revision
lane's register page           ignored               [3:0], reset 0
updates skipped after a trip   none                  the tripping symbol's            the tripping symbol's and the
                                                                                      next symbol's in the burst
registers                      as listed in the      eight more a lane (GUARD and     one more a lane,
                               specification         its burst copy)                  ``hangover``, not readable
cells against the revision     none                  138 added (90 of the guard, the  none added, removed, moved or
before                                               rest repair buffers), 21 old     resized; spare cells rewired,
                                                     cells moved by legalization      one spare buffer a lane splits
                                                                                      a fanout
scan flops                     13,532, with the      13,548, eight more in each of    13,548, the chains of the guard
                               spare flops           chains 0 and 4                   revision unchanged
setup and hold slack           +0.239 ns, +0.100 ns; +0.016 ns, +0.100 ns; with fill  +0.013 ns, +0.100 ns; with fill
                               with fill +0.176 ns   +0.046 ns and +0.096 ns          +0.044 ns and +0.096 ns
                               and +0.096 ns
workload power, typical        78.92 mW              79.08 mW                         79.08 mW
views                          built from its own    its own netlist, SPEF, SDC,      as the guard revision's
                               layout                timing models and GDS, and a
                                                     LEF and pin order identical to
                                                     the base revision's
============================== ===================== ================================ ================================

The hangover revision's register is loaded at frame cycle 23 with the guard's skip and cleared by a start tag
and by ``rst_n``. Its spare flop stays on its clock leaf and in its lane's scan chain, so a tester sees the same
chains of the same lengths as on the guard revision.

Outline and layers
------------------

The LEF abstract is a CLASS BLOCK macro of 1,767.84 by 2,298.24 um with its origin at the lower left corner. The
rows stop 7.68 um inside the west and east edges and 7.56 um inside the north and south edges, and the SRAM
column stands along the east edge (*Block specification*, section "Floorplan").

============ ======================================================== ===============================================
Layer        Use in the block                                         Chip, inside the outline
============ ======================================================== ===============================================
Metal1       cell pins and rails                                      nothing
Metal2       signals                                                  nothing
Metal3       signals and clocks, west-edge pins                       nothing
Metal4       signals and clocks, north-edge pins, SRAM supply pins    nothing
Metal5       signals and clocks, supply straps over the SRAMs         nothing
TopMetal1    VDD and VSS straps, which are the block's supply pins    nothing
TopVia2      none                                                     via arrays onto the straps at the feed points
TopMetal2    none                                                     supply straps and signals
============ ======================================================== ===============================================

The LEF obstructs Metal1 to TopMetal1 over the whole outline outside the pins, so the chip places no cells and
routes nothing on those layers inside it. TopMetal2 belongs to the chip, which may run its supply straps and its
own signals across the block there. The block's TopMetal1 carries supply straps alone, so a chip signal on
TopMetal2 over the block couples only to the supply. The block asks for no keep-out outside its outline.

The block is delivered with metal fill on Metal1 to Metal5 and TopMetal1 in its GDS, and the chip draws no fill
of its own on those layers inside the outline. With the fill every one of those layers meets the kit's density
rules (*Metal fill* run record). TopMetal2 is left empty there, and the chip's own fill must bring it to the kit's
minimum density of 25% over the block. Sign-off's extraction leaves fill out, even where the database holds it, so
each revision's filled layout is also timed with the fill as grounded metal (``make fill-timing``, *Timing with
metal fill* run record). The fill stage keeps the fill 5 um clear of the nets on paths that come within 0.1 ns
of zero with a trial fill, whichever path they are on. The worst slacks with the fill are +0.176 ns setup and
+0.096 ns hold in the base revision, +0.046 ns and +0.096 ns in the guard revision, and +0.044 ns and +0.096 ns in
the hangover revision (*Fill keep-away and the guide route* run record). The keep-away leaves out the clock
branches that capture those paths. In the guard and hangover revisions the fill beside the capture branch of lane
1's store read-back into ``read_word[16]`` makes that clock 0.047 ns later, and the path's setup slack with the fill
would be about zero without it. The delivered SPEF files and timing models are extracted without the fill. The grounded fill adds 8.0% to the total net capacitance (median net
4.7%, 90th percentile 20%), and up to 114% on port nets near the die edge (``sym_hard[8]``, and 110% on
``smp_i[12]``), so the chip should take the models as missing that much load.

Pins
----

============ ============ =========== ================================================================
Edge         Pins         Layer       Placement
============ ============ =========== ================================================================
west         64 a lane,   Metal3      each lane's pins spread evenly over its band on the track grid,
             128 in all               17.22 or 17.64 um apart, lane 0 at the north, inputs then
                                      outputs, bits of a bus ascending from north to south
north        105          Metal4      4.32 um apart over the logic region, ``clk`` over its middle
                                      and the others east of it in the order of the next table
south, east  none
============ ============ =========== ================================================================

The order within a lane is that of the *Interface and register specification*, section "Ports", and the *Block
specification*, section "Floorplan", gives each pin's position in its band. A west pin is 0.72 um deep and
0.20 um wide at the edge, and a north pin 0.20 um wide and 0.72 um deep.

========== ==========================================
Position   North-edge pins, from west to east
========== ==========================================
0          ``clk``
1          ``reg_clk``
2, 3       ``reg_req``, ``reg_we``
4 to 17    ``reg_addr[0]`` to ``reg_addr[13]``
18 to 49   ``reg_wdata[0]`` to ``reg_wdata[31]``
50         ``reg_ack``
51 to 82   ``reg_rdata[0]`` to ``reg_rdata[31]``
83, 84     ``rst_n``, ``reg_rst_n``
85, 86     ``scan_en``, ``test_mode``
87 to 95   ``scan_in[0]`` to ``scan_in[8]``
96 to 104  ``scan_out[0]`` to ``scan_out[8]``
========== ==========================================

The pin-order view, ``yarraman_eq.pins.csv``, gives every signal pin with its edge, position, direction and the
coordinates of its center, the west edge from north to south and then the north edge from west to east. The
west pins run from ``smp_valid[0]`` at y = 2,221.38 um to ``sym_hard[11]`` at y = 16.38 um, and the north pins
from ``clk`` at x = 489.60 um to ``scan_out[8]`` at x = 938.88 um.

Every port is timed as driven by an sg13g2_buf_2 and loaded with 20 fF.

Supply
------

The block has one supply, VDD and VSS at 1.20 V, and the SRAMs' array supply is joined to VDD inside. Its supply
pins are 23 vertical TopMetal1 straps of each net, 2.2 um wide, at a pitch of 75.6 um for each net, with each VSS
strap halfway between two VDD straps. The VDD straps and the ten VSS straps east of x = 1,000 um run from
y = 7.34 um to 2,290.90 um, and the 13 VSS straps west of it from y = 6.93 um to 2,291.31 um.

The chip feeds them from horizontal TopMetal2 straps of its own, with a TopVia2 array over each crossing of a
strap of the same net. These crossings are the block's feed points. The block's static IR-drop limit of 3% a
rail is counted from them, and the chip budgets the drop of its own grid down to them. The sign-off run takes a
crossing on every strap of each net every 100 um along it, as ``make feed-points`` writes them from the routed
DEF into the sign-off power settings.

================================ ==============================================================================
Item                             Figure
================================ ==============================================================================
VDD straps, center               x = 66.28 + 75.6k um, k = 0 to 22
VSS straps, center               x = 28.48 + 75.6k um, k = 0 to 22
feed points assumed              y = 57.34 + 100k um on the VDD straps and the ten eastern VSS straps, and
                                 y = 56.93 + 100k um on the 13 western VSS straps, k = 0 to 22, 529 a net
static drop, VDD                 1.15 mV (0.096%), worst at (792.48, 1,228.50) um
static drop, VSS                 0.90 mV (0.075%), worst at (451.20, 1,436.40) um
================================ ==============================================================================

The guard revision's drops are 1.15 and 0.90 mV at the same points. The sign-off run takes each feed point as an ideal
source at the crossing, with the two nets fed within 0.41 um of the same heights, and does not model the chip's
TopMetal2 straps or vias.
Straps fed only at the block's north and south edges would drop about 9.6 mV at the mean current density in
TopMetal1 alone, over a quarter of the limit (*Block specification*, section "Power grid").

The power below is sign-off's, on the bench's workload run (179.2 us of sustained bursts at 5.12 Msym/s on both
lanes) in the ``func`` mode at the typical corner. The activity comes from a simulation without cell delays, so
glitch power is left out.

================================ ================== ==================
Figure                           Base revision      Guard revision
================================ ================== ==================
total                            78.92 mW           79.08 mW
internal                         52.58 mW           52.69 mW
switching                        26.31 mW           26.36 mW
leakage                          0.03 mW            0.03 mW
clock network                    18.39 mW           18.44 mW
registers                        38.71 mW           38.82 mW
combinational logic              21.78 mW           21.78 mW
SRAM macros                      0.04 mW            0.04 mW
================================ ================== ==================

The registers include the clock gates. The base revision clocks 11,532 of its 13,532 flops through 162 clock gates, and its 2,792 clock buffers include 2,305 below the gates, which stop when their gate is closed. These counts come from ``scripts/power_breakdown.py`` on the base revision's sign-off run.

The mean supply current is 66 mA in the base revision, about 0.12 mA a feed point. The workload reaches the store
only at burst boundaries, so the SRAM figure is small. Back-to-back one-symbol bursts would draw up to about
12 mW in the macros (*Block specification*, section "Power grid").

Clocks and port timing
----------------------

============ ===========================================================================================
Clock        What the chip provides
============ ===========================================================================================
``clk``      153.6 MHz (6.51 ns) in functional operation, 50 MHz in scan shift. It must run while
             ``rst_n`` is low.
``reg_clk``  50 MHz in both modes, asynchronous to ``clk``
============ ===========================================================================================

The table below gives each clock's arrival at the clock pins of the registers and, apart from them, at the SRAMs'
A_CLK, on each corner's SPEF of the views, which equals sign-off's extraction, with each corner read in a session
of its own. An arrival is taken midway between its early and late times, which the constraints' 5% derate sets
apart. Skew is the spread from the earliest to the latest pin of a row. Reference is the arrival at the register
from which the views' constraints and timing models count the port budgets, chosen as the views choose it.

=========== ======== ============ ====== ======= ======= ======= ======= =========
Clock       Corner   Pins          Count  Min ns Mean ns  Max ns Skew ns Reference
=========== ======== ============ ====== ======= ======= ======= ======= =========
``clk``     slow     registers     13445   2.388   2.484   2.635   0.248     2.462
``clk``     slow     SRAM A_CLK        8   1.399   1.430   1.508   0.109
``reg_clk`` slow     registers        87   0.886   0.892   0.904   0.017     0.888
``clk``     typical  registers     13445   1.513   1.593   1.703   0.190     1.581
``clk``     typical  SRAM A_CLK        8   0.888   0.920   0.975   0.087
``reg_clk`` typical  registers        87   0.563   0.567   0.572   0.009     0.565
``clk``     fast     registers     13445   1.016   1.084   1.167   0.152     1.106
``clk``     fast     SRAM A_CLK        8   0.597   0.628   0.670   0.073
``reg_clk`` fast     registers        87   0.369   0.375   0.379   0.009     0.372
=========== ======== ============ ====== ======= ======= ======= ======= =========

The table is the output of ``make report-clocks`` on the delivered base layout. The guard revision's table
(``make guard-report-clocks``) counts 13,461 registers on ``clk``, gives each mean within 0.010 ns of the base
revision's and each skew within 0.006 ns, and refers the port budgets to another register near the mean (2.522,
1.593 and 1.066 ns for ``clk``). Clock gates are not counted as registers. The SRAMs' clock pins are taken from
the tree ahead of the registers on purpose, for hold at the macro inputs (*Block specification*, section
"Clocking"), and are left out of the registers' skew.

The chip's tree must give the demodulator's registers ``clk`` at the block's mean register arrival, so the
block's ``clk`` pin is fed earlier than those registers by the mean of the table at each corner. The same holds
for ``reg_clk`` against the registers of the CMAC. An imbalance at any corner adds to the port budgets below.
The timing models carry the insertion delay of both clocks as clock-tree-path arcs.

Sign-off reads the registers at the ports of each clock within 0.119 ns of each other at the slow corner, and the registers of ``clk`` within 0.248 ns.

The budgets outside the block count from the clock edge at the block's mean register arrival. The constraints
take that edge from the ``at_mean_arrival`` procedure of sign-off's SDC helper, which names the register nearest
the mean as the reference pin of every port delay. The budgets inside the block are derived in the *Block
specification*, section "Timing budgets".

=============================== ========================================== ==============================
Ports                           Budget outside the block                   Minimum
=============================== ========================================== ==============================
``smp_*``, ``tag_*``            2.3 ns after the ``clk`` edge              0
``sym_*``                       2.6 ns before the next ``clk`` edge        0
``reg_req``, ``reg_we``,        9 ns after the ``reg_clk`` edge            0
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``      9 ns before the next ``reg_clk`` edge      0
``scan_in``, ``scan_out``       40% of the period of the chain's clock,    0
                                8 ns in scan shift
``rst_n``, ``reg_rst_n``        asynchronous
=============================== ========================================== ==============================

With a minimum of 0 on every port, hold at the boundary assumes that the chip's registers at the other end see
their clock at the block's mean arrival. The register port's four-phase handshake and the time an access takes
are given in the *Interface and register specification*, section "Handshake".

Resets
------

============= ==========================================================================================
Reset         What the chip provides
============= ==========================================================================================
``rst_n``     low for at least 8 ``clk`` cycles and 4 ``reg_clk`` cycles (80 ns at 50 MHz), with both
              clocks running. It may fall at any time.
``reg_rst_n`` asserted at any time, low for at least one ``reg_clk`` cycle
============= ==========================================================================================

At power-up the chip asserts both resets together with both clocks running, holds them for the minimum of
``rst_n`` and then releases them, as the testbench does. Each reset can also be asserted alone. ``rst_n`` resets
the main domain, the lanes' register pages and any burst in progress, and keeps the stored coefficient sets.
``reg_rst_n`` resets the register port alone. The cycles of each reset and the outcome of a register access that
a reset cuts are specified in the *Interface and register specification*, section "Resets". Both resets must be
free of glitches.

Test
----

================= ===================================================================================
Port              Functional operation and scan shift
================= ===================================================================================
``scan_en``       0 in functional operation, 1 in scan shift
``test_mode``     0 in functional operation, 1 in scan shift
``scan_in[8:0]``  a constant in functional operation, the chain inputs in scan shift
``scan_out[8:0]`` unused in functional operation, the chain outputs in scan shift
================= ===================================================================================

In functional operation the chip ties ``scan_en`` and ``test_mode`` to 0, since the constraints hold them
constant, and drives ``scan_in`` to a constant. ``scan_out`` may be left open. In scan shift both clocks run at
50 MHz on their own pins and both resets are held high, because ``test_mode`` = 1 hands each reset pin straight
to its flops.

Each instance has nine chains of mux-D scan flops. The lengths are those that ``make scan-shift`` traced and
shifted in the routed netlists of the delivered base and guard revisions. The hangover revision's chains are the
guard revision's.

======= ============ ============================================ =========== ===========
Chain   Clock        Flops of                                     Base        Guard
======= ============ ============================================ =========== ===========
0       ``clk``      lane 0 and the north strip                   1,691       1,699
1 to 3  ``clk``      lane 0 and the north strip                   1,691 each  1,691 each
4       ``clk``      lane 1                                       1,670       1,678
5, 6    ``clk``      lane 1                                       1,670 each  1,670 each
7       ``clk``      lane 1                                       1,671       1,671
8       ``reg_clk``  the register port                            87          87
all                                                               13,532      13,548
======= ============ ============================================ =========== ===========

One load of the longest chain takes 1,691 x 20 ns = 33.8 us (1,699 x 20 ns = 34.0 us in the guard revision). The
SRAMs are not on the chains. The chip's test program covers them over the register port, where the whole store
of an instance is 4,096 taps of 32 bits. Writing and reading every tap once takes about 4,096 x 2 x 6 x 20 ns = 1.0 ms an
instance, and the four instances have ports of their own.

Hand-off views
--------------

The three revisions, base, guard and hangover, are each delivered with the views below. They share the
outline, the pins, the power grid and the clock tree. Each revision's views are built from its own routed
database: the abstract, timing models, parasitics, constraints and pin order, and copies of its filled GDS and
routed netlist.

=========== ========================== ============================
Revision    Command                    Folder
=========== ========================== ============================
base        ``make views``             ``build/views/``
guard       ``make guard-views``       ``build/guard/views/``
hangover    ``make hangover-views``    ``build/hangover/views/``
=========== ========================== ============================

======================== ================================================================================
View                     Contents
======================== ================================================================================
GDS                      the full layout on Metal1 to TopMetal1, with the kit's SRAM layouts merged and
                         metal fill on the kit's fill datatype (22) in the top cell, on Metal1 to
                         TopMetal1 but not on Metal1 to Metal4 over the SRAMs. TopMetal2 is empty.
LEF abstract             outline, signal pins, the supply straps as VDD and VSS pins on TopMetal1, and
                         obstructions over the whole outline on Metal1 to TopMetal1 outside the pins
Liberty timing model     one file a corner and mode, at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
                         fast (1.32 V, -40 C), in ``func`` and ``shift``, each written in a session with
                         one corner loaded and that corner's SPEF, so that no corner's delays leak into
                         another's
netlist                  the routed Verilog netlist, with the SRAMs as instances of the kit's macro
SPEF                     the routed parasitics without the fill, one file a corner
                         (``yarraman_eq_slow.spef``, ``_typical``, ``_fast``), from one extraction
                         with the kit's ``IHP_rcx_patterns.rules`` and the LEF's cut resistances.
                         The slow and fast files scale ground and coupling capacitance by 1.12 and
                         0.88 and keep the resistance. They equal sign-off's three SPEFs of the
                         same layout net for net.
SDC                      the block's constraints for ``func`` and ``shift`` as the routed layout reads them
                         at the slow corner, with the port budgets referred to the register nearest the
                         mean of the extracted clock arrivals
pin order                each signal pin with its edge, position and coordinates, the west edge from
                         north to south, then the north edge from west to east
======================== ================================================================================

The timing models are written from the constraints without the driving cell on the inputs, since the cell would
otherwise be counted into every arc from a port. The chip's own timing adds its drivers. ``make check-views``,
``make guard-check-views`` and ``make hangover-check-views`` hold each revision's views to its own routed
netlist and DEF.
The check also times every port path of each model at each corner and mode, in a wrapper of one instance, and
through the routed netlist with that corner's SPEF, under the same constraints, and requires each setup and
hold slack to agree within 0.02 ns. Both sessions count the port budgets from the clock port's edge, since a
model has no register to refer them to. ``make guard-check-views`` and ``make hangover-check-views`` also
require the revision's LEF abstract and pin-order view to be the base revision's files. The small views of a release are committed under ``views/`` by ``make
commit-views``, and sign-off holds them equal to the built ones.

The views check of the delivered layouts compares 454 port checks a model in each revision. No model reads a
port better than the routed netlist, and the largest difference of model slack minus netlist slack is:

============ ==================================
Corner       Largest difference, all revisions
============ ==================================
slow         -0.006 ns (``scan_out[5]`` setup)
typical      -0.001 ns (``sym_soft_i[0]`` hold)
fast         -0.001 ns (``sym_soft_i[4]`` hold)
============ ==================================

The figures are the same in ``func`` and ``shift``.

What has not been run
---------------------

* No chip-level run has read the views. No chip floorplan, grid, route or timing has used the LEF abstract, the
  timing models, the SPEF or the SDC, and no DRC or LVS has checked the block's GDS placed in a chip, so the
  block's edges have not been checked against neighbouring cells.
* The views check compares pin names and directions and the outline with the netlist and DEF, and holds the
  netlist copy to the routed netlist byte for byte. It holds the filled GDS to the LEF abstract: the outline,
  every pin shape and its label, fill present on each of Metal1 to TopMetal1, and no shape on TopMetal2. It
  times every port of each timing model against the routed netlist with its corner's SPEF. It does not check
  the LEF's pin and strap geometry or its obstructions against the DEF, the order and coordinates of the north
  edge, the models' clock-tree-path arcs, or the written SDC.
* ``rst_n`` and ``reg_rst_n`` are bounded in the constraints by 6.5 ns without the clock latency. A model cannot
  hold that, and its arcs at these two ports count the internal clock latency, so they read up to 2.30 ns
  (slow, ``rst_n``) better than the netlist. The views check reports them and does not compare them.
* The port timing of the views check counts the budgets from the clock port's edge, not from the reference
  register of the written SDC. The chip must feed the block's ``clk`` earlier than its own registers by the
  mean arrival of the table above.
* The written SDC chooses the reference register on the slow corner's extracted arrivals
  (``g_lane[0].u_lane.u_cmul.g_mul[3].aq[8]`` for ``clk`` in the base revision), and each model on its own
  corner's. The reference's offset from the mean has not been measured on the extracted arrivals.
* The views committed under ``views/`` are those of release 2.4's three layouts, and sign-off's ``rebuilt`` check
  held them to the ones that its recording and release runs built.
* The IR drop is static, with ideal sources at the assumed feed points. No dynamic drop and no chip grid have
  been analysed. Power was computed at the typical corner on the workload run alone.
* Scan shift was simulated through every chain of both revisions' routed netlists. The capture mode
  (``test_mode`` = 1 with ``scan_en`` = 0) is not constrained or timed, and no test patterns or fault coverage
  have been produced.
* Sign-off ran the kit's main DRC rules on the block alone, without its extra rules.
* The recording runs of release 2.4 on commit 3a08ab2 ended in SIGNOFF PASS for all three revisions. The three
  revisions' release runs (``--release``) on the same build passed too, with the lock compared and the
  figures held to the record. The locked throughput goal of two lanes at 5.12 Msym/s each is met, at 10.241 Msym/s.
