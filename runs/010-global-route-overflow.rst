Global-route overflow
=====================

The route stage builds the detailed router's guides from a last global route, and on run G that route still
overflows by 344 tracks (``route: global route overflow 344``). The detailed router clears it, with 0 router,
antenna and wiring faults, but the block does not yet route with no overflow.

The congestion report that the stage leaves in ``build/route/congestion.rpt`` was written by a later,
incremental global route of the repair after detailed routing, which overflows by 977 tracks, so it is not the
guides' own. It shows where the crowding lies: 616 of the 977 tracks are in the gcells between x = 930 and
1,010 um, at the macro column's west edge (975.36 um), 464 of them horizontal. There they gather in two bands,
y = 1,600 to 1,720 um and y = 480 to 580 um, along the upper edge of each lane's lower channel, where the DFE
stands. Most gcells are one to three tracks over, on nets between the DFE and the lane's logic and on the
store's write-back and launch nets.

One experiment on run G's clock-tree database lowered the global router's layer adjustments from Metal2 0.4,
Metal3 0.3, Metal4 and Metal5 0.15 to 0.3, 0.15, 0.1 and 0.1. The overflow fell to 122 tracks, and detailed
routing again ended with 0 router, antenna and wiring faults. It was not taken into the flow, since it only
lends the global router capacity and leaves the crowding at the channel mouths where it is.

A second experiment, from synthesis on, tried the floorplan instead. The corner keep-outs at the channel
edges (80 um west and 40 um east of the column, 40 um each side of the edge, at 50% density) are shorter
than the 100 to 120 um over which the overflow lies, so they were stretched to 120 um each side. The last
global route then overflowed by 551 tracks, against 344, with detailed routing still clean: the cells kept
out of the corners crowd the logic beside them. It was dropped, and the overflow stays open.

A third attempt counted the demand at each mouth and removed what the count showed to be wrong (*Channel
mouth demand* run record).
