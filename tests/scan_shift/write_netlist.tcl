# Netlist of a placed database

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances to $::env(SCAN_NETLIST)"
