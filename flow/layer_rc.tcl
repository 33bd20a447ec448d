# wire RC fitted to this block's extraction (run parasitics_calibration): least squares of extracted net
# capacitance and resistance on the global-route estimate's own length per layer, in kohm/um and fF/um;
# the vias keep the platform's values, which the routed fit confirms to within 5%

# M2 also carries the estimate's stubs from each pin to its gcell centre, which stand in for pin access
set_layer_rc -layer M2 -resistance 0.0415 -capacitance 0.190
# M3 fits 9% under the platform's resistance and 5% under its capacitance
set_layer_rc -layer M3 -resistance 0.0330 -capacitance 0.146
# M4 fits 13% over the platform's resistance and 18% over its capacitance
set_layer_rc -layer M4 -resistance 0.0230 -capacitance 0.223
# M5 fits within 6% of the platform's values
set_layer_rc -layer M5 -resistance 0.0182 -capacitance 0.177
# M6 and M7 carry the long nets, which extract 11% and 25% over the platform's capacitance
set_layer_rc -layer M6 -resistance 0.0112 -capacitance 0.195
set_layer_rc -layer M7 -resistance 0.0120 -capacitance 0.183

# placement estimates: extracted sums over the estimate's Steiner lengths (16% more R, 12% more C)
set_wire_rc -signal -resistance 0.0375 -capacitance 0.194
