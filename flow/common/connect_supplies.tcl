# Supply connections of new cells

# Connect the cells that the last step added
# Port, repair and hold buffers come after the grid, and ORFS connects their
# supply pins only at the final report.
global_connect
