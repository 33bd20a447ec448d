Detailed route trial
====================

Run ``pnr_route_trial`` is ``make FLOW=build/pnr REPAIR_TNS=0 route`` on the global route of ``pnr_grt``:
``detailed_route`` with eight threads, pinned to eight cores, then fill. The design misses setup by about
350 ps, so this run is a trial of the stage and its tools on a full-size netlist, not a sign-off candidate.

Pin access and the track assignment took 3 minutes. The router's iterations then ran as follows, with the
memory at 20 to 24 GB::

    [INFO DRT-0199]   Number of violations = 24626.     (iteration 0, 14 minutes)
    [INFO DRT-0199]   Number of violations = 6016.      (iteration 1, 21 minutes)
    [INFO DRT-0199]   Number of violations = 6121.      (iteration 2, 16 minutes)

After iteration 1 the markers were M3 spacing (695), M1 spacing at pin access (382), shorts on M2 (307),
M4 (162) and M3 (150) and V3/V4 cut spacing (153, 122). M2 carries 98 mm and M3 184 mm of wire.
Iteration 2 did not lower the count. Iteration 3 was running when this record was written, 54 minutes
into the stage, so the stage's end, the fill, the GDS, the hand-off views and the ECO stage were not
reached in this pass. Whether the router converges on this netlist is open.

The router's load comes mostly from the 5,400 hold buffers, which add about 10% to the cells in the
lower-left quadrant, and from the global-route adjustments, which were kept modest (0.5 on M2, 0.4 on
M3, 0.2 above) against a placement trial at 34% usage. A timing-clean netlist without the hold buffers
of a location-stitched scan chain should route faster.
