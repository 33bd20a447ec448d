# the tree runs on M5 (19 ohm/um), where the platform's default clock estimate takes 51 ohm/um
set_wire_rc -clock -layer M5

set tree_buffers BUFx12f_ASAP7_75t_L
set root_buffer BUFx16f_ASAP7_75t_L
set feed_window 15
set feed_loads 4
set hold_margin 20

# share of the violating endpoints that setup repair works on (make's REPAIR_TNS, 100 for a
# sign-off build); a lower share keeps trial runs on a netlist far from its clock short
set repair_tns $::env(REPAIR_TNS)
