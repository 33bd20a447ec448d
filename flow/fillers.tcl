# plain fillers only: a decap's own M1 can break spacing to wires routed before it; each threshold
# flavour of the rows takes its own fillers, since their implant layers must match
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
