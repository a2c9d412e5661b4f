source [file join [file dirname [info script]] scan_stitch.tcl]

# Cells added by placement and repair join the supply nets here, since the grid step ran before them.
global_connect
