Release 1.0.1
=============

Release 1.0.1 is commit ``8056be8``. It holds the three fixes made after the rebuild of release 1.0 failed
(``runs/release_1_0_rebuild.rst``): the flow's constraints time hold on the clock crossings
(``runs/shift_hold.rst``), ``optimize_mirroring`` no longer runs (``runs/repeat_test.rst``), and the ECO clears
the kept wires that would stop its route (``runs/eco_route_cause.rst``). The RTL, the bench and the
specification's margins are those of release 1.0.

Two clean builds
----------------

Both builds ran ``make signoff`` on a fresh clone of ``8056be8``, in an empty build folder, with an empty HOME
and eight threads, on this machine. The second was staggered behind the first so that their detailed routes
and ECO routes did not overlap (each takes 25 to 28 GB of the machine's 47).

- ``full_pass_5``: ``make signoff SIGNOFF_ARGS=--record`` in one run (4 h 23 min), then
  ``signoff run signoff/alaotra_btb.toml --release`` on the same build (``runs/full_pass_5.rst``).
- ``full_pass_6``: ``make grt`` in one session (36 min), and ``make signoff`` in the next, which took up
  the build at its saved global route, since every stage before it was unchanged by content (3 h 31 min:
  detailed route 84 min, ECO route 65 min at a peak of 27.1 GB). That ``make signoff`` ran without
  ``--record``, so ``signoff run`` compared the build with the ``runs/signoff.csv`` committed at ``8056be8``,
  which is release 1.0's record; ``make signoff SIGNOFF_ARGS=--record`` then ran on the finished build,
  as for ``full_pass_5``.

Each saved database of the second build was compared by content with the first's (``scripts/db_content.py``:
every instance's master, place and orientation, every net's connections, wires and global-route guides):

============ ===================================================== ======================
Stage        Database                                              Second against first
============ ===================================================== ======================
synth        ``synth.v``, without its source attributes            same
floorplan    ``floorplan.odb``, ``scan.odb``, ``grid.odb``         same
gpl, place   ``gpl.odb``, ``place.odb``                            same
cts          ``cts.odb``                                           same
grt          ``grt.odb``                                           same
route        ``route.odb`` (63,908 instances, 59,380 nets)         same
eco          ``eco.odb`` (59,389 nets)                             same
final        ``final.odb``, after the threshold-swap stage         same
============ ===================================================== ======================

Sign-off
--------

=================================================== ============================================================
Run                                                 Verdict
=================================================== ============================================================
``full_pass_5``, ``make signoff SIGNOFF_ARGS=       SIGNOFF PASS: 27 passed; not applicable: lock, frozen,
--record``                                          antenna, rebuilt, levels, faults, record
``full_pass_5``, ``signoff run --release``          SIGNOFF PASS: 28 passed; not applicable: lock, frozen,
                                                    antenna, rebuilt, levels, faults
``full_pass_6``, ``make signoff``                   SIGNOFF FAIL on ``record`` alone: 27 passed; ``exceptions 17,
                                                    recorded as 15``; the other 19 recorded figures agreed
``full_pass_6``, ``make signoff SIGNOFF_ARGS=       SIGNOFF PASS: 27 passed; not applicable: lock, frozen,
                                                    antenna, rebuilt, levels, faults, record
--record``
=================================================== ============================================================

The one failed item is the count of timing exceptions: the crossing-hold fix of ``8056be8`` moved the two
``set_false_path -hold`` lines from the shared constraints into the ``func`` and ``bist`` files, which sign-off
counts as 17 exceptions where release 1.0 had 15. ``--record`` renews that record, and ``full_pass_5`` ran with
it; the renewed ``runs/signoff.csv`` was committed after ``8056be8``. So at ``8056be8`` itself, ``make signoff``
without ``--record`` fails ``record`` on any build. The ``runs/signoff.csv`` that ``--record`` wrote from
``full_pass_6`` is equal, byte for byte, to the one committed from ``full_pass_5``; that rerun took 21 minutes
(the sign-off run and the project's checks on the finished build) and ended with every project check passed.

In both builds every project check in ``make signoff`` passed: the floorplan, SLVT (437 cells, 0.8% of 58,011),
``check-clocks`` as it stood at ``8056be8`` in nine mode and corner pairs, the scan shift through the eight
chains on the final netlist, the four-state reset check and its bad case, the corner arcs, the views read back,
the pin order (521 pins, no difference) and the hold coverage (``shift`` at FF: 10,869 endpoints, all in the
flow's table, 10,868 within 1 ps).

The sign-off figures
--------------------

``signoff run`` reports 115 figures. Between the two builds they differ in one, the wall-clock time of the RTL
simulation (1.73 and 1.86 s); every other figure is equal, for example:

============================================ =================================
Figure                                       full_pass_5 and full_pass_6
============================================ =================================
Setup WNS at SS, func and bist               +10.2 ps
Hold WNS at FF, func, bist and shift         +5.6 ps (a scan link)
Hold WNS at TT, func                         +12.8 ps
Cells placed, cell area                      58,011, 7,666.2 um2
Wire length, vias                            791,056 um, 877,457
Power at TT (estimate)                       105.0 mW
Static IR drop, worst rail                   1.55%
DRC violations (beyond the stock markers)    0
``clk`` skew at SS, func (``check-clocks``)  91.3 ps, mean insertion 356.1 ps
Hold buffers: tree, global route, ECO        2,918, 578, 3
ECO                                          9 cells added, 249 nets rerouted, 2 kept nets cleared
============================================ =================================


What the two builds do not show
-------------------------------

- Both builds ran on one machine with one software installation at eight threads; the thread count was not
  varied.
- The clock-path slew of both builds is over the specification's 60 ps inside the tree (132.7 ps at SS at the
  input of an SRAM feed buffer, 27 tree pins over the limit). The project's check at ``8056be8`` read only the
  registers', SRAMs' and gates' clock pins and passed, and so did sign-off; the check as corrected later fails
  on this layout (``runs/clock_slew_tree.rst``). Release 1.0.1 carries this miss.
- Hold at TT is neither repaired nor compared by the flow; sign-off times it, and it passed in both builds.
