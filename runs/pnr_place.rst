Placement of the first netlist, and the empty macro channels
============================================================

Run ``pnr_place`` is ``make FLOW=build/pnr place`` on a copy of the first synthesized netlist (``synth.v``
of the default build, 54,470 cells before repair), pinned to eight cores. It gave exactly the figures of
the default build: WNS -348.2 ps and TNS -1,391,845 ps on the flow SDC at the slow corner, 58.0% of the
L used (7,335 um2 of cells and 11,236 um2 of SRAMs), eight chains of 559 or 560 registers, and a trial
global route at 34% usage with no overflow. It took 12 minutes.

The picture ``pnr_place_modules.png`` colours the named registers by unit (red collars, green forward
logic, orange, magenta and purple the three compare units, cyan the update buffer, black the trainer).
The channels between the pin faces of the upper arm's top row (OTA bank 0) hold almost nothing, and the
compare units sit at the inner corner rather than in the channels of their banks. The nets explain it:
each macro's read data goes to its compare unit, which also drives the prediction outputs on the notch's
horizontal edge and the update buffer's forward data, so the placer pulls it to the inner corner; OTA
bank 0's read data must reach ``u_ota_cmp``, which also serves OTA bank 1 at the far end of the other arm;
and the collars' input muxes are pulled toward the update buffer and arbiter in the lower-left quadrant.

The paths say that this costs little. Out of the macros the worst path is OTA bank 0's read data to
``u_ota_cmp.probe_match[0]`` at -23.4 ps, with a 31 fF wire behind a BUFx3. Into the macros the worst is
the update buffer's drain data to ``g_array[1].g_bank[0].g_way[3]`` ``wd_in[63]`` at -237.9 ps, 25 levels
of logic from ``u_ub.entry_valid[8]``, and the worst paths of the block (-348 ps) run from
``u_cmp_even.fields`` through the trainer's policy to the update buffer's entries, entirely in the lower-left
quadrant. No region guide or padding was added: pulling the compare units into the channels would lengthen
their output paths, and the failing paths are set by the logic depth, which the RTL restructuring addresses.
