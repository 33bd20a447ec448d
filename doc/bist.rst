===============================
Alaotra-BTB BIST Register Map
===============================

Memory BIST in ``alaotra_btb`` runs March C- with a solid and a checkerboard background on all sixteen
``fakeram_256x64`` macros in parallel. The controller (``u_mbist``, on ``clk``) broadcasts one operation a cycle
to a collar beside each macro, which holds the macro's input muxes, the background generator and a pipelined
comparator with a sticky fail bit. A run is started by a command on the AHB-Lite slave (``hclk``) or by a rising
edge on ``bist_start`` from the chip's test controller, and a flush of all sixteen macros follows every run.
The transfer rules of the slave, and the outcome when a command meets a reset or traffic, are given in the
Alaotra-BTB Interface Specification.

Registers
=========

The registers below are the part of the register map that concerns BIST and flush (``ID`` and ``CTRL`` are given
in the Interface Specification). They are 32-bit words, and only word transfers to a word-aligned offset are
legal. Bits not listed read as zero and ignore writes. A write to ``FLUSH`` or ``BIST`` with bit 0 set is a
command: ``hreadyout`` stays low until the core has accepted or refused it, and the response is OKAY if it was
accepted and ERROR if the core was in reset, initialising, flushing or running BIST. Such a write takes at
least one wait state even with bit 0 clear.

Fields marked live are read from the core domain through two-stage synchronizers, so they lag the core by two
or three ``hclk`` cycles. Their reset value is the one after a core reset (``rst_n``), and an AHB reset
(``hresetn``) changes none of them but ``CORE_RESET``. The stored fields are reset by ``hresetn`` alone.

======= ============= ======= ================ ============ =============== ===================================================
Offset  Register      Bits    Field            Access       Reset           Meaning
======= ============= ======= ================ ============ =============== ===================================================
0x008   ``FLUSH``     [0]     FLUSH            W            \-              1: flush command. 0: no effect (OKAY after one
                                                                            wait state)
0x008   ``FLUSH``     [0]     FLUSH_BUSY       R, live      0               a flush runs, by command or after a BIST run
0x008   ``FLUSH``     [1]     INIT_BUSY        R, live      1               the core is in reset or its initialisation flush
                                                                            runs
0x00C   ``BIST``      [0]     START            W            \-              1: start command. 0: the write updates [8:4]
                                                                            only
0x00C   ``BIST``      [0]     BUSY             R, live      0               March C- runs; it falls as DONE rises
0x00C   ``BIST``      [1]     DONE             R, live      0               a run has ended; held until the next start or
                                                                            core reset (as ``bist_done``)
0x00C   ``BIST``      [2]     FAIL             R, live      0               OR of the sixteen fail bits, valid while DONE is
                                                                            set (as ``bist_fail``)
0x00C   ``BIST``      [7:4]   INJECT_MACRO     RW           0               macro whose expected data the run inverts
0x00C   ``BIST``      [8]     INJECT_EN        RW           0               1: the run started by the next command injects
0x010   ``BIST_FAIL`` [15:0]  FAIL[i]          R, live      0               sticky fail bit of macro ``i`` in the last run,
                                                                            cleared at each start
0x014   ``STATUS``    [0]     CORE_RESET       R, live      1               the core reset flag
0x014   ``STATUS``    [1]     INIT_BUSY        R, live      1               as ``FLUSH.INIT_BUSY``
0x014   ``STATUS``    [2]     FLUSH_BUSY       R, live      0               as ``FLUSH.FLUSH_BUSY``
0x014   ``STATUS``    [3]     BIST_BUSY        R, live      0               as ``BIST.BUSY``
======= ============= ======= ================ ============ =============== ===================================================

Every write to ``BIST`` stores ``hwdata[8:4]`` in the inject fields, a start command's own write and a refused
one included. The fields in force for a run are those of its start command, so ``0x0000_0001`` always starts a
run without inject, and a later write does not change a run in progress. A run started by ``bist_start`` never
injects.

The sixteen fail bits are captured four core cycles before DONE rises, so a read that shows DONE set also shows
the run's final ``BIST_FAIL``. ``CORE_RESET`` is cleared by the AHB reset itself and shows the core again two
``hclk`` cycles after ``hresetn`` is sampled high, so the first read after an AHB reset can show it clear while
the core is still in reset.

