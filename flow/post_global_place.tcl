source [file join [file dirname [info script]] scan_stitch.tcl]

# Repair and port buffers are created without supply connections.
global_connect
