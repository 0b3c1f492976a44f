# ==========================================================================
# connect.tcl  Supply pins of the cells that repair added
# ==========================================================================

# Buffers and resized cells from placement come without supply connections,
# and the checks of the placed database need every supply pin on the grid.
global_connect
