Full pass 5: the first clean build of release 1.0.1
===================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``8056be8``, in an empty build folder,
with an empty HOME and eight threads, beside other jobs on the same machine. It holds the three changes
made after the rebuild of 1.0 failed (``runs/release_1_0_rebuild.rst``): the flow's constraints time
hold on the clock crossings (``runs/shift_hold.rst``), ``optimize_mirroring`` no longer runs
(``runs/repeat_test.rst``), and the ECO clears kept wires that would stop its route
(``runs/eco_route_cause.rst``). The build took 3 h 48 min to the final reports and views, and the whole
target 4 h 23 min. ``signoff run signoff/alaotra_btb.toml --release`` ran beside it on the same build.

Sign-off
--------
Both runs gave SIGNOFF PASS::

    SIGNOFF PASS alaotra_btb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS alaotra_btb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The first is ``make signoff``, whose ``--record`` wrote ``runs/signoff.csv``, and the second the release
run. ``lock`` is not applicable in a clone without the locked limits beside it.

===================================== ================================ ================================
Figure                                full_pass_4 (release 1.0)        full_pass_5
===================================== ================================ ================================
Setup WNS, func and bist at SS        +14.9 ps                         +10.2 ps
Hold WNS at FF, func, bist, shift     +6.2, +6.2, +0.24 ps             +5.6, +5.6, +5.6 ps
Worst crossing hold, shift at FF      +0.24 ps (``fail[0]``)           +11.1 ps (``fail[9]``)
Port registers from the mean, SS      21.2 ps                          20.2 ps
Static IR drop, VDD and VSS           1.39%, 1.53%                     1.39%, 1.55%
Cell area, power at TT (estimate)     7,657.6 um2, 105.1 mW            7,666.2 um2, 105.0 mW
Wire length                                                            791,060 um
Hold buffers in the final layout      3,472                            3,583
ECO: cells added, nets rerouted       20, 194                          9 and 8 resized, 249
ECO route                             one session, 59 min              one session, 72 min, 28.2 GB
===================================== ================================ ================================

The worst hold path in every mode at FF is now a scan link (``u_region.valid_q[29]`` to
``u_region.upper_q[161]/SI``, +5.6 ps). The crossings from the BIST fail bits into the status
synchronizer read +11.1 to +12.2 ps in ``shift`` at FF, and the handshake data into the core +20.3 ps.

The project's own checks in ``make signoff`` all passed: the floorplan and chains (58.0% of the L, eight
chains of 604 registers), SLVT (0.8% of 58,011 cells), clock skew, insertion and slew in every mode at every
corner (``clk`` skew at SS 91.3 ps in ``func``, 83.5 ps in ``shift``; clock-path slew at most 39.1 ps), the scan
shift through every chain, the four-state reset check, the corner libraries' arcs, the views read back, the
pin order (521 pins, no difference) and the hold coverage. In ``shift`` at FF every one of the 10,869 hold
endpoints that sign-off times is in the flow's table, 10,868 of them within 1 ps::

    hold coverage, shift at FF:
    sign-off hold endpoints 10869, in the flow's table 10869 (of its 15877): 10868 within 1 ps, 1 worse in the flow, 0 better in the flow, 0 missing
    compare-hold: PASS

Stages
------
The tree repaired the crossings from -2.2 to +10.4 ps at FF, global route held them at +20.0 and
+10.2 ps, and the routed database read +11.3 and +14.5 ps before the ECO::

    tree, after repair fast: crossing hold clk->hclk 10.4 hclk->clk 10.7
    global route, after repair slow: setup wns 19.8 tns 0.0 hold wns 23.6 tns 0.0
    global route, after repair fast: crossing hold clk->hclk 20.0 hclk->clk 10.2
    eco, before slow: setup wns -10.4 tns -20.1 hold wns 10.1 tns 0.0
    eco, before fast: setup wns 228.2 tns 0.0 hold wns -1.0 tns -1.0
    eco, after repair slow: setup wns 15.7 tns 0.0 hold wns 18.4 tns 0.0

The tree inserted 2,918 hold buffers, global route 578 and the ECO 3. Global route read setup +19.8 ps
at SS and the extraction -10.4 ps, so the estimate was 30 ps optimistic on that path; the ECO
repaired it and the patch stage found no path within 5 ps and swapped nothing.

The ECO's access check named two kept nets, one of them for the first iteration
(``u_ub.g_entry[5].word_q[18]/SE``, a wire end on its M2 shape at a worker edge with all 31 access points
on the other side). Their wires were removed, and the route closed in one session with no retry
(3,004, 1,592, 1,475, 15, 4, 4, 4 and 0 markers).

Synthesis, placement, the tree and global route gave the same databases by content as the repeat
runs of ``runs/repeat_test.rst``, and as the second build of this commit so far (below).

Second build
------------
A second clean build of ``8056be8`` (``full_pass_6``) ran in another empty folder up to global route in
the same session, staggered behind this one. Its synthesis netlist, and its floorplan, placement, tree
and global-route databases, equal this build's by content. Its detailed route, ECO and sign-off were
not run in this session, since its detailed route and this build's ECO route could not overlap
(each takes 25 to 28 GB of the machine's 47).
