# agc_top synthesis

source $::env(SCRIPTS_DIR)/synth.tcl

# Strip parameters from the partition instances
# The SystemVerilog reader hands the black box its local parameters, and
# OpenSTA's Verilog reader rejects a parameterized instance of a cell.
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set channel [open $netlist]
set text [read $channel]
close $channel
set count [regsub -all {agc_chain #\((?:[^()]|\([^()]*\))*\)} $text {agc_chain} text]
set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "synth.tcl: parameters removed from $count agc_chain instances"
