Placement with the trainer's choice and the buffer credit registered
====================================================================

Run ``place_registered`` is ``make FLOW=build/rtl_last/flow place`` on the RTL of commit ``8a5bea1``, the RTL
freeze, at eight threads. Timing is the flow SDC at SS with placement parasitics and ideal clocks, and rests
on the typical-only SRAM model, so every figure is an estimate.

Run ``place_restructured`` left 59 endpoints failing, all in the forward select. The trainer's slot choice
reached the OTA shared-read compare and the probe request in the same cycle (-28.4 ps), and the buffer's free
count fed the credit rule through an adder (-21.5 ps). The OTA probe's match also waited for a five-level
parity tree after the macro read (-13.8 ps). The slot choice, the probe's bank and set and the credit
thresholds are now registers computed from next state, and the probe's parity qualifies the match after the
L2 register.

=============================== ======================== ====================
Figure                          ``place_restructured``   ``place_registered``
=============================== ======================== ====================
Cells after synthesis           47,448                   49,642
Cells after placement           46,999                   48,908
Setup WNS / TNS, func           -28.4 / -512.8 ps        +0.8 / 0 ps
Setup WNS / TNS, bist           -28.4 / -512.8 ps        +0.8 / 0 ps
Trainer choice to forward       -28.4 ps                 +21.8 ps
Free count to forward           -21.5 ps                 +66.2 ps
OTA macro to probe match        -13.8 ps                 +71.5 ps
BTB macro to compare            +73.3 ps                 +33.4 ps
=============================== ======================== ====================

The worst path left is ``u_trainer.slot_valid_q[0]`` to ``u_forward.forward_data[343]`` at +0.8 ps. Placement
repair stops at zero slack, so paths near zero are not measured with margin here. The placement reports list
two slew violations on repair buffers (326 and 322 ps against 320 ps), not examined in this run. The bench
passes with the same figures and the mutant check caught 29 of 30.
