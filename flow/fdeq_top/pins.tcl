set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_names { patterns } {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# PARTITION GEOMETRY
set south_row {}
set spine_bottom 0
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fdeq_part"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend south_row [list [$box xMin] [$box xMax]]
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}

# With an odd column count two channels are equally near the die centre, and
# the west one is taken.
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set channel_centre {}
set south_row [lsort -integer -index 0 $south_row]
foreach left_part [lrange $south_row 0 end-1] right_part [lrange $south_row 1 end] {
  set middle [expr {([lindex $left_part 1] + [lindex $right_part 0]) / 2.0}]
  if {$channel_centre eq "" || abs($middle - $centre) < abs($channel_centre - $centre) - $dbu} {
    set channel_centre $middle
    set channel_left [lindex $left_part 1]
    set channel_right [lindex $right_part 0]
  }
}
if {$channel_centre eq ""} {
  utl::error FLW 922 "No channel between partitions in the south row."
}

# WEST AND EAST
# Bins enter on the west edge, and the folded bins leave and the error
# spectrum enters on the east edge, within the spine's height where their
# registers stand.
set spine_band [expr {$spine_bottom / double($dbu)}]-[expr {$spine_top / double($dbu)}]
set_io_pin_constraint -pin_names [port_names {bin_in_*}] -region left:$spine_band
set_io_pin_constraint -pin_names [port_names {fold_out_* err_in_*}] -region right:$spine_band

# SOUTH
# The host, scan, clock and reset pins stand in the mouth of the channel
# nearest the centre, on M3 and M5. In the seventh full pass they spread over
# 40 um, and the pins in front of the partitions could reach the channel only
# through the 2.16 um strip below them, where no buffer stands. The mouth
# keeps 0.5 um from each partition's corner.
set south_band [expr {$channel_left / $dbu + 0.5}]-[expr {$channel_right / $dbu - 0.5}]
set_io_pin_constraint -pin_names [port_names {ahb_* scan_* clk rst_n hclk hresetn}] \
  -region bottom:$south_band
