Clock-path slew at every pin of the tree
========================================

The constraints limit the slew on clock paths to 60 ps (``set_max_transition -clock_path 60``), and the
specification asks the project to read it on the final layout at every pin of the clock tree (buffers,
gates, muxes and clock pins), in each mode at each corner, and to fail ``make signoff`` where one is over.

What the check read before
--------------------------

``scripts/check_clocks.tcl`` read the slew at the pins that the timer marks as clock pins. Those are the
registers', SRAMs' and clock gates' clock inputs: 4,869 pins on ``full_pass_5``'s final layout in ``func``
at SS, worst 39.1 ps, which ``runs/full_pass_5.rst`` and the README reported as the clock-path slew. The
inputs and outputs of the tree's own buffers and delay cells are not marked so, and the check never read
them. Sign-off's electrical checks passed on the same layout.

What it reads now
-----------------

The check now also reads every pin on a net that the database holds as a clock net, which adds the tree's
buffers, delay cells and gates (9,381 pins in all). It fails on a pin whose name the timer cannot resolve.
``make tree-clocks`` runs the same check on the tree stage's and global route's databases with the flow's
wire estimate, clock wires on M5 included, so that a tree can be judged before it is routed.

Release 1.0.1 on the corrected check
------------------------------------

Run on ``full_pass_5``'s final database and extraction (commit ``8056be8``, the build of release 1.0.1),
the corrected check fails in every mode at every corner:

=========== =============== =============================== ==================================
Corner      Pins over 60 ps Worst                           Where
=========== =============== =============================== ==================================
SS          27              132.7 ps                        ``clkbuf_macro_8/A``
TT          27              131.7 ps                        ``clkbuf_macro_8/A``
FF          24              136.1 ps                        ``clkbuf_macro_8/A``
=========== =============== =============================== ==================================

The figures are the same in ``func``, ``bist`` and ``shift``. The pins over the limit are the inputs of
the SRAM feed buffers of the upper arm (``clkbuf_macro_8`` to ``11``, 117.8 to 132.7 ps at SS, and
``clkbuf_macro_2`` and ``3``, 71 to 73 ps) and of leaf buffers whose input nets run from the lower half
into the arm (``clkbuf_leaf_133`` to ``140``, ``clkbuf_leaf_234`` to ``239`` and others, 66 to 101 ps).
The feed buffers stand at their SRAM's clock pin and take their input from a leaf net of the register tree,
so the long wire lies before the buffer. These are the same long last wires that make the upper arm late
(``runs/skew_leaves.rst``).

Release 1.0.1 therefore misses the specification's clock-path slew limit at these pins, although the
check as it stood at ``8056be8`` passed and sign-off passed. The tree of the next release is judged with the
corrected check (``runs/tree_trials.rst``).
