# agc_chain checks after global routing

source [file join [file dirname [info script]] slack.tcl]

# Connect the supplies of repair buffers and diodes
global_connect

# Report slack on the global routes
print_slack global_route
