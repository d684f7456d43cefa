# PORT BUFFERS BESIDE THEIR PINS
# Global placement pulls the port buffers toward their loads, and the wire
# from the pin is then driven from outside the block: in the first full pass
# 55 of the top's input buffers saw up to 0.513 ns at their inputs against
# 0.32 ns. Each port buffer goes back beside its pin, inside the core, and
# the resizer that follows buffers the wire on the inside.
proc ports_buffers_to_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
    if {[$inst isFixed]} continue
    set box [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max([$box xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$box yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 930 "Port buffers moved beside their pins: $moved"
}
ports_buffers_to_pins

source [file join [file dirname [info script]] scan_stitch.tcl]

# Repair and port buffers are created without supply connections.
global_connect
