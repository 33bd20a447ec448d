# the tree runs on M5 (19 ohm/um), where the platform's default clock estimate takes 51 ohm/um
set_wire_rc -clock -layer M5

set tree_buffers BUFx12f_ASAP7_75t_L
set root_buffer BUFx16f_ASAP7_75t_L
# the tree: up to 8 leaves below a branch, clusters of 10 registers within 30 um, buffers every
# 30 um along the H-tree, and a buffer on any tree wire over 40 um (run cts_balanced)
set tree_fanout 8
set cluster_size 10
set cluster_diameter 30
set buffer_distance 30
set clock_wire_length 40
# leaves earlier than the 90th percentile of their clock by more than 15 ps get a delay buffer
# (about 25 to 30 ps at the slow corner) in each round
set balance_percentile 0.9
set balance_tolerance 15
set balance_cell BUFx2_ASAP7_75t_L
set balance_rounds 6
# the fabric clock's root delay, matched to the core clock's tree for shift mode
set root_delay_cell BUFx4f_ASAP7_75t_L
set root_delay_limit 24
set feed_window 15
set feed_loads 4
# hold repair after the tree and after global route aims 10 ps past zero, on top of the 8 ps hold
# uncertainty of the SDC: run full_pass_3 read 10.0 ps at global route and +5.5 ps (SS) and -2.7 ps
# (FF) once routed and extracted. The ECO repairs again on the extracted parasitics, 5 ps past zero
set hold_margin 10
set eco_hold_margin 5
# setup repair at global route aims 20 ps past zero: with the fitted wire RC (run
# parasitics_calibration) the estimate still reads a path up to 20 ps better than the extraction
set grt_setup_margin 20

# share of the violating endpoints that setup repair works on (make's REPAIR_TNS, 100 for a
# sign-off build); a lower share keeps trial runs on a netlist far from its clock short
set repair_tns $::env(REPAIR_TNS)

# setup repair in the ECO aims past zero: on run full_pass_2 its estimate on the rerouted nets was
# 11 ps better than the extracted result
set setup_margin 15
# threshold swaps after the ECO: paths within 5 ps of missing, up to 4 rounds; a cell whose hold
# slack at that corner is under 20 ps keeps its flavour, since a faster cell shortens its hold paths too
set patch_setup_margin 5
set patch_rounds 4
set patch_hold_guard 20
