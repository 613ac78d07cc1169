Layout of release 1.1
=====================

Release 1.1 changes the flow, the views and their checks, and leaves the RTL as frozen. The layout of commit
cc30521 carries four changes against release 1.0 (commit 2385b53):

* 53 spare-cell clusters, 1,060 cells, in both lane bands and beside the controllers (*Spare cells* run
  record, and the plan, section "Spare cells").
* The region fix in ``join_regions``: a buffer or inverter that stands wholly outside its group's region leaves
  that group and joins the region it stands in.
* Views extracted as sign-off extracts, one SPEF a corner, each timing model from its own corner's SPEF, and a
  views check that times every port through each model against the routed netlist (*Views per corner* run
  record). The small views of both revisions are committed under ``views/`` and named under ``[[rebuilt]]``.
* Timing of the filled layout, and a keep-away of the fill around the nets of paths that it would bring within
  0.1 ns of zero (*Timing with metal fill* run record).

Rails under the VDD strap in the macro keep-out were tried and taken out again, since their via stacks cost the
store's paths 0.25 ns of setup (*Strap vias in the macro keep-out* run record).

Region fix
----------

Each stage now logs how many buffers it regrouped and, when it writes its database, how many stand wholly
outside their group's region. On this layout the place stage regrouped 9 buffers (the reset and scan-enable
trees built there), the clock tree stage 73, and every other call none. Every stage from global placement to
the ECO stage wrote its database with none outside their region:

.. code-block:: text

   build/place/place.log:   regions: 9 buffers stood wholly outside their group's region and were regrouped
   build/cts/cts.log:       regions: 73 buffers stood wholly outside their group's region and were regrouped
   build/eco/eco.log:       regions: 0 buffers stand wholly outside their group's region

In a scratch session on the release 1.0 database, a lane 1 buffer moved into lane 0's band was counted once,
regrouped into ``lane0`` by ``join_regions``, and then counted no more.

Sign-off
--------

The whole sign-off run of the base revision was made on the working build of this layout, with
``--record`` (``signoff run signoff/yarraman_eq.toml --record -j 6``). The guard revision was run with the
checks below only, for lack of time for a second whole run:

.. code-block:: text

   signoff run signoff/yarraman_eq_guard.toml --only lock,frozen,size,equiv,rtl,structure,crossings,placement,
     macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt

The base run had passed 26 checks with none failed (lock, rebuilt, design, size, bench, structure, placement,
grid, coverage, antenna, crossings, equiv, parasitics, electrical, slack, corners, lvs, drc, exceptions, clocks,
constrained, macros, sdc, routing, gatesim, activity) when this record was written, and had not ended. It gives
no verdict here, and ``runs/signoff.csv`` was not rewritten. The guard run ended in:

.. code-block:: text

   SIGNOFF PARTIAL yarraman_eq_guard (not signed off): 21 passed; not run: design, bench, coverage, mutants,
     gatesim, power, ir, drc, lvs, levels, goals, faults, record

The base run's ``rebuilt`` check ran while the committed typical ``shift`` model of the base revision was still
the one whose first build had stopped part way (the views check had failed on it). The model was built again
and committed, and ``signoff run signoff/yarraman_eq.toml --only rebuilt`` then passed 10 of 10 items.

Worst slacks without fill: base setup +0.270 ns and hold +0.053 ns (``--only slack`` on this layout), guard
setup +0.175 ns and hold +0.029 ns. Both density checks pass on the final fill (``make density``,
``make guard-density``). The three worst paths per revision were not extracted for this record.

The project's own checks on this layout: the floorplan and clock checks pass (skew 0.174 ns at the slow corner
and 0.091 ns at the fast one, widest fanout 8, 27 leaves of fanout 7 or less near ``u_regctl``), the scan shift
passes through all nine chains of both revisions, the four-state run of the routed netlist passes, and the
equivalence proofs pass (base 36 s, guard 41 s). The views check passes on both revisions, the models reading
no port more than 0.006 ns better than the netlist with its corner's SPEF, and the two revisions' LEF abstracts
and pin orders are equal. The guard ECO added 94 cells (90 of the guard, 4 repair buffers). Its stage moved none, and sign-off counts four
moved by one site in the legalization after the routed repair (corrected in the *Release 1.3* record).

Not run
-------

``make signoff`` from a clean checkout and ``signoff run --release`` on either configuration were not run on
this layout, so release 1.1 is not made. The guard revision's bench, coverage, mutants, gate-level simulation,
power, IR drop, DRC and LVS checks were not run on it. The kit's extra DRC rules were not run.

The clean-checkout run and the release runs followed on commit 3a30fa1 (*Release 1.1* run record).
