Why the ECO's route failed on full_pass_3
=========================================

The ECO of run ``full_pass_3`` repairs the routed and filled database ``build/flow_e/fill.odb`` and
then routes only the nets whose instances were added, resized or moved, keeping every other wire.
That route met 1,850 shorts and spacing markers in the first pass of iteration 0 and stopped with
``[ERROR DRT-1231] Pin u_trainer.g_work\[0\].job_q\[74\]$_DFF_P_/SE does not have access point``.
At that time every unchanged cell was locked during legalization, and the lock was removed
afterwards because the cause had not been traced. The databases were compared without
running a detailed route, so the inputs of that route could be examined but not its output.

Cause
-----
The lock was not the cause. The ECO without the lock was run again on the same ``fill.odb``. Its
repair was identical (the same 110 buffers and the same 117 resized cells), and its legalization
moved 115 unchanged cells. Its route still met 1,954 markers in the first pass and stopped on the
same pin::

    Completing 30% with 1954 violations.
    [ERROR DRT-1231] Pin u_trainer.g_work\[0\].job_q\[74\]$_DFF_P_/SE does not have access point

The markers come from routing a few nets among wires that an earlier session routed. Nets that
already have wires make the router run its first passes in incremental mode, in which those wires are
fixed shapes and only nets without wires are routed. Of the 1,850 markers, 1,555 lie between a
rerouted net and a kept wire, and 1,511 lie within 1 µm of a cell that holds a pin of one of their
nets, mostly on M2 and M3. Later iterations rip up kept wires too and repair such markers, as in the
ECO of ``full_pass_2``. The route stopped before them, on the DRT-1231 error. The pin that stopped it
sits in a neighbourhood that the ECO did not change: its neighbours, the wires within 0.3 µm and its
preferred access point are the same as in ``route.odb``. Its own net (``net17463``, a scan-enable
fanout net) was not touched by the ECO either, and it still held the wires from the original route
when the router stopped. Once those wires were removed, the route went past that point. The cause of
the error inside the router was not traced.

Evidence
--------
The preserved databases were compared with ``fill.odb`` by scripts in ``build/eco_probe``, which are
kept in that build folder only.

=============================================== ======================== ========================
Item                                            Locked legalization      Without the lock
=============================================== ======================== ========================
New buffers, resized cells                      110, 117                 110, 117
Unchanged cells moved (largest move)            0                        115 (1.89 µm)
Orientation changes                             0                        37
Resized cells moved (largest move)              8 (0.81 µm)              4 (0.22 µm)
Placement status after legalization             52,337 placed,           52,337 placed,
                                                5,906 locked             5,906 locked
Fillers, tap cells left                         0 of 369,840, 5,890      0 of 369,840, 5,890
Nets that lost their wires, nets kept           835, 52,607              1,024, 52,418
Markers in the first pass                       1,850                    1,954
Route stopped by DRT-1231 on ``job_q[74]/SE``   yes                      yes
=============================================== ======================== ========================

Locked cells were set back to placed, so the 5,906 locked instances are the same as in
``fill.odb``. The 835 nets are exactly those of changed instances, plus ``net17463``. The
retry removed the wires of ``net17463`` after the first stop, and that retry's database was the
copy that was kept. Of the 845 kept nets named in the locked run's markers, 840 also kept their
wires in the run without the lock. The two runs therefore left nearly the same wires in place.

The markers of the locked run fall into these groups, by the state of their nets:

================================ =======
Nets of the marker               Markers
================================ =======
rerouted and kept                1,555
kept and new                     92
kept and power                   78
rerouted and power               41
both rerouted                    33
other                            51
================================ =======

Access points were checked by running ``pin_access`` alone (without a route) on the locked run's
database. Every one of the 207,711 pins of unchanged cells has the same preferred access point as
in ``fill.odb``. No kept wire crosses a new or resized cell on M1 or V1. Kept M2 wires and V2 vias
cross 90 of the 110 new buffers in the locked run and 82 in the run without the lock, so this does
not separate the two runs.

Fix
---
The markers of the first pass are not the failure. The route of ``full_pass_2``'s ECO also began with
3,641 markers in iteration 0 and closed in six iterations (500, 374, 20, 9, 0). What stopped both runs
of ``full_pass_3`` was the DRT-1231 error, which ends the router's session before the later iterations
can repair the markers. The ECO therefore keeps its own selection of nets to reroute and routes in a
session of its own (``flow/eco_route.tcl``); when that session stops on DRT-1231, the nets of the named
pins lose their wires as well and a new session routes again, up to four times.

