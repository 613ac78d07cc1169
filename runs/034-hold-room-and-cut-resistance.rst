Hold repair room and cut resistance
===================================

Release 2.2 missed hold at the fast corner on about 50 ends, most of them scan hops in lane 0, and the slow
corner's slew limit on two pins of lane 1's store (runs/033). The RTL, constraints, outline, pins and grid did
not change. The flow was mended in two places and the three revisions were laid out again, which forms release
2.3.

Cause
-----

The worst hop of release 2.2 goes from FFE tap 5's ``held_q[1]`` to tap 20's ``held_q[10]``, two registers
behind different clock gates. The routed database was timed at the fast corner in the ``shift`` mode three ways:

=================================== ============== ============= ==========
Parasitics                          launch clock   capture clock slack
=================================== ============== ============= ==========
sign-off's extraction               1.068 ns       1.313 ns      -0.032 ns
the flow's extraction, as it was    1.007 ns       1.162 ns      +0.062 ns
the flow's extraction, LEF cuts     not listed     not listed    -0.049 ns
=================================== ============== ============= ==========

The platform's RC script sets Via1 to Via4 to 2 ohm a cut against the LEF's 20, and TopVia1 and TopVia2 to a
tenth of theirs. The flow's estimates and extraction kept those values, so the capture branch, whose clock
reaches the register through more cuts, arrived 0.15 ns early, and the hop read 0.094 ns better than sign-off
reads it. With the LEF's values the flow read the 128 ends that sign-off puts under +0.02 ns between 0.024 ns
worse and 0.000 ns better than sign-off, the median 0.015 ns worse, since the flow extracts nominal capacitance
where sign-off's fast corner takes 0.88 of it.

The closing stage's hold repair still found 58 ends under its 0.06 ns margin and reported no room in the rows
for hold cells, at 69% utilization. The legalizer keeps each placement region closed to cells outside its
groups, and the regions cover nearly every row, so a new hold buffer, which belongs to no group, found no legal
site and the repair took it back. Repairs of slew and load were refused in the same way (``Detailed placement
failed on 116 instances`` in the clock tree stage, for buffers behind tie cells). On the clock tree stage's
database, hold repair with the regions in place added one buffer and left 114 ends under the margin. With the
regions lifted it added 127 buffers in 4 s and met the margin at every end.

Fix
---

- ``layout_settings`` sets every cut layer to the kit's LEF resistance, for estimates and extraction alike, and
  fails if the database then holds another value. The fill timing and the views take the same table.
- Repairs from the placement stage on run with the regions lifted. On a placement the regions are laid again as
  they were and the new cells join the region they stand in. On a routed layout no legalization follows, and a
  cell can stand across a region's edge, so the regions are left off from the route stage's last repair on.
- The slew margin of the repairs goes from 10% to 15%, since sign-off's slow corner takes 1.12 times the nominal
  capacitance that the flow extracts.

Five further changes followed from the first runs of the new flow:

- With room, the repairs put inverter pairs into the scan-enable tree and sized its buffers down. The closing
  stage restored only buffers, and its walk from ``scan_en`` stopped at the first inverter, so a timing of the
  new base layout on its view SPEF read 27 pins of that tree up to 1.0 ns over the slew limit at the slow corner.
  The walk now passes inverters and sets them to ``sg13g2_inv_4`` (2,447 cells restored).
- The guard ECO looks for each new flop's reset and scan-enable tree from its anchor register. A repair had put
  an inverter pair ahead of lane 0's ``mu_ffe[0]``, so the script now walks up through buffers and inverters to
  the tree.
- The guard ECO's repair added a hold buffer and a diode on ``scan_in[2]``, which changed that pin's antenna
  areas in the LEF abstract, and the views check failed on the two revisions' abstracts. That repair now leaves
  the port nets untouched.
- A sign-off run of that clone's base revision (commit 974a668) passed every check but three. Slack and the
  slew item of electrical failed only on the pending rows of release 2.2, which nothing failed under any more,
  ``rebuilt`` on the views of release 2.2, and electrical on ``port_buffers: 2 ports meet logic with no buffer
  or pad between: scan_in[2], scan_in[4]``. With room, the repairs had taken out the buffers that stitching
  puts behind the scan inputs. The closing stage now gives every input port whose net reaches a cell other
  than a buffer or a diode a buffer of its own at its pin, kept by ``set_dont_touch``, and the pending rows
  were dropped.
- A repair can put an inverter above a branch of the scan-enable tree and another below it, which leaves that
  branch's tree nets inverted. The guard ECO now takes for a new flop only tree nets with the polarity of its
  anchor register's pin (see Layout for the run that showed it).

Layout
------

