Why the flow read better slack than sign-off, and the threshold-swap patch
==========================================================================

Run ``timing_order`` is a set of timing sessions on run ``full_pass_2``'s final database and its
extracted parasitics (``build/flow_c/final.odb`` and ``final.spef``, flow of commit ``c0b62be``), made
with the scripts of commits ``8456760`` and ``c906ad1``. Sign-off had read setup -10.0 ps and hold -2.4 ps
at FF, where the flow's own final reports had read -10.0 ps and +4.2 ps.

Lines of the tool
-----------------

Hold of ``train_slot`` into ``u_trainer.g_skid[1].entry_q[3]`` in ``func``, one session each:

============================================= ================================ ========== ==========
Session                                       Reference register of ``clk``     FF hold    SS hold
============================================= ================================ ========== ==========
FF only, constraints before parasitics         a BIST collar register (206.7 ps) +6.9 ps
SS only, constraints before parasitics         the same                                     +7.9 ps
FF only, parasitics before constraints         ``u_ub.g_entry[5].word_q[11]``    -2.37 ps
                                               (197.6 ps, the mean to 0.01 ps)
SS only, parasitics before constraints         ``u_trainer.entry_fill[14]``                 -1.40 ps
SS and FF together, parasitics first           ``u_forward.forward_data[554]``   -0.56 ps   +2.07 ps
Sign-off (``full_pass_2``)                                                      -2.37 ps   -1.40 ps
============================================= ================================ ========== ==========

Diagnosis
---------

The constraints take each port's budget from the register nearest the mean clock arrival, and they
choose it from the arrivals that the session sees when they are read. Every flow session read the
constraints before the parasitics, so the choice came from wire-less clock arrivals and fell on a
register 9 ps later than the true mean at FF; every input's hold read 9 ps better than sign-off's. With
the parasitics read first, a one-corner session reproduces sign-off's figures to the hundredth of a ps.
A session with both corners chooses one register for both, which still leaves the hold of the inputs
1.8 ps (FF) and 3.5 ps (SS) better than sign-off's; the flow's hold margin of 5 ps covers that step.

Fix
---

- ``flow/eco.tcl`` reads the parasitics, then the constraints, then the parasitics again (a load set
  after the parasitics is timed wrongly until they are read again); ``flow/grt.tcl`` reads the
  constraints again once the global route's estimates exist.
- The final reports and the timing views open the database through ``flow/open_corner.tcl``: one
  corner a session, parasitics first.
- The ECO repairs setup with a margin of 15 ps: its estimate for the ICG paths was +1.2 ps, and the
  rerouted, extracted result -10.0 ps.
- A new stage, ``flow/patch.tcl``, runs after the ECO in one-corner sessions at SS for ``func`` and then
  ``bist``: each cell of a path within 5 ps of missing setup, and each driver of a net over its slew
  limit, moves one threshold step faster (RVT to LVT, LVT to SLVT) unless its hold slack at that corner
  is under 20 ps. A threshold flavour keeps the cell's outline and pins, so no wire changes.

The patch on ``full_pass_2``'s final database
----------------------------------------------

======================= ====================================== ====================================
Session                 Before                                 After
======================= ====================================== ====================================
``func`` at SS          setup -10.0 ps (16 endpoints under     73 swaps for setup, 1 for slew; a new
                        2 ps), 2 pins over the slew limit       session reads +2.4 ps, no slew miss
``bist`` at SS          +2.4 ps (4 endpoints under 5 ps)       18 swaps; +7.1 ps
``func`` at FF, report  hold -2.4 ps                           hold -2.4 ps (unchanged; swaps do not
                                                               mend hold)
======================= ====================================== ====================================

In the session that made the swaps, OpenSTA's incremental worst slack read -512 ps after them, where
the worst path found afresh and a new session both read +2.4 ps; the stage therefore reports the worst
path that it finds afresh.

What was not done here: the hold of ``train_slot`` needs a buffer, so it waits for the ECO with the new
reading order (a second ECO on this database, and the clean build of ``full_pass_3``).

A second ECO on ``full_pass_2``'s final database
------------------------------------------------

With the new reading order and the 15 ps setup margin (commit ``8456760``), ``flow/eco.tcl`` on
``build/flow_c/final.odb`` read setup -10.0 ps at SS and hold -0.6 ps at FF before repair, resized 86
cells (71 by threshold), inserted 2 repair and 42 hold buffers, and rewired 623 nets, 131 of them
because legalization had moved unchanged neighbours. Its detailed route went from 2,551 to 224 markers
and then stopped in the third pass::

    [ERROR DRT-1231] Pin u_forward.forward_data\[406\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 80 DRT-1231

That register had neither moved nor changed, and its net kept its wires. Fix (commit ``679e9a3``):
every unchanged placed cell is locked around the ECO's legalization (the same repair then moved none
of them, and rewired 429 nets), and a route that stops on pins without access points destroys those
pins' wires and runs again, up to three times. The second ECO was not run again here: the clean build
``full_pass_3`` runs the new stage.
