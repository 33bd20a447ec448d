Release 1.0
===========

Release 1.0 is the database of run ``full_pass_4``, built from an empty folder on a clean clone with ``make
final`` at commit ``529f637`` (``runs/full_pass_4.rst``). The release commit is ``8232a77``. Between the two,
the commits change documents, run records, ``runs/signoff.csv``, ``signoff/pending`` and the ``signoff`` recipe
of ``mk/flow.mk``; no input of a flow stage changed, and make rebuilt none.

Runs
----

All three ran on the same build folder, with HOME empty, from the clone's root:

================================================================ ========= ===================================
Command                                                          Commit    Result
================================================================ ========= ===================================
``make -j4 signoff FLOW=build/flow SIGNOFF_ARGS=--record``       978cff6   SIGNOFF FAIL: every check passed
                                                                           but ``slack``, which failed only on
                                                                           its stale pending row; own checks
                                                                           passed; 32 min
``signoff run signoff/alaotra_btb.toml --release -j 6``          8232a77   SIGNOFF PASS; 27 min
``-D flow=build/flow --out build/signoff/release``
``make -j4 signoff FLOW=build/flow``                             8232a77   SIGNOFF PASS; own checks
                                                                           passed; 26 min
================================================================ ========= ===================================

The release run and the second ``make signoff`` ran side by side, each reading the same finished database.
In the second ``make signoff`` the clock reports and part of the view read-back were up to date from the
first (the database had not changed), so make did not run them again; floorplan, SLVT, scan shift, the
four-state check, the arcs and the pin order ran again and passed.
The first run's figures, written with ``--record``, are ``runs/signoff.csv`` at ``8232a77``, and the ``record``
check of both later runs found every figure within 2% of them.

The release run's lines::

   PASS  size, placement, structure, design, crossings, bench, lvs, equiv, grid, coverage, parasitics,
         electrical, slack (54 of 54), corners, power, ir, routing, gatesim, constrained, clocks,
         exceptions, sdc, drc, mutants, rtl, goals, record, macros
   N/A   lock (no locked limits beside the clone), frozen, antenna (the kit has no antenna rules), rebuilt,
         levels, faults
   SIGNOFF PASS alaotra_btb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

================================== ==========================================================================
Figure                             Release run
================================== ==========================================================================
Setup, SS                          +14.87 ps (``func`` and ``bist``)
Hold, FF                           +6.20 ps (``func`` and ``bist``), +0.24 ps (``shift``)
Static drop                        VDD 1.39%, VSS 1.53%
Gate-level simulation              24 of 24: every bench run on the synthesis and final netlists, BIST on all
                                   sixteen macros and a fault in each macro raising exactly its fail bit
Mutants                            29 of 30, 20 of 20 in control
Coverage                           99.6% of lines, 99.3% of branches
Cells, cell area, power            52,229 from synthesis; 7,657.6 um2; 105.1 mW (estimate)
================================== ==========================================================================

The project's own checks in ``make signoff``: ``check-floorplan`` (58.0% of the L, eight chains of 604
registers), ``check-slvt`` (0.9% SLVT of 57,855 cells), ``check-clocks`` in all nine mode and corner pairs,
``scan-sim`` on the final netlist, the four-state reset check (and its failure without the core reset),
``check-arcs`` (no used cell differs between corners), ``check-views`` (each view read by its consumer, ports
as the netlist and the Interface Specification give them) and ``check-pin-order`` (0 differences).

Not checked: the GDS of the views is not read back apart from sign-off's ``drc`` and ``lvs`` on the final GDS;
``lock`` ran only in the working checkout, where the locked limits are present (``--only lock``, 2 of 2
passed at ``1c5f211``). Every timing and power figure rests on the SRAM's typical-only model and is an estimate.
