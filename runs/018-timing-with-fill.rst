Timing with metal fill
======================

The metal fill is added to the streamed GDS alone (*Metal fill* run record), and every timing figure so far,
sign-off's included, was extracted from the routed database without it. This run measures what the fill does
to timing and to the parasitics.

Sign-off's extraction and database fill
---------------------------------------

``flow/fill_def.py`` copies the routed DEF and adds the filled GDS's fill as its FILLS section (731,125
rectangles on the base revision, L-shaped pieces split into boxes). Sign-off's slack check was run on a scratch
configuration that read this DEF. It passed all 39 items with exactly the figures of the layout without fill
(setup +0.29614 ns, hold +0.052345 ns), and its three SPEFs are the same as those of the run without fill,
line for line apart from the date. Sign-off's extractor therefore does not count fill that is held as fill in
the database, and putting the fill into ``build/final`` would change none of its figures.

Those SPEFs also show how sign-off makes its corners. It extracts once, and the three files differ only in
their capacitance unit: 1.12 pF at the slow corner, 1 pF at the typical and 0.88 pF at the fast one.
Resistance is not scaled.

The filled layout's own timing
------------------------------

``make fill-timing`` and ``make guard-fill-timing`` (``scripts/checks.mk``, with ``-j 6``) time each
revision's filled layout. The fill is put into a copy of the routed DEF as above, turned into rectangles of
a special ground net, and extracted with the kit's pattern rules and the technology LEF's cut resistances.
The extractor takes the net as grounded metal beside every signal wire. This is the conservative side for
delay, because floating fill puts a second capacitance in series and adds less. The nominal SPEF is then
written at sign-off's three capacitance scales, and each corner and mode is timed with the project's SDC in a
session of its own. The table and the reports are in ``build/fill-timing/`` and ``build/guard/fill-timing/``,
and the target fails on a negative slack or a missing figure.

Without the fill the same extraction gives sign-off's typical SPEF exactly (every net's capacitance and the
total resistance agree), and the same timing (slow func setup +0.2961 ns, fast func hold +0.0523 ns).

======== ======= ====== ============ =========== ============ ===========
Revision Corner  Mode   Setup ns     Setup ns    Hold ns      Hold ns
                        without fill with fill   without fill with fill
======== ======= ====== ============ =========== ============ ===========
base     slow    func   +0.2961      **-0.0072** +0.2110      +0.1908
base     slow    shift  +0.9780      +0.7767     +0.2110      +0.1908
base     typical func   +1.8009      +1.6091     +0.1120      +0.1112
base     typical shift  +3.0764      +2.9849     +0.1120      +0.1112
base     fast    func   +2.4378      +2.3127     +0.0523      +0.0471
base     fast    shift  +4.2244      +4.1726     +0.0523      +0.0471
guard    slow    func   +0.270       **-0.0123** n/a          +0.1908
guard    slow    shift  n/a          +0.7737     n/a          +0.1908
guard    typical func   n/a          +1.6081     n/a          +0.1112
guard    typical shift  n/a          +2.9832     n/a          +0.1112
guard    fast    func   n/a          +2.3114     +0.052       +0.0471
guard    fast    shift  n/a          +4.1717     n/a          +0.0471
======== ======= ====== ============ =========== ============ ===========

The figures without fill are sign-off's, for the guard revision only its worst setup and hold (*Sign-off of
both revisions* run record). The guard revision's fill has 730,083 rectangles. Both revisions fail the slow
func setup check with the fill grounded, and every hold check keeps at least +0.047 ns.

On both revisions the failing path runs from the store's reset synchronizer (``u_rst_store.chain[1]``) through its fanout tree
into ``g_lane[1].u_lane.u_store.launch_data[99]``. Most of its delay is one ``sg13g2_o21ai_1`` (1.60 ns),
which is driven by an ``sg13g2_buf_1`` on a loaded net. The fill spacing to the nets of this path was not
examined. The proposed fix is a keep-away that the fill stage takes from the timing report: the nets of every
path within a margin of zero (0.1 ns, say) get a wider fill spacing, for example one piece pitch, before the
free area is cut. The density margin of each layer must then be checked again with ``make density``. A
repair in the ECO stage that sizes the ``buf_1`` and the ``o21ai_1`` would serve as well. Neither was done.

