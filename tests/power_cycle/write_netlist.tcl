# Netlist of a layout database

read_db $::env(CHECK_DB)
write_verilog -remove_cells {TAPCELL*} $::env(CHECK_NETLIST)
