SRAM clock feeds at 937 ps
==========================

On run ``int937`` (937 ps, global route's estimate, ``make tree-clocks``) the tree missed the clock-path
slew limit of 60 ps at two pins, 65.6 ps at ``clkbuf_macro_10/A`` and 64.0 ps at ``clkbuf_macro_11/A``.
Each SRAM's feed buffer stood at its clock pin and tapped the input net of the nearest ungated leaf, so
the wire from the tree to the SRAM, 30 to 48 µm in the upper arm, hung on that net. For
``clkbuf_macro_10`` and ``11`` the net was driven by ``clkbuf_4_13__f_clk_arm``, which also drove seven
leaves; with the wire its half-perimeter grew to 79 µm. Other feeds tapped nets behind balancing
``BUFx2`` cells. On the tree stage's estimate the feed inputs read up to 61.6 ps already.

Both trials below started from ``int937``'s placement (``make grt THREADS=4`` with copies of its
databases through placement), so the figures differ from ``int937`` only by the tree's changes.

Feed buffer beside the leaf
---------------------------

The feed buffer was moved beside the leaf whose net it taps, so that it drives the wire itself. At the
tree stage its input slew fell to 23 to 47 ps, but the wire now ends at the SRAM's 25 fF clock pin:
the four SRAMs of the top row read 68 to 102 ps of slew at their clock pins and came 6 to 19 ps later
than before (410 to 416 ps, late edge at SS). The run was stopped after the tree stage.

A buffer of its own for the wire
--------------------------------

The feed buffer stays at the SRAM, and the wire to it gets a tree buffer (``clkbuf_feed_N``,
``BUFx12f``) placed at the driver of the leaf's input net and fed from that driver's input. The wire,
3 to 66 µm, then carries only the feed buffer's input, and the leaf's net keeps its own loads. The
added buffer stands in for the driver it sits beside, so the SRAM sees about the edge of its collar's
leaf; where that driver is a balancing ``BUFx2`` the SRAM comes a few ps earlier.

At the tree stage, before repair, the feed inputs read 9 to 35 ps, the added buffers' inputs at most
38.6 ps, and every SRAM clock pin 26.0 to 26.9 ps. Global route and its timing (run ``h_tree2``):

=========================================== ======================== ========================
Figure, global route's estimate, SS         ``int937``               ``h_tree2``
=========================================== ======================== ========================
Worst clock-path slew, every tree pin       65.6 ps (2 pins over)    49.4 ps, none over
``clk`` registers, insertion                341.9 to 389.8 ps        341.8 to 388.9 ps
Mean insertion, register skew               358.8 ps, 47.9 ps        358.5 ps, 47.1 ps
Registers and lockup latch, skew            60.9 ps                  53.3 ps
SRAM clock pins                             359.3 to 397.7 ps        347.7 to 382.3 ps
SRAM clock pins from the register mean      0.5 to 38.9 ps           -10.8 to 23.8 ps
Port registers from the mean                17.5 ps                  15.7 ps
Setup WNS after repair, SS                  +10.7 ps                 +3.7 ps
Endpoints under 25 ps of setup              306                      367
Hold WNS after repair, SS and FF            +13.6, +5.1 ps           +13.7, +5.2 ps
Hold buffers                                697                      696
=========================================== ======================== ========================

All three modes pass ``make tree-clocks`` at both stages; ``bist`` reads as ``func``, and ``shift``
reads 40.0 ps of register skew. Hold buffers are ``scripts/hold_buffers.py`` on each global-route
database (``h_tree2``: 399 scan, 282 port input, 15 between registers). Setup before repair read
-38.6 ps and -1,808 ps TNS (``int937``: -47.4 ps and -2,742 ps), but after repair the worst path is
the same trainer-to-buffer push, ``u_region.written_q`` to ``u_ub.g_entry[].word_q[]``, with 25 cells
and 42 ps of clock skew, at +3.7 ps. The feed change does not touch that path's clocks; why repair
ended 7 ps lower there was not traced.

Scheduled offsets
-----------------

After setup repair at the tree, ``schedule_setup_skew`` delayed 77 leaves by one balancing cell
(26.0 ps at SS), each because its registers capture a failing path and launch none within 62 ps. By
capturing register: 34 leaves under ``u_forward.forward_data`` and one under ``forward_hit`` (forward
match, worst capture -28.7 ps), 31 under ``u_ub.g_entry[].word_q`` (trainer to update buffer, worst
-43.8 ps) and 11 under ``u_ota_cmp.selected_q`` (bank read with compare and select, worst -27.2 ps).
The tree log lists each leaf with its capture and launch pins. No leaf was moved earlier.

Open
----

The register skew and mean insertion are nearly unchanged. At the tree stage the earliest registers are
those under the skid buffers' clock gates (``u_trainer.g_skid[]``, 326.3 ps), and the latest those behind
the wire repair under ``u_ub.g_entry[15]``'s gate (376.1 ps, before the scheduled offsets); the
balancing target itself is 20 ps later than release 1.1's, as in the 937 ps baseline, on this
placement's tree. Nothing here was routed, and the SRAM figures rest on the typical-only model.
