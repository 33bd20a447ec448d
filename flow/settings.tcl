# the platform bars the weakest and fractional drives; DFFHQx4 has no scan twin, and the RVT XOR
# and XNOR cells are timed differently at FF by the flow and by sign-off
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R}]
source $platform/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl

# M8 and M9 carry the grid only; the platform gives them no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
set_routing_layers -signal M2-M7 -clock M4-M7
