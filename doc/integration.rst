================================
Alaotra-BTB Integration Notes
================================

Alaotra-BTB is delivered as one flat hard block, ``alaotra_btb``, placed beside the fetch block in each of the
application processor's eight cores. It is an L-shaped ASAP7 layout with sixteen ``fakeram_256x64`` macros,
clocked by the core clock ``clk`` (933 MHz, 1.072 ns, in the efficiency bin) and the AHB-Lite fabric clock
``hclk`` (400 MHz). Figures in these notes come from run ``full_pass_12``, release 1.3 (commit ``12c7af3``,
signed off by ``make signoff`` in both speed bins, 937 ps and 1.072 ns, on one final layout, and by the release
run at 937 ps), unless another run is named; see Speed bins. The Alaotra-BTB Design Specification and Interface
Specification remain the reference for function and ports.

Views
=====

``make views`` builds the hand-off views from a clean checkout into ``build/flow/views``. None of them is
committed, since each is rebuilt from the RTL and the scripts.

=================== ==================================== =======================================================
View                File                                 Notes
=================== ==================================== =======================================================
Layout              ``alaotra_btb.gds``                  streamed with the platform's layer map; the sixteen
                                                         ``fakeram_256x64`` macros are instances without layout
Abstract            ``alaotra_btb.lef``                  212.22 um square macro with signal pins on M4 and M5
                                                         and supply pins on M9. Every layer that the layout uses
                                                         (device layers, M1 to M9 and Pad) is obstructed by the
                                                         L's two rectangles less the pins' own shapes, so the
                                                         notch is free
Timing              ``alaotra_btb_<corner>.lib``         one file for each corner, each written in its own
                                                         session
Netlist             ``alaotra_btb.v``                    final netlist with scan chains and clock tree
Parasitics          ``alaotra_btb_<corner>.spef``        one extraction with the platform's rules, copied for
                                                         each corner, since the kit has a single rule set
Constraints         ``alaotra_btb_<bin>_<mode>_          one file for each speed bin (``performance``,
                    <corner>.sdc``                       ``efficiency``), for each of ``func``, ``bist`` and
                                                         ``shift`` at each corner, written by ``write_sdc`` on
                                                         the final
                                                         database in a session of that corner, so no sign-off
                                                         helper is needed. Port budgets count from the clock pin
                                                         of the register nearest the mean clock arrival at that
                                                         corner (``-reference_pin``), as sign-off resolves them,
                                                         so each corner must be timed with its own file
=================== ==================================== =======================================================

The register nearest the mean clock arrival is not the same at every corner, so a file resolved at SS moves
each port budget at TT and FF by that register's distance from their mean. ``make check-handoff-timing`` times
the final database with each mode's own constraints, as sign-off does, and the delivered netlist, SPEF and SDC,
one corner a session, in every mode and at every corner. It fails where the worst setup or hold slack of a port
group (the groups of ``constraints/alaotra_btb.sdc``) differs between the two by more than 1 ps, and ``make
test-handoff-timing`` shows it failing on the ``func`` file resolved at SS and timed at FF. On the final
database of release 1.3 (``full_pass_12``, one file per bin, mode and corner) each corner's own file gives every
one of the 20 port-group checks the slack of the final reports, in all nine mode and corner pairs of each bin
(worst difference 0.00 ps). Releases 1.2 (``full_pass_9``) and 1.1.1 (``full_pass_8``) read 0.00 ps
too. On ``full_pass_4``,
the files resolved at SS, as releases 1.0 and 1.0.1 delivered them, read the hold of the ``clk`` inputs up to
6.5 ps worse at FF and their setup up to 3.8 ps better. The worst difference of any port group from sign-off on
``full_pass_4``, in ps:

=========== ============ ============ ============ ==================
Mode        SS file      SS file      SS file      Each corner's
            at SS        at TT        at FF        own file
=========== ============ ============ ============ ==================
``func``    0.00         5.08         6.50         0.00
``bist``    0.00         4.56         5.76         0.00
``shift``   0.00         1.01         1.88         0.00
=========== ============ ============ ============ ==================

The timing views are written from an SDC without a driving cell on the clock ports, so that the clock port's
driver is not counted into every arc.

Outline and pins
================

