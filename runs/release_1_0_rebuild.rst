Rebuild of release 1.0
======================

Release 1.0 was signed off on one database, ``full_pass_4``. A second ``make signoff`` from a fresh
clone of commit ``587cc17``, in an empty build folder with an empty HOME and eight threads, on a
machine of the same kind, took 247 minutes and did not reproduce it. These figures are taken from
that run's report; its logs and databases are not kept here.

Result
------
Sign-off failed on ``slack`` alone::

    hold/shift/FF: -0.000788 ns, u_mbist.fail[2]$_SDFFE_PP0P_/QN to
    u_ahb.u_status_sync.stage1_q[2]$_DFF_P_/D; 3 of 10869 endpoints miss, by 0.00144 ns in all

The three misses were ``fail[2]``, ``fail[0]`` and ``fail[9]`` (-0.8, -0.5 and -0.1 ps). The launch
clock pin of ``u_mbist.fail[2]`` sits on an early ``clk`` leaf at 198.8 ps, and ``stage1_q[2]``
captures on ``hclk`` at 227.3 ps, after the 15 root delay buffers. With 8 ps of uncertainty and a
3.8 ps hold time, the 39.5 ps of data path, which has no hold buffer, was too short. The other 27
checks passed, ``lock`` and ``record`` included, and so did every check of the project's own.

The flow did not repeat either. Synthesis to the clock tree matched ``full_pass_4`` in every
figure, but global route did not, from what should have been the same inputs:

============================================ ============== ================
Figure                                       full_pass_4    rebuild
============================================ ============== ================
Global route, before repair: setup SS        -30.3 ps       -9.8 ps
Global route, before repair: hold FF         -33.9 ps       -44.8 ps
Hold buffers at global route                 262            412
Global route, after repair: setup SS         -21.6 ps       +14.4 ps
Routed and extracted: setup SS, hold FF      +0.6, +1.5 ps  -24.9, -1.6 ps
Final setup SS                               +14.9 ps       +21.6 ps
Final hold FF, func                          +6.2 ps        +5.2 ps
Final hold FF, shift                         +0.24 ps       -0.79 ps
``clk`` skew SS                              106.4 ps       112.1 ps
ECO route sessions                           1              2
============================================ ============== ================

The ECO's first route session stopped on ``[ERROR DRT-1231]`` at
``u_trainer.entry_fill\[123\]$_DFF_P_/SI``, an unchanged scan pin, after 2,387 and then 1,137 markers.
The second session routed clean.

Cause
-----
The ``shift`` miss belongs to a class that no stage repaired. The constraints shared by the
functional and BIST modes dropped the hold check between ``clk`` and ``hclk``, which is right there
because the two clocks are asynchronous, and the flow's constraints inherited that exception. In
``shift`` both clocks come from one tester waveform, so sign-off holds every crossing to hold at
the common edge. The flow never repaired hold on a crossing, and ``full_pass_4`` passed the same path
by 0.24 ps through placement alone. The fix and the difference between the two builds are
described in ``runs/repeat_test.rst`` and ``runs/shift_hold.rst``.
