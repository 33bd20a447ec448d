read_db $::env(IN)

# plain fillers only: a decap's own M1 can break spacing to wires routed before it
# each threshold flavour of the rows takes its own fillers, since their implant layers must match
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(OUT)
