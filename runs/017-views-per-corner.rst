Views per corner
================

The release 1.0 views carried one SPEF at nominal RC from the router's own extraction, and every timing model,
slow and fast included, was written from it. That extraction read the via layers at 2 ohm a cut, the value that
the platform's RC script leaves in the database, where the LEF and sign-off take 20 ohm (Via1 to Via4). Against
sign-off's nominal SPEF of the same layout its resistance summed to 0.23 of sign-off's, and its capacitance was
8% higher on the median net (5% to 95% of nets: 0.99 to 1.28 times).

The views are now extracted by OpenROAD from the routed DEF with the kit's ``IHP_rcx_patterns.rules`` and the
LEF's cut resistances. The platform's ``rcx_patterns.rules`` is a link to the same file. Apart from its header
the nominal SPEF is identical to sign-off's. Sign-off's slow and fast SPEFs differ from its nominal one only in
``*C_UNIT``, 1.12 and 0.88 pF, so the flow scales ground and coupling capacitance by those factors and keeps the
resistance. Net for net, the three SPEFs then agree with sign-off's in ground capacitance, coupling capacitance and
resistance. Each timing model is written from its own corner's SPEF, and every views session reads the SPEF
before the constraints. The ``clk`` reference of the written ``func`` SDC moved from
``g_lane[1].u_lane.u_store.g_launch[2].taps_dfe`` to ``g_lane[0].u_lane.u_store.write_hold[238]``.

The views check now times every port (setup and hold, clock to output, the scan ports) through each model in a
one-instance wrapper and through the routed netlist with that corner's SPEF, and fails beyond 0.02 ns. The table
gives model slack minus netlist slack over the 454 port checks, the same in ``func`` and ``shift``:

======== ============================= ================================= ===============================
Corner   Release 1.0 models            Slow model from the nominal SPEF  Per-corner models
======== ============================= ================================= ===============================
slow     -0.535 to +0.607 ns           -0.254 to +0.306 ns               -0.006 to 0.000 ns
typical  -0.350 to +0.379 ns           not written                       -0.001 to 0.000 ns
fast     -0.238 to +0.260 ns           not written                       -0.001 to 0.000 ns
======== ============================= ================================= ===============================

The check failed on both earlier sets, as it must::

  FAIL yarraman_eq_slow_func ports    454 port checks, model minus layout slack at most +0.607 ns (scan_out[7] max), 291 beyond 0.02 ns
  FAIL yarraman_eq_slow_func ports    454 port checks, model minus layout slack at most +0.306 ns (scan_out[6] max), 287 beyond 0.02 ns

and passes on the new views of both revisions::

  pass yarraman_eq_slow_func ports    454 port checks, model minus layout slack at most -0.006 ns (scan_out[6] max)
  VIEWS CHECK PASS build/guard/views
  pass revisions yarraman_eq.lef equal
  pass revisions yarraman_eq.pins.csv equal

``rst_n`` and ``reg_rst_n`` are left out of the comparison. Their bound ignores the clock latency, which the model
cannot hold, and the models read them up to 2.85 ns (slow, ``rst_n``) better than the netlist. The check's
twelve timing sessions take about 20 s a revision, and the extraction about 2 minutes.

Not run: sign-off's timing on the new views, a chip-level read of them, and the commit of final views, which
must be built from the final layout of release 1.1.
