read_db $::env(IN)
set platform $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings.tcl

# the kit has one set of extraction rules, so one file serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)
