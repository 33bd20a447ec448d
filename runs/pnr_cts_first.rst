First clock tree runs
=====================

Run ``pnr_cts_first`` took ``flow/cts.tcl`` (tree for clk and hclk with BUFx12f buffers and a BUFx16f root,
``set_wire_rc -clock -layer M5``, SRAM clock pins off the net during the build) through its repair on the
placed database of ``pnr_place``. Three problems came out of it.

The tree builder stopped on its first two tries::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx9p33_ASAP7_75t_R.
    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx13_ASAP7_75t_SL.

It finds no master for any dummy load that it picks, so the tree is built with ``-dont_use_dummy_load``.

Setup repair with ``-repair_tns 100`` worked through all 7,617 failing endpoints for 18 minutes and took
WNS from -603.5 to -375.1 ps (the clock gates' enables first, then the update buffer's data). Hold repair
then inserted only 4 buffers::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    tree, after repair slow: setup wns -369.2 tns -1398878.8 hold wns -52.8 tns -362.6
    tree, after repair fast: setup wns -124.2 tns -36220.8 hold wns -46.6 tns -439.9

The remaining hold misses are scan inputs (``u_ub.g_row[2].g_column[13].g_pair.first_q/SI`` and ``/SE``),
whose drivers also start failing setup paths, so the repair refused every buffer there. Hold repair now
runs with ``-allow_setup_violations``. The setup share is a make variable (``REPAIR_TNS``, 100 by default),
so that trial runs on this netlist can repair only the worst endpoints.

The run ended without a database: the script had been edited while OpenROAD was still reading it, and
the session stopped on a broken line (``invalid command name "rasitics"``). Scripts are not edited while
a stage runs.

=============================== ============== ==============
Figure (slow corner)            Before repair  After repair
=============================== ============== ==============
Setup WNS (flow SDC)            -603.5 ps      -369.2 ps
Setup TNS                       -1,680,210 ps  -1,398,879 ps
Hold WNS                        -82.4 ps       -52.8 ps
clk register insertion          284 to 332 ps
SRAM clock pins                 305 to 332 ps
=============================== ============== ==============
