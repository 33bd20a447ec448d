================================
Alaotra-BTB Integration Notes
================================

Alaotra-BTB is delivered as one flat hard block, ``alaotra_btb``, placed beside the fetch block in each of the
application processor's eight cores. It is an L-shaped ASAP7 layout with sixteen ``fakeram_256x64`` macros,
clocked by the core clock ``clk`` (933 MHz, 1.072 ns, in the efficiency bin) and the AHB-Lite fabric clock
``hclk`` (400 MHz). Figures in these notes come from run ``full_pass_9``, release 1.2 (commit ``46bb990``,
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
database of release 1.2 (``full_pass_9``, one file per bin, mode and corner) each corner's own file gives every
one of the 20 port-group checks the slack of the final reports, in all nine mode and corner pairs of each bin
(worst difference 0.00 ps). Release 1.1.1 (``full_pass_8``) read 0.00 ps at 1.072 ns. On ``full_pass_4``,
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
database of ``full_pass_9`` with its extracted parasitics, in mode ``func`` (estimates, see Estimates).
Insertion is measured from the clock pin to each clock pin of a register, midway between early and late
arrival, skew is the spread of the registers, and the slew is the worst at any pin of the clock tree (buffers,
delay cells, gates and clock pins, 8,564 pins). The tree is the same in both speed bins.

=================== ========================== ============ ============== ========================== ==========
Corner              ``clk`` registers:         ``clk`` port SRAM clock     ``hclk`` registers:        Worst
                    insertion, mean, skew      registers    pins           insertion, mean, skew      clock slew
                                               from mean
=================== ========================== ============ ============== ========================== ==========
SS, 0.63 V, 100 C   327.1 to 372.3, 343.2,     19.8 ps      341.5 to       343.9 to 346.3, 345.0,     50.1 ps
                    45.2 ps                                 361.8 ps       2.4 ps
TT, 0.7 V, 25 C     246.2 to 281.5, 258.7,     14.4 ps      258.2 to       252.9 to 255.3, 253.9,     45.7 ps
                    35.3 ps                                 278.5 ps       2.4 ps
FF, 0.77 V, 0 C     199.2 to 231.3, 211.7,     11.5 ps      210.2 to       200.2 to 202.8, 201.3,     45.6 ps
                    32.1 ps                                 232.4 ps       2.6 ps
=================== ========================== ============ ============== ========================== ==========

The counts are 4,760 ``clk`` registers, of which 604 are port registers, and 73 ``hclk`` registers. The
specification allows the port registers 5% of the period from the mean, 46.85 ps at 937 ps (53.6 ps at
1.072 ns), and the clock path 60 ps of slew. The worst slew at SS and FF is at the input of a buffer that feeds
SRAM clock pins (``clkbuf_feed_11/A``). The ``bist`` mode reads the same figures. Release 1.1.1 read a skew of
33.7, 28.2 and 27.9 ps and a mean insertion of 312.3, 234.9 and 191.8 ps at SS, TT and FF; the tree of 1.2 has
buffers of its own for the SRAM feeds and leaves of their own for late registers of gated branches, and is
deeper.

The scan chains' lockup latch ``scan_lockup_7`` opens on the falling edge of ``clk``. Counted at that edge less
the half period, as the sign-off tool counts a clock's sinks, it opens at 352.8 ps at SS, 9.6 ps after the
register mean (6.5 ps at TT, 6.8 ps at FF), so the spread of registers and latch together equals the registers'
skew at every corner: sign-off's ``clock_skew_ns`` reads 45.2 ps at SS in both bins. The latch matters for scan
shift only.

Release 1.0 (``full_pass_4``) read 106.4 ps of register skew and a mean of 353.7 ps at SS; ``runs/release_1_1.rst``
, ``runs/release_1_1_1.rst`` and ``runs/release_1_2.rst`` set the releases side by side.

Speed bins
----------

The application processor is sold in two speed bins cut from one die, so one layout serves both. The efficiency
bin runs ``clk`` at 933 MHz (1.072 ns), 1:1 with the LPDDR5X-7467 command clock, and the performance bin at
1,066.7 MHz, taken as 937 ps, 1:1 with LPDDR5X-8533. The port budgets are the same picoseconds in both bins, the
crossings and ``bist_start`` are bounded to one core period of the bin, and ``rst_n`` must be held low for 12
``clk`` cycles in the efficiency bin and 13 in the performance bin. The constraints read the core period from
``CORE_PERIOD_PS``, which has no default, and the hand-off SDCs are written for each bin. Release 1.2 signs
off in both bins on one layout; release 1.1.1 is signed off in the efficiency bin only (timed at 937 ps its
worst setup path misses by 119.8 ps, ``runs/performance_bin_measure.rst``).

Sign-off of ``full_pass_9`` in each bin (slack from the worst register or port check; every figure that
touches a macro an estimate):

=============================================== =============================== ===============================
Figure                                          Performance bin, 937 ps         Efficiency bin, 1,072 ps
=============================================== =============================== ===============================
``clk`` frequency                               1,066.7 MHz                     933 MHz
Setup WNS at SS, TT, FF (``func``, ``bist``)    +14.1, +114.3, +158.6 ps        +149.1, +249.3, +293.6 ps
Setup WNS at SS, TT, FF (``shift``)             +476.5, +595.9, +663.9 ps       +611.5, +730.9, +798.9 ps
Hold WNS at SS, TT, FF (every mode)             +10.3, +8.8, +3.4 ps            +10.3, +8.8, +3.4 ps
Crossings and ``bist_start`` bound              0.937 ns                        1.072 ns
``rst_n`` low for at least                      13 ``clk`` cycles               12 ``clk`` cycles
Port budgets                                    as in Port budgets, in ps       as in Port budgets, in ps
Mean ``clk`` insertion at SS, TT, FF            343.2, 258.7, 211.7 ps          the same
Sign-off ``clock_skew_ns`` at SS                45.2 ps                         45.2 ps
Power at TT (estimate)                          113.4 mW                        105.5 mW
Static drop VDD, VSS (estimate)                 1.56%, 1.59%                    1.41%, 1.49%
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
``full_pass_9`` reads 1.56% (10.9 mV) on VDD and 1.59% (11.1 mV) on VSS with the logic's power at 937 ps, and
1.41% and 1.49% at 1.072 ns, all estimates. A chip budget of 2% for the whole path from bump to cell therefore
leaves 0.44% on VDD and 0.41% on VSS for the levels above in the performance bin.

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
                    analysis (113.44 mW in all at 937 ps, 105.54 mW at 1.072 ns, ``full_pass_9``)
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
The sign-off runs of ``full_pass_4``, ``full_pass_7``, ``full_pass_8`` and ``full_pass_9`` recorded the same
5,389 cycles.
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
``full_pass_9`` chain 0 holds 605 registers and inverts; the other seven have even length and do not (in 1.1.1
all eight held 604). ``make scan-sim`` traced the chains in its final netlist and shifted a pattern through each,
inversion included, with no mismatch and no unknown bit. Sign-off gives the ``shift`` mode a setup slack of
+476.5 ps at SS and +663.9 ps at FF in the performance bin's run, and a hold slack of +3.4 ps at FF
(estimates).

Estimates
=========

The SRAM Liberty has a typical view only (0.7 V, 25 C), and figures that rest on it are estimates: every setup
and hold slack, the macro arcs inside the timing views, which come from the typical view at every corner, the
power (113.44 mW at 937 ps, 105.54 mW at 1.072 ns) and the static drop computed from it. The clock figures above use that Liberty
only for the macros' clock-pin load and are estimates with the rest of the timing. The outline, pins, supply
straps, bump model, BIST cycle counts and scan chains do not depend on it.

Open items
==========

The figures above come from ``full_pass_9``, release 1.2 (commit ``46bb990``; its flow stages ran from an empty
folder at ``beb5e9f``, which differs only in the performance bin's sign-off configuration). Against release
1.1.1 the ``clk`` tree is deeper (mean insertion 343.2 against 312.3 ps at SS) and its skew larger (45.2
against 33.7 ps at SS), and the final layout holds 589 hold buffers (590 in 1.1.1), 277 of them on port
inputs. Hold margins stay thin (+3.4 ps at FF), since the repair aims close to zero. The delivered SDCs are
one per bin, mode and corner. The bump pitch is to be settled with chip integration.

Release 1.2 takes a ``bist_start`` rise and an AHB FLUSH or BIST command together when the rise is decided at
the edge at which the core accepts the command: the write gets OKAY while only the pin's run starts, without
inject, or a BIST run follows the flush. A test controller should not raise ``bist_start`` while a command may
be under way. Commit ``d708c30`` refuses the command in that case (Interface Specification, Flush, BIST and
commands), and its layout, run ``full_pass_10``, passes sign-off in both bins but misses the clock-path slew
target at SS (62.2 ps against 60 ps), so it is not yet a release. Release 1.2 also doubles M8 over the upper arm
only up to y = 183.3 um; ``full_pass_10`` doubles it to the core's upper edge.