Running March C- from the AHB slave
===================================

#. Read ``STATUS`` until bits [3:0] are zero.
#. Write ``BIST`` with ``0x0000_0001``, or ``0x0000_0101 | (m << 4)`` to invert the expected data of macro ``m``.
   OKAY means that the run has started, and a read of ``BIST`` from then on shows BUSY. ERROR means that the core
   was busy or in reset, or that a ``bist_start`` rise started a run without inject at the edge that would have
   accepted the command. The sequence is then repeated from step 1.
#. Read ``BIST`` until DONE (bit 1) is set. March C- takes 5,129 core cycles (5.5 us) from its start.
#. Read ``BIST_FAIL``. Zero is a pass, and bit ``i`` set means that macro ``i`` failed (see Fail bits). With
   inject, exactly bit ``m`` is set when every macro is good.
#. Read ``STATUS`` until bits [3:0] are zero again. The flush after the run starts one core cycle after DONE
   rises and takes 256 cycles. Each status bit crosses on its own synchronizer, so a read made within a few
   ``hclk`` cycles of DONE can miss the flush's start. A command written then gets ERROR and is repeated.

A flush alone is started by writing ``FLUSH`` with ``0x0000_0001`` and is finished when ``FLUSH`` reads zero.

Running March C- from ``bist_start``
====================================

``bist_start`` is asynchronous and is taken in by a two-stage synchronizer on ``clk``, followed by a rising-edge
detect. Each level must therefore be held for at least two ``clk`` periods.

#. Wait until the initialisation flush has ended, at most 260 ``clk`` cycles after ``rst_n`` is sampled high.
#. Raise ``bist_start``. Counting the first ``clk`` edge that samples it high as edge 1, the rise is judged at
   edge 3. It is ignored, and not remembered, when edge 3 falls in reset or before the first edge that samples
   ``train_ready`` high after a flush or run, or one edge after the core accepts an AHB flush or BIST command.
   Otherwise the run starts at edge 3 and ``bist_done`` falls there, which confirms the start. An AHB command
   that the core would accept at that edge gets ERROR.
#. ``bist_done`` rises at edge 5,132, and ``bist_fail`` is valid from the same edge. Both hold until the next
   start or core reset. The per-macro result is readable in ``BIST_FAIL``.
#. The flush follows and the block takes trainings again from edge 5,390. A new rising edge starts a run only
   when its edge 3 falls at or after the first edge that samples ``train_ready`` high, and is ignored otherwise.
   ``bist_start`` may stay high, since only a rising edge starts a run.

Run length
==========

March C- makes one operation a cycle: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0), that is
256 + 4 x 512 + 256 = 2,560 cycles for each background. The table counts ``clk`` edges for a run started by
``bist_start`` from the controller and flush RTL (``rtl/mbist_controller.sv``, ``rtl/btb_flush.sv``), with edge 1
the first edge that samples ``bist_start`` high.

=============================================================== ======= ===========
Step                                                            Edges   Last edge
=============================================================== ======= ===========
synchronizer, two stages                                        2       2
start: BIST select set, ``bist_done`` cleared                   1       3
March C-, two backgrounds                                       5,120   5,123
last read: collar input register, read, two compare stages      4       5,127
fail bits captured                                              1       5,128
``bist_done`` and DONE registered, BIST select released         4       5,132
flush start                                                     1       5,133
flush, 256 sets                                                 256     5,389
=============================================================== ======= ===========

``train_ready`` rises after edge 5,389 and is first sampled high at edge 5,390, which is 5,389 cycles (5.78 us)
after the first edge. This is the figure that the testbench reports as ``bist_cycles`` and that the
specification holds under 6,000. A run started by the AHB command takes one edge more on the core side: the command's request is
synchronized in two edges, accepted at the third and started at the fourth, so ``bist_done`` rises 5,133 edges
after the first edge that samples the request.

