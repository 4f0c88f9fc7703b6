read_db $::env(GATE_ODB)
write_verilog $::env(GATE_VERILOG)
