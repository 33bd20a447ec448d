Scan shift simulation
=====================

Run ``scan_shift`` is ``make scan-sim SCAN_ODB=build/rtl_fix/flow/place.odb``, on a placed database whose
chains ``flow/stitch.tcl`` made after global placement. An OpenROAD session
writes the database's netlist, and ``scripts/scan_shift.py`` traces each chain in that netlist from
``scan_in[i]`` through the ``SI`` pins, the ``QN`` outputs, buffers, inverters and the lockup latch to
``scan_out[i]``. It then shifts a pattern through all eight chains in Icarus, with ``test_mode`` and
``scan_en`` high and ``clk`` and ``hclk`` on one 10 ns waveform. The cell models are written from the
kit's Liberty functions, ``ff`` and ``latch`` groups (slow-corner files, all three thresholds), and the
clock gate from its ``latch_posedge_precontrol`` type, which has no function. The SRAMs are the kit's
``fakeram_256x64`` model without its specify block. The whole run took 65 s: 5 s to build and 53 s to
simulate 1,304 cycles of 52,855 instances.

=====  =========  =====  =====  =======================  ==========  ===========================
Chain  Registers  clk    hclk   Lockup latch             Inverting   Shift (701 bits)
=====  =========  =====  =====  =======================  ==========  ===========================
0      601        601    0                               yes         0 mismatches, 0 unknown
1      600        600    0                               no          0 mismatches, 0 unknown
2      600        600    0                               no          0 mismatches, 0 unknown
3      600        600    0                               no          0 mismatches, 0 unknown
4      600        600    0                               no          0 mismatches, 0 unknown
5      600        600    0                               no          0 mismatches, 0 unknown
6      600        600    0                               no          0 mismatches, 0 unknown
7      600        527    73     after register 527      no          0 mismatches, 0 unknown
=====  =========  =====  =====  =======================  ==========  ===========================

All 4,801 scan flip-flops are on exactly one chain, the lengths differ by one register (0.2%), and every
``SE`` pin is driven by ``scan_en`` through buffers. Each ``SDFHx1`` inverts, so a chain of odd length (chain
0) returns the pattern inverted. The clk registers of ``clock_gate`` wrappers are counted under clk. Each
chain takes its own sequence (64 alternating bits, 32 bits in pairs, then pseudo-random bits), 100 bits longer
than the longest chain. Every bit came back at exactly the traced length and parity, and no bit in the
checked window was unknown, although every register starts unknown in the four-state simulation.

Chain 7 holds its 527 clk registers first, then ``scan_lockup_7`` (``DLLx2``, resized from ``DLLx1`` by
repair) clocked by ``clk``, then the 73 hclk registers. This is the order that ``flow/stitch.tcl`` builds and that the Scan section of the plan now gives (it first
described the reverse).

The same target on the clock-tree and global-route database of the earlier trial flow
(``SCAN_ODB=build/pnr/grt.odb``, 65,552 instances with the tree and hold buffers) also passed in 61 s. Its
chains hold 560, 560, 560 and five times 559 registers (486 clk and 73 hclk on chain 7), so chains 3 to 7
invert there.

Failing inputs
--------------

Three scratch copies of the netlist under ``build/scan/`` were run with the same script.

=================================================  ===============================================================
Change                                             Result
=================================================  ===============================================================
``SI`` of ``u_region.upper_q[156]`` (300th         ``FAIL chain 3 ends at \u_region.upper_q[183]$_DFFE_PP_ after
register of chain 3) left open                     299 registers without reaching scan_out[3]``, 301 registers on
                                                   no chain, lengths 299 to 601; no simulation (8 s)
``CLK`` of ``scan_lockup_7`` tied to ``1'b1``      ``FAIL lockup latch scan_lockup_7 of chain 7 is clocked from
                                                   no clock port``. Before the trace checked latch clocks, the
                                                   same copy passed the trace and failed the simulation with
                                                   ``FAIL chain 7: 701 of 701 bits differ, 701 unknown``
``SE`` of ``u_ub.g_entry[5].u_gate.u_icg`` tied    trace passes, simulation fails on chains 1 to 7 (up to 701 of
to ``1'b0`` instead of ``test_mode``               701 bits differ), ``scan-sim: 7 failures``
=================================================  ===============================================================

The last case shows what the trace alone cannot see: one clock gate without its test enable stops the
update-buffer entry's registers, which are spread over seven chains. A copy that declares ``scan_in[8:0]``
fails with ``scan_in has 9 bits, and the block has 8 chains``.

Not checked
-----------

The simulation has zero delays, so it shows the logical order of the chains and the lockup latch but not
hold time on the shift paths, which is left to timing in the ``shift`` mode. The default database
(``build/flow/place.odb``) was not run, because ``make`` would first rebuild the flow there. The placed
database has no clock tree, and no detail-routed or final netlist has been run. The Verilator option
(``SCAN_SIMULATOR=verilator``) gave the same result in 62 s, 57 s of it building, but it is two-state and
starts from random register contents, so it cannot report unknown bits.
