read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(FLOW_VERILOG)
