read_db $::env(IN)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/alaotra_btb.lef
write_verilog -remove_cells {TAPCELL_* FILLER*} $::env(VIEWS)/alaotra_btb.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL_* FILLER*} $::env(VIEWS)/alaotra_btb_power.v
