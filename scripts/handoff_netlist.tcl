# Netlist with supply pins for LVS at chip level, every cell of the layout kept

read_db $::env(DATABASE)
write_verilog -include_pwr_gnd $::env(OUTPUT)
