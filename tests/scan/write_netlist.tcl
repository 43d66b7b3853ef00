read_db $::env(SPE_IN)
write_verilog $::env(SPE_OUT)