The bench run ``test=flushbist`` measures a start by ``bist_start`` in mid-traffic. In the sign-off run of
``full_pass_2_patch`` (commit ``74eb20f``) it printed ``bist_done rose 5132 cycles after bist_start was sampled``
and ``FIGURE bist_cycles 5389`` on the RTL and in gate-level simulation of the synthesized and final netlists,
the same 5,389 as at commit ``19ba733``. The sign-off run of ``full_pass_4`` (commit ``978cff6``) recorded the
same ``bist_cycles``. These counts come from simulation and do not rest on the SRAM's timing
model.

Fail bits
=========

Fail bit ``i`` (``BIST_FAIL[i]``, and the macro number of ``INJECT_MACRO``) is ``8 x array + 4 x bank + way``, with
array 0 the BTB and 1 the OTA. It is the register ``u_mbist.fail[i]``, loaded from the sticky bit of the collar
``g_array[array].g_bank[bank].g_way[way].u_collar``. The macro instance is that collar's ``u_sram.u_macro``. In
the final netlist and DEF the hierarchy is flattened into escaped names such as
``\g_array[0].g_bank[0].g_way[0].u_collar.u_sram.u_macro``.

Each arm holds two rows of four macros, and each row is two pin-facing pairs. The upper arm (x 0 to 106 um, y
106 to 212 um) holds bank 0, with the BTB in the row nearer the inner corner and the OTA above it. The right arm
(x 106 to 212 um, y 0 to 106 um) holds bank 1, with the BTB in the two positions nearer the inner corner of each
row and the OTA in the two far ones. Positions count from the left. The origin is the macro's lower-left corner
in the final DEF of run ``full_pass_4``, and each macro is 16.72 x 42.0 um. ``MY`` macros have their pins
on the right and ``R0`` macros on the left, so each pair faces its shared channel.

=== ===== ==== === ================================================ ===== ===== ======== ================ ======
Bit Array Bank Way Instance                                         Arm   Row   Position Origin (um)      Orient
=== ===== ==== === ================================================ ===== ===== ======== ================ ======
0   BTB   0    0   ``g_array[0].g_bank[0].g_way[0]...u_macro``      upper lower 1        3.24, 108.048    MY
1   BTB   0    1   ``g_array[0].g_bank[0].g_way[1]...u_macro``      upper lower 2        30.76, 108.048   R0
2   BTB   0    2   ``g_array[0].g_bank[0].g_way[2]...u_macro``      upper lower 3        51.80, 108.048   MY
3   BTB   0    3   ``g_array[0].g_bank[0].g_way[3]...u_macro``      upper lower 4        79.32, 108.048   R0
4   BTB   1    0   ``g_array[0].g_bank[1].g_way[0]...u_macro``      right lower 1        109.35, 4.80     MY
5   BTB   1    1   ``g_array[0].g_bank[1].g_way[1]...u_macro``      right lower 2        136.87, 4.80     R0
6   BTB   1    2   ``g_array[0].g_bank[1].g_way[2]...u_macro``      right upper 1        109.35, 53.52    MY
7   BTB   1    3   ``g_array[0].g_bank[1].g_way[3]...u_macro``      right upper 2        136.87, 53.52    R0
8   OTA   0    0   ``g_array[1].g_bank[0].g_way[0]...u_macro``      upper upper 1        3.24, 165.168    MY
9   OTA   0    1   ``g_array[1].g_bank[0].g_way[1]...u_macro``      upper upper 2        30.76, 165.168   R0
10  OTA   0    2   ``g_array[1].g_bank[0].g_way[2]...u_macro``      upper upper 3        51.80, 165.168   MY
11  OTA   0    3   ``g_array[1].g_bank[0].g_way[3]...u_macro``      upper upper 4        79.32, 165.168   R0
12  OTA   1    0   ``g_array[1].g_bank[1].g_way[0]...u_macro``      right lower 3        157.91, 4.80     MY
13  OTA   1    1   ``g_array[1].g_bank[1].g_way[1]...u_macro``      right lower 4        185.43, 4.80     R0
14  OTA   1    2   ``g_array[1].g_bank[1].g_way[2]...u_macro``      right upper 3        157.91, 53.52    MY
15  OTA   1    3   ``g_array[1].g_bank[1].g_way[3]...u_macro``      right upper 4        185.43, 53.52    R0
=== ===== ==== === ================================================ ===== ===== ======== ================ ======

The positions are set by ``flow/floorplan.tcl`` from each macro's array, bank and way and do not change between
runs of the flow.
