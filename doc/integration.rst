Integration notes
=================

The chip receives eight upstream channels through four instances of ``yarraman_eq``, built with LANES = 2, the
count that trial synthesis set (the *Block specification*, section "Lane count"). Lane l of instance i equalizes
channel 2i + l, and no lane is unused. Each instance is a hard block of 1,767.84 x 2,298.24 um with its signal
pins on the west and north edges and its supply pins on TopMetal1. The outline was fixed at RTL freeze (*RTL
freeze* run record), and the pin positions follow from it as the *Block specification*, section "Floorplan",
states.

All four instances are placed in R0, with the west edge facing the demodulator. They share ``clk``, ``reg_clk``,
``rst_n``, ``reg_rst_n``, ``scan_en`` and ``test_mode``. Each has its own register port, so the chip decodes the
instance ahead of ``reg_addr``. Within an instance, addresses with ``reg_addr[13]`` = 1 belong to absent lanes,
which read 0 and ignore writes.

Hand-off views
--------------

Both revisions, the base and the guard revision, are delivered with the views below. They share the outline,
the pins, the power grid and the clock tree. ``make views`` builds all of them into ``build/views/``: the
abstract, timing models, parasitics, constraints and pin order from the routed database, and copies of the
filled GDS and the routed netlist.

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
                         one corner loaded, so that no corner's delays leak into another's
netlist                  the routed Verilog netlist, with the SRAMs as instances of the kit's macro
SPEF                     the routed parasitics at nominal RC, without the fill, from the platform's
                         ``rcx_patterns.rules``, an identical copy of the kit's ``IHP_rcx_patterns.rules``
                         that sign-off reads. Sign-off's max RC (slow) and min RC (fast) are its
                         capacitance times 1.12 and 0.88.
SDC                      the block's constraints for ``func`` and ``shift`` as the routed layout reads them,
                         with the port budgets referred to the clock tree's mean arrival
pin order                each signal pin with its edge, position and coordinates, the west edge from
                         north to south, then the north edge from west to east
======================== ================================================================================

The timing models are written from the constraints without the driving cell on the inputs, since the cell
would otherwise be counted into every arc from a port. The chip's own timing adds its drivers. ``make
guard-views`` builds the guard revision's views, its filled GDS and netlist among them, into
``build/guard/views/``. The two revisions' LEF abstracts and pin orders are identical, so the chip can take
either revision without a change to its floorplan or routing.

Pins
----

============ ============ =========== ===============================================================
Edge         Pins         Layer       Placement
============ ============ =========== ===============================================================
west         64 a lane,   Metal3      spread evenly over each lane's band (16.80 or 17.22 um apart), lane
             128 in all               0 at the north, inputs then outputs, bits of a bus ascending from
                                      north to south
north        105          Metal4      4.32 um apart over the logic region, ``clk`` over its middle,
                                      then eastward the register port, the resets, ``scan_en``,
                                      ``test_mode``, ``scan_in`` and ``scan_out``
south, east  none
============ ============ =========== ===============================================================

Every port is timed as driven by an sg13g2_buf_2 and loaded with 20 fF. The order within a lane is the
order of the *Interface and register specification*, section "Ports", and the *Block specification*, section
"Floorplan", gives the position of each pin in its band.

Supply
------

The block has one supply, VDD and VSS at 1.20 V, and the SRAMs' array supply is joined to VDD inside. Its supply
pins are 23 vertical TopMetal1 straps of each net, 2.2 um wide, at a pitch of 75.6 um for each net, with VSS
halfway between two VDD straps. They run the full core height.

The chip feeds them from horizontal TopMetal2 straps of its own. A TopMetal2 strap of each net must cross every
TopMetal1 strap of that net at least every 100 um along it, with a TopVia2 array over the whole overlap. These
crossings are the block's feed points. The block's static IR-drop budget of 3% a rail is counted from them, and
the chip budgets the drop of its own grid down to them. An instance draws about 83 mA at the typical corner
on the workload run (99.83 mW at 1.2 V, *Closure and the first sign-off run* record), about 0.16 mA a crossing at
the mean density, and the block's own static drop from these crossings is 0.11% on VDD and 0.13% on VSS. Straps fed only at the block's north and south edges
would use over a quarter of the block's budget in TopMetal1 alone.

TopMetal2 belongs to the chip. The block has no TopMetal2 shapes, and the chip may route power and signals over
it on TopMetal2. The chip's own fill must bring TopMetal2 to the kit's minimum density of 25%, since the
block's fill stops at TopMetal1. The chip places no cells and routes nothing on TopMetal1 or below inside the outline.

Clocks and resets
-----------------

================= ==================================================================================
Signal            What the chip provides
================= ==================================================================================
``clk``           153.6 MHz in functional operation, 50 MHz in scan shift. It must run while
                  ``rst_n`` is low.
``reg_clk``       50 MHz, asynchronous to ``clk``, in both modes
``rst_n``         low for at least 8 ``clk`` cycles and 4 ``reg_clk`` cycles, with both clocks
                  running. It may fall at any time and must be free of glitches.
``reg_rst_n``     asynchronous assertion, low for at least one ``reg_clk`` cycle, free of glitches
``scan_en``       0 in functional operation, 1 in scan shift
``test_mode``     0 in functional operation, 1 in scan shift
================= ==================================================================================

In scan shift both resets are held high, since ``test_mode`` hands each reset pin straight to its flops. What
each reset does is stated in the *Interface and register specification*, section "Resets".

The block's port budgets count from the mean clock arrival at its registers. The timing model gives the
insertion delay from ``clk`` and ``reg_clk`` to that mean, and the chip's clock tree allows for it on the paths
between the demodulator and the block.

Port timing
-----------

================================ ======================================================================
Interface                        Budget outside the block
================================ ======================================================================
demodulator inputs               2.3 ns after the ``clk`` edge
demodulator outputs              2.6 ns before the next ``clk`` edge
register port, in and out        9 ns against ``reg_clk``
scan ports                       40% of the shift period (8 ns)
``rst_n``, ``reg_rst_n``         asynchronous
================================ ======================================================================

The register port follows the four-phase handshake of the *Interface and register specification*, section
"Register port". An access takes about 6 ``reg_clk`` cycles, and up to about 20 ``clk`` cycles more behind burst
traffic in the store.

Scan and array test
-------------------

Each instance has nine chains, eight on ``clk`` of 1,631 to 1,653 flops and one on ``reg_clk`` of 87, in the
routed netlist. One load takes about 1,653 x 20 ns = 33 us at 50 MHz. The SRAMs are not on the chains. The chip's test
program covers them over the register port, where the whole store of an instance is 4,096 taps of 32 bits.
Writing and reading every tap once takes about 4,096 x 2 x 6 x 20 ns = 1.0 ms an instance, and the four
instances have ports of their own.
