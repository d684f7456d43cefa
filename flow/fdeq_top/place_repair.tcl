# LONG WIRES
# In the fifth full pass the stock repair left a net of 140 um at placement
# from a buffer in the spine down the channel between two partitions to an AHB
# output buffer on the south edge. Routed (154 um, on M2 and M3), it read
# 388 ps of slew at SS against 320 ps, where the placement estimate had kept
# it inside the 30% margin. At the top every net longer than MAX_WIRE_LENGTH
# (um) is therefore split by buffers before the setup repair. The detailed
# placement that follows moves any buffer that lands over a partition into
# the channels' rows.
estimate_parasitics -placement
repair_design -verbose -max_wire_length $::env(MAX_WIRE_LENGTH) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

source [file join [file dirname [info script]] .. place_repair.tcl]