The release is the layout of commit bacadd4. A clean clone of commit 974a668 was built into an empty build folder
by ``make -j 4 signoff THREADS=4 RECORD=--record``, with the outline, pins, pin order and grid of release 2.2 and
the same synthesized netlist (110,660 cells). That make stopped at the guard revision's views check, and its
build was then taken to the commits that followed and made again, so that only the stages whose inputs changed
ran again: the guard stage for the port nets and the tree polarity, and the closing stage of the base revision
for the port buffers, with every stage after them.

A second clean clone, of commit eea1e8d, kept the scan inputs' buffers from stitching on. Its layout differed
from the first from the placement on, and its clock tree hung lane 0's first macro pair a level deeper, so the
project's clock check read those macros' clock 0.785 ns ahead of the registers' mean, under the 0.8 to 1.2 ns of
the plan. Its guard revision failed scan shift on chains 0 and 4, the four-state ``reset_reg`` run and the
equivalence proof, on the tree polarity above. That layout was set aside, and the port buffers moved to the
closing stage.

======================================= ========================== ==========================
Figure                                  Release 2.2                Release 2.3
======================================= ========================== ==========================
clock tree stage, setup / hold          +0.43 / -0.03 ns           +0.52 / +0.06 ns
hold buffers, base (routed netlist)     430                        1,438
utilization after routing               69.1%                      68.1%
last global route overflow              188 tracks                 103 tracks
closing stage, setup / hold (flow)      +0.44 / +0.02 ns           +0.62 / +0.10 ns
scan-enable cells restored              2,094                      2,447
input ports buffered again              none                       3
guard ECO, cells added / moved          93 / 0                     115 / 0
hangover change, nets routed again      35                         35
======================================= ========================== ==========================

Most of the new hold buffers are ``sg13g2_buf_1`` on the SRAM data inputs, where the flow alone adds 0.15 ns of
hold uncertainty, and on scan hops between gated branches. The closing stage buffers ``scan_in[2]``,
``scan_in[4]`` and ``test_mode`` again. Before the views were committed, a timing of the base layout on its view
SPEF with sign-off's constraints read +0.257 ns setup at the slow corner in ``func``, +0.100 ns hold at the fast
corner in ``shift`` and no slew over the limit.

Sign-off
--------

The build was taken to commit 23f1466, which commits the views of this layout, and recorded there by ``make -j 4
signoff THREADS=4 RECORD=--record``. Every project check passed but the fill timing of the guard and hangover
revisions, which stopped the make before sign-off:

.. code-block:: text

   revision corner   mode     setup_ns    hold_ns
   base     slow     func      +0.0884    +0.3022
   base     fast     func      +2.5966    +0.0970
   guard    slow     func      -0.0255    +0.3022
   hangover slow     func      -0.0277    +0.3022
   fill timing: slow func: negative slack

Both misses are on one path of lane 0's store read-back, from ``g_bank[1].held[63]`` to ``read_word[31]``, which
runs through an ``sg13g2_inv_1`` placed in the FFE (1.69 ns) and an ``sg13g2_nand4_1`` (1.99 ns) on long wires,
and which the guard layout meets by +0.145 ns without the fill. The fill stage keeps its fill clear of nets on
paths that the trial fill brings within 0.1 ns of zero, and that path's nets were not among the 25 that the
guard revision's trial named (its trial read -0.382 ns at the slow corner). The miss
stands in ``signoff/pending`` under ``fill-setup``. The rest of ``make -k`` passed, and the three sign-off runs were
then made on that build by ``signoff run ... --record``, the guard and hangover runs side by side:

.. code-block:: text

   SIGNOFF PASS yarraman_eq: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS yarraman_eq_guard: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS yarraman_eq_hangover: 31 passed; not applicable: levels, faults, record

The first hangover run was stopped when the machine ran short of memory beside the guard run, and started again
alone. It passed, with setup +0.142 ns, hold +0.100 ns and 78.11 mW. The guard ECO added 115 cells by sign-off's count and moved, removed or resized none.

========================== ========================== ==========================
Figure                     Release 2.2                Release 2.3
========================== ========================== ==========================
setup, base / guard        +0.170 / +0.170 ns         +0.257 / +0.145 ns
hold, base / guard         -0.032 / -0.033 ns         +0.100 / +0.100 ns
with fill, base            +0.135 / -0.041 ns         +0.088 / +0.097 ns
with fill, guard           +0.124 / -0.041 ns         -0.026 / +0.097 ns
slew over the limit        2 pins                     none
power, base / guard        82.98 / 83.12 mW           77.96 / 78.11 mW
clock network power, base  23.26 mW                   18.38 mW
static drop                0.185%                     0.100%
clock skew (sign-off)      0.351 ns                   0.233 ns
last global route overflow 188 tracks                 103 tracks
guard ECO added, moved     93, 0                      115, 0
mutants, base              27 / 30, 18 / 20           27 / 30, 18 / 20
========================== ========================== ==========================

The clock network's power fell by 4.9 mW and sign-off's clock skew by 0.12 ns with the new flow. The cause was
not looked into.
