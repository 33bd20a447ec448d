Repeat test
===========

A rebuild of release 1.0 at the same commit and thread count reached the same figures as
``full_pass_4`` up to the clock tree, then differed at global route before any repair
(``runs/release_1_0_rebuild.rst``). To find the first stage whose output differs, each stage up
to global route was run twice from ``full_pass_4``'s own saved input, at eight threads, with the
scripts of commit ``587cc17`` in a checkout of their own, and the two outputs were compared by
content with ``scripts/db_content.py``: every instance's master, place, orientation and status,
every net's pins, wires and global-route guides, and the ports. Synthesis was run in two checkouts
at different paths.

========== ========================================================= ================================
Stage      Outputs compared                                          Result
========== ========================================================= ================================
synth      two checkouts at different paths                          same, but for ``src`` attributes
floorplan  twice from ``synth.v``                                    same
scan       twice from ``floorplan.odb``                              same
grid       twice from ``scan.odb``                                   same
gpl        twice from ``grid.odb``                                   same
place      twice from ``gpl.odb``                                    same
cts        twice from ``place.odb``                                  **2 instances differ**
grt        twice from ``cts.odb``, and against ``full_pass_4``       same, all three
========== ========================================================= ================================

The netlists of the two syntheses differ only in the ``src`` attributes, which name the checkout's
path; the repeat test strips them before comparing.

Cause
-----
The two tree databases differ in the orientation of two hold buffers that sit one above the other
(x = 104.652 µm, rows at y = 146.88 and 147.15 µm)::

    changed hold24036: ('BUFx2_ASAP7_75t_R', 104652, 146880, 'MY', 'PLACED') -> (..., 'R0', 'PLACED')
    changed hold26411: ('BUFx2_ASAP7_75t_R', 104652, 147150, 'MX', 'PLACED') -> (..., 'R180', 'PLACED')

Both logs are identical line for line, including ``[INFO DPL-0020] Mirrored 21521 instances`` and
the wire length before and after. ``optimize_mirroring`` mirrored one buffer of the pair in each
session, and the other one in the other: either choice gives the same wire length, and the tool
breaks the tie differently from one session to the next. Each of the four ``detailed_placement``
runs of the stage gave identical places. The second run matched ``full_pass_4``'s tree database, so
the first shows how a rebuild can leave the record. A mirrored cell moves its pins, so global
route, the hold repair there and every later stage then take a different course. The same command
runs at the end of the placement stage. It repeated in this test there, but with no setting that
removes the tie.

Fix
---
``optimize_mirroring`` is no longer run, in ``flow/place.tcl`` and in ``flow/cts.tcl``. Its gain was
0.7% of wire length after placement and 0.9% after the tree. Without it, placement closed setup
at +0.2 ps where it had read -2.4 ps, which is within the noise of that stage.

With the fix and the constraints that time hold on the clock crossings, the changed stages were
run twice again, each from the first run of the stage before:

========== ================================================== ========
Stage      Outputs compared                                   Result
========== ================================================== ========
place      twice from ``full_pass_4``'s ``gpl.odb``           same
cts        twice from that ``place.odb``                      same
grt        twice from that ``cts.odb``                        same
========== ================================================== ========

``make repeat-test`` runs this test on a build folder (``REPEAT_FROM``), by default for synthesis
through global route. CI runs it for the stages from the floorplan through global placement on the
database that it builds. ``make test-db-content`` shows the comparison failing on a database with one
cell moved by one site.

Later checks
------------
- Detailed route: the two clean builds of ``8056be8`` (``full_pass_5`` and ``full_pass_6``), each from its own
  global route (equal by content), gave routed databases equal by content (63,908 instances, 59,380 nets and
  their wires), at eight threads; 95 and 84 minutes.
- The tree and global route of the flow since ``a4e57d2`` (the tree built from the floorplan, the chains
  reordered on it, run ``tree_flow``): ``make repeat-test REPEAT_STAGES="cts grt"`` ran each twice from that
  build's saved inputs at eight threads, and both gave equal databases (cts 60,376 instances, grt 60,405).

Not tested
----------
The ECO was not run twice from one input; the comparison of the two clean builds of release 1.0.1 stands
for it (``runs/release_1_0_1.rst``). The thread count was not varied.
