# the tree runs on M5 (19 ohm/um), where the platform's default clock estimate takes 51 ohm/um
set_wire_rc -clock -layer M5

set tree_buffers BUFx12f_ASAP7_75t_L
set root_buffer BUFx16f_ASAP7_75t_L
set feed_window 15
set feed_loads 4
# hold repair aims 5 ps past zero, on top of the 8 ps hold uncertainty of the SDC, to cover the step
# from estimated to extracted wires; the ECO stage repairs again on the extracted parasitics
set hold_margin 5

# share of the violating endpoints that setup repair works on (make's REPAIR_TNS, 100 for a
# sign-off build); a lower share keeps trial runs on a netlist far from its clock short
set repair_tns $::env(REPAIR_TNS)
