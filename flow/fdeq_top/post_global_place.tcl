# The top's hook after global placement (POST_GLOBAL_PLACE_TCL).
#
# OUTPUT REGISTERS BESIDE THEIR PINS
# An output register takes its port's budget, so it belongs at its pin. Global
# placement pulls it towards the logic it shares a net with: in the first
# P = 8 sign-off the register of fold_out_data[2], whose pin is on the east
# edge, stood near column 0, about 500 um away, and flat timing across the
# P = 8 hierarchy missed setup there by 6.31 ps at SS. A register whose output
# reaches an output port only through buffers and inverters, each with no
# other load, goes beside the pin. The timing-driven global placement has
# already buffered the wire from it to the far pin; those buffers are taken
# out, and the port buffer and any inverter of the chain go beside the pin
# too. The register's data input, a full cycle away, is buffered by the
# placement repair that follows.
#
# Input registers stay where global placement puts them. Moved beside their
# pins too (P = 8, first try), the west bin registers clocked about 80 ps
# before the reference register at SS; hold repair then put up to three
# 150 ps delay cells in front of each, and setup at the tree missed by up to
# 65 ps on those inputs (worst -72.2 ps, against +19.6 ps before the move).
#
# The register's data gate goes with it where that adds no wire: the gate
# that drives its data input (through buffers and inverters with no other
# load) when that gate drives nothing else and at most one of its inputs is
# a net of its own, the others being nets that many gates share. Left where
# global placement put it, beside the column stage, the gate of
# fold_out_data[7] at P = 8 (AOI21 of the two spine words and the output
# enable) took the output enable from the die centre about 200 um west to
# column 0 and sent the bit back about 450 um east to its register: 1,664 ps
# of arrival against 1,648 required at SS, slack -16.3 ps, in the release
# 2.0 build attempt. The top's RTL merges the two spine words in one column
# register, so the gate's only private input is that register, and beside
# the pin the output enable reaches it straight from the centre.
#
# The other port buffers and the scan stitching by location follow in the
# shared hook.

proc edge_is_register {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} { return 1 }
  }
  return 0
}

proc edge_is_repeater {master} {
  return [regexp {^(BUF|INV)} [$master getName]]
}

# The signal loads of a net, leaving out scan inputs.
proc edge_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} { lappend loads $iterm }
  }
  return $loads
}

proc edge_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc edge_input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc edge_output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A buffer between two others of the chain is taken out: its output net's
# loads join its input net, and the buffer and that net are deleted.
proc edge_bypass {inst} {
  set in [edge_input_of $inst]
  set out [edge_output_of $inst]
  set in_net [$in getNet]
  set out_net [$out getNet]
  foreach iterm [$out_net getITerms] {
    if {$iterm eq $out} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# The data gate of a register: the chain from its D pin back through
# buffers and inverters, each net with one load, to the first other gate.
# Returns the gate and the chain's inverters when the gate may move (it is a
# core cell, drives only the chain, and has at most one input net with a
# single load); the chain's buffers are then taken out.
proc edge_data_gate {register} {
  set d [$register findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} { return {} }
  set net [$d getNet]
  set buffers {}
  set inverters {}
  set gate ""
  for {set step 0} {$step < 12} {incr step} {
    if {[llength [edge_loads $net]] != 1} { return {} }
    set driver [edge_driver $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [edge_is_register $master]} { return {} }
    if {[regexp {^BUF} [$master getName]]} {
      lappend buffers $inst
    } elseif {[regexp {^INV} [$master getName]]} {
      lappend inverters $inst
    } else {
      set gate $inst
      break
    }
    set net [[edge_input_of $inst] getNet]
    if {$net eq "NULL"} { return {} }
  }
  if {$gate eq "" || [$gate isFixed]} { return {} }
  set private 0
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {[llength [edge_loads [$iterm getNet]]] == 1} { incr private }
  }
  if {$private > 1} { return {} }
  foreach inst $buffers { edge_bypass $inst }
  return [concat [list $gate] $inverters]
}

proc edge_registers_to_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  set bypassed 0
  set gates 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set port_buffer [[lindex $iterms 0] getInst]
    if {[[$port_buffer getMaster] isBlock] || ![regexp {^BUF} [[$port_buffer getMaster] getName]]} continue
    # The chain from the port buffer to the register, the port buffer first.
    set chain [list $port_buffer]
    set register ""
    set inst $port_buffer
    for {set step 0} {$step < 12} {incr step} {
      set in [edge_input_of $inst]
      if {$in eq ""} break
      set driver [edge_driver [$in getNet]]
      if {$driver eq "" || [llength [edge_loads [$in getNet]]] != 1} break
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} break
      if {[edge_is_register [$inst getMaster]]} { set register $inst; break }
      if {![edge_is_repeater [$inst getMaster]]} break
      lappend chain $inst
    }
    if {$register eq "" || [$register isFixed]} continue
    set keep [list $register $port_buffer]
    set gate [edge_data_gate $register]
    if {[llength $gate]} {
      lappend keep {*}$gate
      incr gates
    }
    foreach inst [lrange $chain 1 end] {
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        edge_bypass $inst
        incr bypassed
      } else {
        lappend keep $inst
      }
    }
    set box [$bterm getBBox]
    foreach inst $keep {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {min(max([$box xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max([$box yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
      $inst setLocation $x $y
    }
    incr moved
  }
  utl::info FLW 944 "Output registers moved beside their pins with their port buffers: $moved; buffers taken out between them: $bypassed; data gates moved with them: $gates"
}
edge_registers_to_pins

source [file join [file dirname [info script]] .. post_global_place.tcl]