Keep-away
---------

The fill stage now keeps the fill clear of the nets that it would slow most. Each revision is filled once as
a trial, and the trial is timed as above. The nets of every path that ends within 0.1 ns of zero at any corner
and mode (``FILL_KEEPAWAY_SLACK``) are then read from the routed DEF, and the fill keeps 5 um from their wires
on their own layer and the layers next to them (``flow/fill_keepaway.py``). The layout is then filled again,
and ``make fill-timing`` and ``make guard-fill-timing`` time that final fill. Both now run in ``make signoff``.

On the layout of release 1.1 (spares and the region fix, *Layout of release 1.1* run record):

======== ======= ====== ============ ============ ============ ===========
Revision Corner  Mode   Setup ns,    Setup ns,    Hold ns,     Keep-away
                        trial fill   final fill   final fill   rectangles
======== ======= ====== ============ ============ ============ ===========
base     slow    func   +0.1587      +0.1587      +0.2155      0
base     slow    shift  +0.6126      +0.6126      +0.2155
base     typical func   +1.5697      +1.5697      +0.1157
base     typical shift  +2.8900      +2.8900      +0.1157
base     fast    func   +2.1519      +2.1519      +0.0532
base     fast    shift  +4.1448      +4.1448      +0.0532
guard    slow    func   +0.0779      +0.1531      +0.2017      1,070
guard    slow    shift  n/a          +0.6133      +0.2017
guard    typical func   n/a          +1.5672      +0.0893
guard    typical shift  n/a          +2.8903      +0.0893
guard    fast    func   n/a          +2.1498      +0.0270
guard    fast    shift  n/a          +4.1449      +0.0270
======== ======= ====== ============ ============ ============ ===========

On the base revision no path came within 0.1 ns, so its final fill equals the trial. On the guard revision the
keep-away took the slow func setup from +0.078 ns to +0.153 ns. On an earlier layout of this release, with
rails under the keep-out strap, the keep-away took the slow func setup from -0.361 ns to -0.037 ns, from 32 nets
and 3,828 rectangles, and that layout was dropped for its setup without fill (*Strap vias in the macro
keep-out* run record). Metal1 to Metal5 of the base revision's final fill reach 42.5 to 47.2% with the drawn
metal, and TopMetal1 35.8%.

Parasitics
----------

``scripts/spef_compare.py`` compares the typical SPEF of the filled layout with sign-off's.

======================================== =================
Figure                                   Change with fill
======================================== =================
total net capacitance                    1,287 to 1,388 pF (+7.9%)
median net (over 0.5 fF)                 +5.1%
90th percentile net                      +20%
largest ratio                            2.19 times
``clk`` port net                         11.25 to 16.05 fF (+43%)
``reg_addr[0]`` port net                 3.52 to 6.00 fF (+70%)
total resistance                         +0.03%
======================================== =================

Port nets near the die edge gain the most, because the fill reaches up to the edge spacing there. The
delivered SPEF and timing models are extracted without fill, so they read up to about 8% less capacitance in
total than the grounded fill gives, and a port net can read less than two thirds of it. Either the views
should come from the filled layout, or the integration notes should give these figures as a bound.

Not run
-------

The guard revision's per-corner figures without fill were not run again. Only the grounded bound was timed, not floating fill.
A scratch configuration that points sign-off at a filled DEF is not committed. The checks were seen to fail on
bad input: a timing session with no SPEF stops with ``no parasitics``, the table fails with ``missing``
figures when the slack files are absent, and ``make fill-timing`` fails on the slow func setup slack above.
