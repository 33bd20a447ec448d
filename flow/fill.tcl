read_db $::env(IN)

# plain fillers only: a decap's own M1 can break spacing to wires routed before it
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $::env(OUT)
