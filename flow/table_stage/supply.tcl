# Cells added since the grid was built (port, repair and scan buffers) join the supply nets.
global_connect
