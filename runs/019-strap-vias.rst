Strap vias in the macro keep-out
================================

The strap offset of 20.8 um puts a TopMetal1 VDD strap at x = 972.38 to 974.58 um, in the keep-out west of the
macro column (macros from x = 975.36 um). The rows beside the macros end at 971.52 um, so their rails stopped
0.86 um short of the strap, which had via stacks only on the 172 rows of the channels. The rails beside the
macros were fed from the strap 75.6 um west alone, and sign-off read the VDD drop at 0.27% (*Sign-off of both
revisions* run record).

The grid stage now lengthens each row that ends at a keep-out by the keep-out less one site while the grid is
built, then puts the rows back as they were. The rails follow the longer rows to 974.88 um, 0.48 um clear of
the macros' Metal1 obstruction, and the core grid's Metal1 to TopMetal1 connection places a stack on every VDD
rail under the strap. Placement sees the rows unchanged. A short row beside the cut one did not serve, since
the grid removes row slivers that no full strap reaches (it removed 266 of 270).

=================================== =============== ===============
Figure                              Before          After
=================================== =============== ===============
via stacks on the keep-out strap    172             302
rails ending at the keep-out        971.52 um       974.88 um
check_power_grid, VDD and VSS       connected       connected
global route overflow (route stage) 165 tracks      133 tracks
worst setup / hold (route stage)    +0.46 / +0.05   +0.46 / +0.06
worst setup / hold (ECO stage)      +0.62 / +0.05   +0.63 / +0.06
router DRC faults (ECO stage)       0               0
=================================== =============== ===============

Outcome
-------

The change was taken out again before release 1.1. With the spare cells and the region fix in the same flow,
sign-off's slack check (``--only slack``) read the worst setup at +0.023 ns with these rails and +0.270 ns
without them, and the hold at +0.031 ns and +0.053 ns. The worst paths with the rails ran from
``g_lane[1].u_lane.u_store.request_wdata[13]`` to the store's launch registers, whose nets now carried 0.26
to 0.39 pF and slewed at up to 1.6 ns, because the new stacks close most tracks of the strip through which
the store's nets pass the macros' west ends. With the fill timed as grounded metal that layout read -0.361
ns before the fill's keep-away and -0.037 ns after it (*Timing with metal fill* run record).

============================================= =============== ===============
Layout with spares and region fix             With the rails  Without
============================================= =============== ===============
sign-off worst setup, slow func               +0.023 ns       +0.270 ns
sign-off worst hold                           +0.031 ns       +0.053 ns
global route overflow (route stage)           176 tracks      110 tracks
============================================= =============== ===============

The strap in the keep-out therefore keeps its 172 stacks on the channel rows, and the rails beside the macros
stay fed from the strap 75.6 um west. A via stack under that strap needs a Metal1 rail beneath it, which only
a row through the keep-out gives, and every such rail takes the tracks that the store's nets need there. The
drop is measured again in release 1.1 (*Release 1.1* run record).

What was not run
----------------

The IR drop, the grid, routing and DRC checks were not run on the layouts with the rails.
