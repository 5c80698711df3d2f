read_db $::env(IN_ODB)
write_verilog $::env(OUT_V)
