Release 1.0
===========

Release 1.0 is the layout of commit 2385b53 in both revisions, signed off by the clean-checkout run of the *Sign-off
of both revisions* run record. The same build, with its checkout moved beside the project's folder so that the
locked limits are compared, was brought up to commit 6122914, which adds the recorded figures and no change to
the sources, constraints or flow, and the release bars were run on each configuration:

.. code-block:: text

   signoff run signoff/yarraman_eq.toml --release
   signoff run signoff/yarraman_eq_guard.toml --release

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS yarraman_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS yarraman_eq_guard: 31 passed; not applicable: rebuilt, levels, faults

Both runs compared the locked limits (``lock``) and held every main figure to ``runs/signoff.csv`` within 2%
(``record``, 18 figures each). The figures equal those of the clean-checkout run. The release leaves out the kit's
extra DRC rules, as it does above 10,000 cells, and sign-off's density rules stay off, since they include
TopMetal2, which the chip fills. The project's own density check passes on both filled layouts (*Metal fill*
run record).

What the release carries open
-----------------------------

``signoff/pending`` lists one item under a key of the project's own, ``global-route-overflow``. Sign-off judges no
global route, so the release bars pass with it. The last global route before detailed routing still overflows
by 165 tracks (*Channel mouth demand* run record), and detailed routing ends with no router, antenna or wiring
fault. The release is made from this routed layout, with the item named.

The equivalence of the final netlist to the RTL rests on a full proof of the project's own (``make equiv``) and
on sign-off's ``rtl`` check, in which 1,378 of 42,023 compare points, the multipliers' nibble products, rest on
20,000 random cycles. No chip-level run has read the views.
