set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

proc place_fixed { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# MACRO GROUPS
# Each wrapper's macros are found by master and instance path. The even bank
# holds the earlier bin of every pair, so it sits with the early history macro.
set tap_macros {even {} odd {}}
set history_macros {early {} late {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram7_64x28 {
      if {![regexp {^(even|odd)_tap_ram.*gen_row\\?\[(\d+)\\?\].*gen_column\\?\[(\d+)\\?\]} \
          $name -> bank row column]} {
        utl::error FLW 901 "Tap macro $name is not in a known bank."
      }
      dict lappend tap_macros $bank [list $column $row $inst]
    }
    fakeram_256x64 {
      if {![regexp {^(early|late)_history_ram} $name -> side]} {
        utl::error FLW 902 "History macro $name is not in a known wrapper."
      }
      dict lappend history_macros $side $inst
    }
  }
}
foreach bank {even odd} {
  if {[llength [dict get $tap_macros $bank]] != 10} {
    utl::error FLW 903 "The $bank tap bank has [llength [dict get $tap_macros $bank]] macros, not 10."
  }
}
foreach side {early late} {
  if {[llength [dict get $history_macros $side]] != 1} {
    utl::error FLW 904 "The $side history wrapper has [llength [dict get $history_macros $side]] macros, not 1."
  }
}

# HISTORY MACROS
# The kit's SRAM pins all lie on the west edge in R0, so MY turns the west
# macros' pins to the east, toward the datapath.
set history_master [[lindex [dict get $history_macros early] 0] getMaster]
set history_width [expr {[$history_master getWidth] / double($dbu)}]
set history_height [expr {[$history_master getHeight] / double($dbu)}]
# The kit's SRAM signal pins are centred 0.012 um above a multiple of the M4
# pitch (0.048 um) from the macro's origin, and the M4 tracks lie 0.012 um
# above a multiple of it from the die's, so every macro row starts on a
# multiple of the pitch. Off that grid each pin sits half a track off.
set m4_pitch 0.048
proc on_track {y pitch} { return [expr {ceil($y / $pitch - 1e-6) * $pitch}] }
set history_y [on_track $core_bottom $m4_pitch]
place_fixed [lindex [dict get $history_macros early] 0] $core_left $history_y MY
place_fixed [lindex [dict get $history_macros late] 0] \
  [expr {$core_right - $history_width}] $history_y R0

# TAP STACKS
# The two rows of one column sit next to each other, so the read select of
# each column has both inputs at hand. Stacked macros abutting left the
# router M4 spacing violations at the pin edge between a pin near one macro's
# lower edge and the obstruction of the macro below, so each macro stands
# 12 M4 pitches (0.576 um) above the one below it.
set stack_gap [expr {12 * $m4_pitch}]
foreach {bank x_side orientation} {even west MY odd east R0} {
  set stack [lsort -integer -index 0 [lsort -integer -index 1 [dict get $tap_macros $bank]]]
  set tap_master [[lindex $stack 0 2] getMaster]
  set tap_width [expr {[$tap_master getWidth] / double($dbu)}]
  set tap_height [expr {[$tap_master getHeight] / double($dbu)}]
  set x [expr {$x_side eq "west" ? $core_left : $core_right - $tap_width}]
  set y [on_track [expr {$history_y + $history_height + $stack_gap}] $m4_pitch]
  foreach entry $stack {
    place_fixed [lindex $entry 2] $x $y $orientation
    set y [on_track [expr {$y + $tap_height + $stack_gap}] $m4_pitch]
  }
}