The outline is an L: a square of side D = 212.22 um with its upper-right quarter removed, drawn as a six-vertex
die with the vertices (0, 0), (212.22, 0), (212.22, 106.11), (106.11, 106.11), (106.11, 212.22) and (0, 212.22)
um. The core area is the same L drawn 1.08 um inside. The outline has been fixed since RTL freeze.

The notch holds the fetch block's instruction-cache tag arrays, and the block keeps out of it. The floorplan
places a placement blockage over the notch, the rows stop 1.08 um inside each notch edge, and the final DEF of
``full_pass_4`` has no cell, wire or via in the notch. Only pins reach the notch edges: the fetch inputs on
M4 along the vertical edge and the predictions on M5 along the horizontal edge, each pin 0.24 um deep and the
first 2 um from the inner corner. The Design Specification keeps a band at least 8 um wide inside each notch
edge for the port registers.

The LEF abstract obstructs the L less the pins on every layer that the layout uses, so the notch is free for
the tag arrays.

Pins are on the left edge, the bottom edge and the two notch edges, and none are on the top or right edge. Pins on
the left and the notch's vertical edge are on M4, those on the bottom and the notch's horizontal edge on M5.
Signals route on M1 to M7. The place of every pin is given in the Alaotra-BTB Pin Order.

Clocks
======

``clk`` and ``hclk`` are asynchronous to each other. In scan shift both clocks take one 10 ns waveform.

The block's trees start at the ``clk`` and ``hclk`` pins. Port budgets count from the mean clock arrival at the
block's registers, not from the clock pin, so the core's tree must bring ``clk`` to the registers of the fetch
and branch units at about the mean insertion delay below. The table gives ``make check-clocks`` on the final
database of ``full_pass_12`` with its extracted parasitics, in mode ``func`` (estimates, see Estimates).
Insertion is measured from the clock pin to each clock pin of a register, midway between early and late
arrival, skew is the spread of the registers, and the slew is the worst at any pin of the clock tree (buffers,
delay cells, gates and clock pins, 8,548 pins). The tree is the same in both speed bins.

=================== ========================== ============ ============== ========================== ==========
Corner              ``clk`` registers:         ``clk`` port SRAM clock     ``hclk`` registers:        Worst
                    insertion, mean, skew      registers    pins           insertion, mean, skew      clock slew
                                               from mean
=================== ========================== ============ ============== ========================== ==========
SS, 0.63 V, 100 C   313.2 to 359.8, 342.1,     28.9 ps      330.2 to       338.5 to 341.7, 340.0,     53.3 ps
                    46.6 ps                                 354.5 ps       3.1 ps
TT, 0.7 V, 25 C     235.3 to 271.6, 257.7,     22.4 ps      249.8 to       248.9 to 251.6, 250.1,     45.1 ps
                    36.3 ps                                 270.9 ps       2.7 ps
FF, 0.77 V, 0 C     192.3 to 224.3, 210.9,     18.5 ps      205.1 to       197.1 to 199.6, 198.2,     43.7 ps
                    32.0 ps                                 224.5 ps       2.5 ps
=================== ========================== ============ ============== ========================== ==========

The counts are 4,760 ``clk`` registers, of which 605 are port registers in ``func`` (601 in ``bist``), and 73
``hclk`` registers. The specification allows the port registers 5% of the period from the mean, 46.85 ps at
937 ps (53.6 ps at 1.072 ns), and the clock path 60 ps of slew. The worst slew at SS is at the input of an early
leaf (``clkbuf_early_15/A``), behind a delay buffer that the patch stage moved to SLVT; at TT and FF it is at
``clkbuf_6_49__f_clk_regs/A``. The ``bist`` mode reads the same figures. Release 1.2 read a skew of 45.2, 35.3
and 32.1 ps and a mean insertion of 343.2, 258.7 and 211.7 ps at SS, TT and FF. The tree of 1.3 is built as
1.2's; after the route the patch stage moves 16 of its buffers one threshold step faster, four for slew and
twelve to bring the latest registers earlier (``runs/release_1_3.rst``), with no wire moved.

