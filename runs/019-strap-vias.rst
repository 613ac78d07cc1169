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

What was not run
----------------

The flow ran from the grid stage to the final DEF, but the sign-off checks (grid, ir, power and routing) were
not run on it, so the IR drop of the new layout is not known yet, and the kit's DRC was not run either. The new
stacks close most of the Metal2 to Metal5 tracks of the keep-out strip at every other row, which the router's
count of DRC faults and the overflow above should be watched for.
