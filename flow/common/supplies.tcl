# Cells added by placement and repair join the supply nets here, since the grid step ran before them.
global_connect
