Placement after the trainer and update-buffer restructuring
===========================================================

Run ``place_restructured`` is ``make FLOW=build/rtl_fix/flow place`` on the RTL of commit ``fbc31df``, pinned to
eight threads: ORFS synthesis at the slow corner with LVT and RVT, then the project's floorplan, scan swap,
grid, global placement, chain stitching, repair and detailed placement. Timing is the flow SDC at SS with
placement parasitics and ideal clocks, so the clock tree, hold and the extracted wires are not in these figures.
Every figure rests on the typical-only SRAM model and is an estimate.

The first placement (run ``pnr_place``) missed by 348 ps. Its failing paths were logic depth, not wire: the
trainer's third stage compared the probed entry's 35-bit target and region pointer, decided the update and
then chose, for each of the sixteen buffer entries, between the BTB and the OTA push data, about 25 levels from
``u_cmp_even.fields`` to ``u_ub.g_entry[1].word_q``. The forward match waited for the arbiter's chosen set, and
the drain chose its oldest entry from the age matrix in the cycle that it drove the macro pins::

    u_ub.g_entry[1].word_q[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1012.84 1361.06 -348.21 (VIOLATED)
    -348.2  1364  u_cmp_even    -> u_ub
    -322.2   990  u_ub          -> u_forward
    -264.1   420  u_cmp_even    -> u_region
    -237.9    74  u_ub          -> g_array (macro pins)

The per-way target and probe compares moved into L2 beside the tag compare, each buffer entry's data select now
comes from registered state with the late decision gating only enables, the forward match compares every
candidate set in parallel and lets the grant pick one bit, and the drain select, the free count and the flush
controls became registers.

================================= =============== =================
Figure                            ``pnr_place``   ``place_restructured``
================================= =============== =================
Cells after synthesis             47,871          47,448
Cells after placement             53,606          46,999
Setup WNS, func                   -348.2 ps       -28.4 ps
Setup TNS, func                   -896,233 ps     -512.8 ps
Setup WNS, bist                   -348.2 ps       -28.4 ps
Utilization of the L              58.0%           56.1%
SLVT share of cells               0.6%            0.6%
Trial global route overflow       0               0 (32.8% of resources)
================================= =============== =================

The target for this stage, a WNS no worse than 5% of the period (-54 ps), is met. The 59 endpoints left run
from the trainer's slot choice and the buffer's free count into the forward select (-28.4 and -21.5 ps).

The L0 and L2 worst paths
-------------------------

L0 holds only the even-bank set increment, the odd-bank set and the OTA index fold. Its worst path is the
increment, with 135 ps to spare::

    480.0  480.0 ^ input external delay
     32.9  512.9 ^ fetch_addr[6] (in)
    ...
     46.9  873.3 ^ _48900_/Y (XNOR2x2_ASAP7_75t_R)
           873.3 ^ u_index.l1_even_set[7]$_DFF_P_/D
                             135.0   slack (MET)

The worst L2 path out of a macro is not the lookup's compare but the OTA probe's parity and tag match, which
misses by 13.8 ps after 239.8 ps of derated access::

    239.8  239.8 ^ g_array[1].g_bank[0].g_way[0].u_collar.u_sram.u_macro/rd_out[44]
    ...     (forward mux, parity tree of five XNOR2 levels, match)
   1015.9 ^ u_ota_cmp.probe_match[0]$_DFF_P_/D
                             -13.8   slack (VIOLATED)

Not run here: the clock tree, hold repair, routing and extraction.
