================================
Alaotra-BTB Integration Notes
================================

Alaotra-BTB is delivered as one flat hard block, ``alaotra_btb``, placed beside the fetch block in each of the
application processor's eight cores. These notes give what chip integration needs beyond the Design
Specification and the Interface Specification: the views, the outline and pins, clocks and resets, power, test,
and the assumptions that integration must confirm.

Views
=====

``make views`` builds the hand-off views from a clean checkout into ``build/flow/views``. None of them is
committed, since each is rebuilt from the RTL and the scripts.

=================== ================================ ===========================================================
View                File                             Notes
=================== ================================ ===========================================================
Layout              ``alaotra_btb.gds``              streamed with the platform's layer map; the sixteen
                                                     ``fakeram_256x64`` macros are instances without layout
Abstract            ``alaotra_btb.lef``              outline, pins on M4 and M5, obstructions on M1 to M9
Timing              ``alaotra_btb_<corner>.lib``     one file for each corner, each written in its own session
Netlist             ``alaotra_btb.v``                final netlist with scan chains and clock tree
Parasitics          ``alaotra_btb_<corner>.spef``    extracted with the platform's rules
Constraints         ``alaotra_btb_<mode>.sdc``       ``func``, ``bist`` and ``shift``
=================== ================================ ===========================================================

The timing views are written from an SDC without a driving cell on the clock ports, so that the clock port's
driver is not counted into every arc.

Outline and pins
================

The outline is an L: a square of side D = 212.22 um with its upper-right quarter removed, drawn as a six-vertex
die and core area with the same vertices. The notch holds the fetch block's instruction-cache tag arrays, and the
fetch interface faces it across the notch's two edges. The pin order along each edge is given in the Interface
Specification. Signals use M1 to M7, and M8 and M9 belong to the core's power grid.

Clocks and resets
=================

``clk`` (933 MHz) and ``hclk`` (400 MHz) are independent. ``clk`` runs 1:1 with the LPDDR5X-7467 command clock in
the efficiency bin, which does not change the block's constraints. Both resets are synchronous to their own
clocks, and both clocks must run during reset.

============ ================ ====================================================================
Reset        Minimum length   Effect
============ ================ ====================================================================
``rst_n``    12 ``clk``       core state cleared, then a 256-cycle initialisation flush
``hresetn``  4 ``hclk``       AHB registers to their defaults, the core keeps running
============ ================ ====================================================================

The branch unit shares ``rst_n``, and a training accepted at the edge that first samples ``rst_n`` low is
discarded with the rest of the core state.

Power
=====

The block has one supply pair, VDD and VSS, on the core's M8 and M9 grid. The static drop limit of 2% on each rail
is the block's whole share. If the chip's bump-to-block drop is budgeted separately, the two levels' drops add
and the share must be split between them.

The drop analysis assumes flip-chip bumps 50 um apart for each rail, with 16 um pads, and feed points across each
pad's width on the M9 straps beneath it. This bump pitch is an assumption of the block and must be confirmed
against the chip's bump map. The M9 straps run in VSS and VDD pairs under the assumed columns of pads, 25 um
apart from x = 18.61 um; a different bump map moves them. Each macro is taken at 3 mW, all sixteen active.

Test
====

Memory BIST runs March C- with a solid and a checkerboard background on all sixteen macros in parallel. It is
started either by the AHB ``BIST`` register or by a rising edge on ``bist_start`` from the chip's test controller,
and it reports through ``bist_done`` and ``bist_fail`` and the ``BIST_FAIL`` register. The sequence for the
registers is given in the Interface Specification under BIST register use.

Scan has eight chains, ``scan_in[i]`` to ``scan_out[i]``, shifted at 100 MHz with ``test_mode`` and ``scan_en``
high. The chains are stitched by location after placement and their lengths are within 5% of each other. Chain 7
holds the ``hclk`` registers behind a ``DLLx1`` lockup latch, and both clocks take the same 10 ns waveform in
shift mode. The scan flip-flops (``SDFHx1``) have only an inverted output, so a chain may invert the shifted
data, and the test pattern generator must read the netlist.

Open items
==========

What the block has not yet met is listed in ``signoff/pending`` and ``tb/pending`` with its figure, and the
README states whether the block is signed off.