The unlocked ECO on ``full_pass_3`` (``flow/eco.tcl`` of commit ``74eb20f``) took that path. Its first
session stopped on ``job_q[74]/SE`` as above. The second, with ``net17463``'s wires removed, routed clean:

====================== ============= ============
Iteration              Markers       Note
====================== ============= ============
0                      5,709
1                      627
2                      423
3                      16
4                      0
====================== ============= ============

The one route that did not converge was the retry inside the session that had stopped on DRT-1231
(the locked ECO of commit ``679e9a3``, recorded in ``runs/full_pass_3.rst``): 7,222 markers after its
first pass, then 2,469 and 2,299, and 1,850 after 64 passes. Its database differed from the unlocked
one only as the table above shows, and the fresh session on the unlocked database converged, so the
evidence points to the router's state after an error rather than to the lock. The two were not run
apart, so this rests on that comparison.

The second session took 50 min at eight threads and peaked at 24.4 GB. The alternative of removing every
signal wire before the route, which repeats the whole detailed route (1 h 37 min on this build), was not
needed. The ECO's database was written; a script edit made during the run then stopped the session in
its last lines (OpenROAD reads a script as it runs it), so that run's ECO figures after the route were
not reported.

Not checked
-----------
The route's own marker database was not available, so
the rerouted wires at the markers could not be seen. The cause of the DRT-1231 itself was not
traced. A narrower fix, which would remove only the kept wires that pass near the pins of
rerouted nets, was not tried. It would not have touched ``net17463``, because no rerouted net had
wires within 0.3 µm of its pin. Why the router finds no access point on an unchanged pin whose access
point ``pin_access`` still finds remains open.

The cause, found later
----------------------
A second clean build stopped its ECO route the same way on another scan pin
(``u_trainer.entry_fill\[123\]$_DFF_P_/SI``, ``runs/release_1_0_rebuild.rst``), and every pin named
so far is the SE or SI pin of an ``SDFHx1_ASAP7_75t_L``, whose SE and SI pins carry an M2 shape about
1 µm long beside their M1 shapes.

In the router (``FlexDRWorker::initNets_searchRepair`` and ``initNet_term_helper`` in the OpenROAD
sources), a worker takes the pins of a net that keeps its wires from the wire ends that fall inside
its route box, and then needs at least one of each such pin's access points inside that same box,
or it stops with DRT-1231. The route that made ``fill.odb`` had cut some wires at its own worker
edges and wrote the cut ends without extension. Where such an end lies on a scan pin's M2 shape,
and a worker edge of the ECO's route runs between that end and every access point of the pin, the
worker beyond the edge takes the pin from the kept wire but holds none of its access points. The
ECO's changes play no part: the stop depends only on which nets keep their wires and on the worker
grid.

``scripts/eco_access.py`` predicts those pins from a database's kept wires, stored access points and
gcell grid, for the worker grids of the first three iterations (size 7, offsets 0, -2 and -5):

=========================================== ============== ============================ ===================
Input of the ECO route                      Nets rerouted  Predicted, iteration 0       Route
=========================================== ============== ============================ ===================
``full_pass_3`` ``fill.odb``                1,024          ``job_q[74]/SE`` (net17463)  stopped there
``full_pass_4`` ``fill.odb``                194            none                         routed
``full_pass_2`` ``fill.odb``, first ECO     696            none                         routed
=========================================== ============== ============================ ===================

For ``job_q[74]/SE`` the wire end is at x = 47.880 µm on M2, on the edge of the worker that spans
x = 47.880 to 51.870 µm, and all 31 access points of the pin lie at x ≤ 47.853 µm. Predictions for
iterations 1 and 2 stop a route only where a marker opens that worker: the second ECO of
``full_pass_2``, whose unrouted database was not kept, stopped in iteration 2 on
``forward_data[406]/SI``, which the check names for iteration 2 on that build's ``fill.odb``.

The ECO now runs the check on its unrouted database and removes the wires of the nets it names,
so the route should need no retry. The retry stays, and says so in the log when it is used. The
check reads the access points that the database stores from the first route, while the ECO's
route computes them afresh; the earlier probe showed only that the preferred ones agree. The fix
was not yet run through a route when it was written.
