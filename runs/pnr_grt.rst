Global route with repair
========================

Run ``pnr_grt`` is ``make FLOW=build/pnr REPAIR_TNS=0 grt`` on the tree of ``pnr_cts``, with the flow SDC that
times the scan controls over ten cycles. It took 19 minutes, most of it in setup repair.

The router leaves half of M2, 40% of M3 and 20% of M4 to M7 aside for the cells' pin access, as
``set_global_routing_layer_adjustment`` settings in ``flow/grt.tcl``. It routed without overflow::

    Total          3409771       1280392           37.55%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 867516 um

Repair then ran on global-route parasitics: ``repair_design``, setup repair on the worst endpoint at a
time, hold repair with a 20 ps margin (229 more buffers), each followed by legalization and an
incremental route. ``repair_antennas`` found no diode class in the kit (``GRT-0246``), and
``check_antennas`` found nothing, since the ASAP7 LEF carries no antenna rules.

=============================== ================== ==================
Figure (flow SDC)               Before repair      After repair
=============================== ================== ==================
Setup WNS / TNS slow            -524.6 / -893,038  -353.9 / -724,498 ps
Setup WNS / TNS fast            -125.4 / -3,797    -66.1 / -1,926 ps
Hold WNS slow / fast            +26.8 / +0.4       +33.5 / +20.0 ps
Overflow                        0                  0
Cell area                                          7,907 um2 (19,143 with SRAMs)
=============================== ================== ==================

The worst paths are still the update buffer's gate enables (``u_ub.g_entry[9].u_gate.u_icg/ENA``,
-280 ps before the last incremental route) and its data from the compare units. The last repair left
20 data pins over the Liberty slew limit of 320 ps (worst ``place23317/A`` at 449 ps); the ECO stage's
``repair_design`` takes them. Timing is not near closure, so detailed routing here is a trial of the
flow and its tools, not a candidate for sign-off.