The scan chains' lockup latch ``scan_lockup_7`` opens on the falling edge of ``clk``. Counted at that edge less
the half period, as the sign-off tool counts a clock's sinks, it opens at 350.7 ps at SS, 8.5 ps after the
register mean (4.0 ps at TT, 3.8 ps at FF), so the spread of registers and latch together equals the registers'
skew at every corner: sign-off's ``clock_skew_ns`` reads 46.6 ps at SS in both bins. The latch matters for scan
shift only.

Release 1.0 (``full_pass_4``) read 106.4 ps of register skew and a mean of 353.7 ps at SS; ``runs/release_1_1.rst``,
``runs/release_1_1_1.rst``, ``runs/release_1_2.rst`` and ``runs/release_1_3.rst`` set the releases side by side.

Speed bins
----------

The application processor is sold in two speed bins cut from one die, so one layout serves both. The efficiency
bin runs ``clk`` at 933 MHz (1.072 ns), 1:1 with the LPDDR5X-7467 command clock, and the performance bin at
1,066.7 MHz, taken as 937 ps, 1:1 with LPDDR5X-8533. The port budgets are the same picoseconds in both bins, the
crossings and ``bist_start`` are bounded to one core period of the bin, and ``rst_n`` must be held low for 12
``clk`` cycles in the efficiency bin and 13 in the performance bin. The constraints read the core period from
``CORE_PERIOD_PS``, which has no default, and the hand-off SDCs are written for each bin. Releases 1.2 and 1.3
sign off in both bins on one layout; release 1.1.1 is signed off in the efficiency bin only (timed at 937 ps its
worst setup path misses by 119.8 ps, ``runs/performance_bin_measure.rst``).

Sign-off of ``full_pass_12`` in each bin (slack from the worst register or port check; every figure that
touches a macro an estimate):

=============================================== =============================== ===============================
Figure                                          Performance bin, 937 ps         Efficiency bin, 1,072 ps
=============================================== =============================== ===============================
``clk`` frequency                               1,066.7 MHz                     933 MHz
Setup WNS at SS, TT, FF (``func``, ``bist``)    +13.2, +116.6, +162.0 ps        +148.2, +251.6, +297.0 ps
Setup WNS at SS, TT, FF (``shift``)             +478.7, +598.3, +666.1 ps       +613.7, +733.3, +801.1 ps
Hold WNS at SS, TT, FF (every mode)             +12.6, +8.1, +3.3 ps            +12.6, +8.1, +3.3 ps
Crossings and ``bist_start`` bound              0.937 ns                        1.072 ns
``rst_n`` low for at least                      13 ``clk`` cycles               12 ``clk`` cycles
Port budgets                                    as in Port budgets, in ps       as in Port budgets, in ps
Mean ``clk`` insertion at SS, TT, FF            342.1, 257.7, 210.9 ps          the same
Sign-off ``clock_skew_ns`` at SS                46.6 ps                         46.6 ps
Power at TT (estimate)                          113.5 mW                        105.6 mW
Static drop VDD, VSS (estimate)                 1.57%, 1.60%                    1.42%, 1.49%
=============================================== =============================== ===============================



Port budgets
============

The Interface Specification gives each port's budget. In summary, in modes ``func`` and ``bist``:

================================ =========================== ======= ====================== ====================
Ports                            Edge, layer                 Clock   Outside                Inside the block
================================ =========================== ======= ====================== ====================
``fetch_*``                      notch vertical, M4          clk     480 ps in              524 ps
``pred_*``                       notch horizontal, M5        clk     430 ps out             607 ps
``train_*`` inputs, ``rst_n``    bottom, M5                  clk     590 ps in              414 ps
``train_ready`` (10 fF)          bottom, M5                  clk     590 ps out             447 ps
``bist_done``, ``bist_fail``     left, M4                    clk     590 ps out             447 ps
AHB-Lite inputs                  left, M4                    hclk    1.1 ns in              1,332 ps
AHB-Lite outputs                 left, M4                    hclk    1.1 ns out             1,365 ps
``bist_start``                   left, M4                    none    asynchronous           1.072 ns to its
                                                                                            synchronizer
================================ =========================== ======= ====================== ====================

Inputs have a minimum delay of zero. Inputs are driven by ``BUFx2_ASAP7_75t_R``, ``clk`` and ``hclk`` by
``BUFx4_ASAP7_75t_R``, and outputs carry 5 fF. In ``shift`` every data port has 2.5 ns of the 10 ns period on
each side. The project's mode SDCs take the mean clock arrival from the sign-off command's ``sdc.tcl``
(``at_mean_arrival``). The hand-off SDCs are written from them at each corner with each budget's reference
register resolved, so they stand alone (see Views).

