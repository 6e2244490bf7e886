# Netlist of a saved database, without the tap cells, for the equivalence check
read_db $::env(ODB_FILE)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(VERILOG_FILE)
exit
