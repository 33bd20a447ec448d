read_db $::env(IN)
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/settings.tcl

global_placement -density 0.55 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# the global placer spreads over the core's bounding box and lets a few cells overlap the notch's
# blockage, so the cells are legalized into the L's rows before the chains are stitched by location
detailed_placement
source $::env(FLOW_DIR)/stitch.tcl

write_db $::env(OUT)