Resets
======

============ ======= ================ ========================================================================
Reset        Clock   Minimum length   Effect
============ ======= ================ ========================================================================
``rst_n``    clk     12 cycles at     core state cleared, then the 256-cycle initialisation flush; the AHB
                     1.072 ns, 13 at  registers keep their values
                     937 ps
``hresetn``  hclk    4 cycles         AHB registers to their defaults; the core keeps running
============ ======= ================ ========================================================================

Both resets are active low and synchronous to their own clock, and both clocks must run during reset. They are
independent: either can be applied alone, and together they can start and end in any order. The minimum lengths
let the other domain's reset flag and the command handshake clear (Design Specification, Resets). A fetch
sampled at the edge that first samples ``rst_n`` high, or later, is accepted, performed and reported as a miss
until the initialisation flush ends, within 260 ``clk`` cycles. Until then ``train_ready`` is low, AHB commands
get ERROR and a rising edge on ``bist_start`` is ignored. After ``hresetn`` is sampled high the next address phase is taken. The branch unit
shares ``rst_n``, and a training accepted at the edge that first samples ``rst_n`` low is discarded.

Power
=====

The block has one supply pair, VDD and VSS. Its supply pins are its M9 straps, 17 for each rail, 1.6 um wide and
vertical, in VSS and VDD pairs 6 um apart with a pair every 12.5 um. VSS straps are centred at x = 3.11 + 12.5k um
and VDD straps at x = 9.11 + 12.5k um. Those left of the notch run from 1.07 um above the bottom edge to 1.07 um
below the top edge, and those under it end 1.0 um below the notch. M8 is the block's own: horizontal 1.6 um
straps, one of each rail every 21.6 um, and a second of each rail over the upper arm. In the abstract M8 and M9
are obstructions, so the core's grid connects to the block through the M9 straps and does not cross it on M8
or M9.

The specification's limit is a static drop of 2% on each rail (14 mV at 0.7 V), and it is the block's own share.
It is measured from ideal supplies at feed points on the block's M9 straps, so every drop above them (bumps,
package, chip-level grid) adds to it and must be budgeted at chip level. The sign-off run of
``full_pass_12`` reads 1.57% (11.0 mV) on VDD and 1.60% (11.2 mV) on VSS with the logic's power at 937 ps,
and 1.42% and 1.49% at 1.072 ns, all estimates. The worst points lie outside the upper arm: on VDD at the
clock buffer ``clkbuf_macro_6`` in the logic below it, on VSS at the lower edge of the macro
``g_array[1].g_bank[1].g_way[0]`` in the right arm. A chip budget of 2% for the whole path from bump to cell
therefore leaves 0.43% on VDD and 0.40% on VSS for the levels above in the performance bin.

The drop analysis assumes this bump model:

=================== ===========================================================================================
Item                Assumption
=================== ===========================================================================================
Bumps               each rail's bumps 50 um apart, both rails on one 25 um checkerboard centred on the 212.22 um
                    bounding square, with columns and rows at 18.61 + 25k um
Pads                16 um square; pads that would leave the L are dropped, which leaves 24 for each rail
Feed points         every 2 um along the M9 strap of the pad's rail under each pad, 216 for each rail
                    (``signoff/bumps.toml``, written by ``make bumps`` with ``scripts/bumps.py``)
Load                3 mW for each of the sixteen macros, all active, and the cells' power from the sign-off power
                    analysis (113.49 mW in all at 937 ps, 105.59 mW at 1.072 ns, ``full_pass_12``)
=================== ===========================================================================================

M9 carries a VSS strap 3 um left and a VDD strap 3 um right of each pad column, so every pad has a strap of its
own rail under it. The bump pitch is an assumption of the block and must be confirmed against the chip's bump
map. A different map moves the M9 pairs and the feed points, and the drop must then be analysed again. How much
it matters is shown by run ``full_pass_1``, whose M9 straps at the core grid's 21.6 um pitch left VDD pads of the
upper arm over no VDD strap, and whose drop reached 2.44% on VDD.

