# AFTER GLOBAL PLACEMENT
# The chains are stitched before the ports are buffered, so that the scan
# ports get their buffers on the stitched nets.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
