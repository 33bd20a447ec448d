# the platform bars the weakest and fractional drives; DFFHQx4 has no scan twin
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
source $platform/setRC.tcl

# M8 and M9 carry the grid only; the platform gives them no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
set_routing_layers -signal M2-M7 -clock M4-M7