Test
====

Memory BIST runs March C- with a solid and a checkerboard background on all sixteen macros in parallel. It is
started by the AHB ``BIST`` register or by a rising edge on ``bist_start`` from the chip's test controller, and
it reports on ``bist_done``, ``bist_fail`` and the ``BIST_FAIL`` register. A run with the flush that follows it
takes 5,389 ``clk`` cycles from the first edge that samples ``bist_start`` high, and ``bist_done`` rises after
5,132 (bench ``test=flushbist`` in the sign-off run of ``full_pass_2_patch``, on the RTL and the final netlist).
The sign-off runs of ``full_pass_4``, ``full_pass_7``, ``full_pass_8``, ``full_pass_9`` and ``full_pass_12``
recorded the same 5,389 cycles.
The Alaotra-BTB BIST Register Map gives the registers, both start sequences and the macro behind each fail bit.

Scan has eight chains, ``scan_in[i]`` to ``scan_out[i]`` on the left edge, shifted at 100 MHz with ``test_mode``
and ``scan_en`` high. The chains are stitched by location after placement and reordered leaf by leaf on the
clock tree, so their order changes with each placement and tree, and the test pattern generator must read it
from the delivered netlist. The macros are not on the
chains, and ``test_mode`` drives the test enable of every clock gate.

===== ========= ========= ========== ==========================================================
Chain Registers ``clk``   ``hclk``   Notes
===== ========= ========= ========== ==========================================================
0     605       605       0          inverts the shifted data (odd length)
1-6   604 each  604       0
7     604       531       73         lockup latch ``scan_lockup_7`` on ``clk`` after the 531st
                                     register; ``scan_out[7]`` leaves from an ``hclk`` register
===== ========= ========= ========== ==========================================================

The lockup latch is stitched as ``DLLx1`` and was resized to ``DLLx2_ASAP7_75t_R`` by repair. The scan
flip-flops (``SDFHx1``) have only an inverted output, so a chain of odd length inverts the shifted data. In
``full_pass_12`` chain 0 holds 605 registers and inverts; the other seven have even length and do not (in 1.1.1
all eight held 604). ``make scan-sim`` traced the chains in its final netlist and shifted a pattern through each,
inversion included, with no mismatch and no unknown bit. Sign-off gives the ``shift`` mode a setup slack of
+478.7 ps at SS and +666.1 ps at FF in the performance bin's run, and a hold slack of +3.3 ps at FF
(estimates).

Estimates
=========

The SRAM Liberty has a typical view only (0.7 V, 25 C), and figures that rest on it are estimates: every setup
and hold slack, the macro arcs inside the timing views, which come from the typical view at every corner, the
power (113.49 mW at 937 ps, 105.59 mW at 1.072 ns) and the static drop computed from it. The clock figures above use that Liberty
only for the macros' clock-pin load and are estimates with the rest of the timing. The outline, pins, supply
straps, bump model, BIST cycle counts and scan chains do not depend on it.

Open items
==========

The figures above come from ``full_pass_12``, release 1.3 (commit ``12c7af3``). Its flow ran from an empty folder
at ``d708c30`` through the filled layout and its ECO at ``5ea1b98``; ``make signoff`` at ``12c7af3`` reran the
patch stage and every later one in the same folder. Against release 1.2 the ``clk`` tree is as deep (mean
insertion 342.1 against 343.2 ps at SS) and its skew 46.6 ps against 45.2 ps, and the final layout holds 643
hold buffers (589 in 1.2), 283 of them on port inputs. Hold margins stay thin (+3.3 ps at FF), since the
repair aims close to zero. The delivered SDCs are one per bin, mode and corner. The bump pitch is to be settled
with chip integration.

Release 1.2 takes a ``bist_start`` rise and an AHB FLUSH or BIST command together when the rise is decided at
the edge at which the core accepts the command: the write gets OKAY while only the pin's run starts, without
inject, or a BIST run follows the flush. Release 1.3 refuses the command in that case (Interface
Specification, Flush, BIST and commands), so a block of 1.2 should not see ``bist_start`` raised while a
command may be under way. Release 1.2 also doubles M8 over the upper arm only up to y = 183.3 um; release 1.3
doubles it to the core's upper edge.
