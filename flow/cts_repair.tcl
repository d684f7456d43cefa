# UNGATED LEAF NETS
# The walk from the clock port passes buffers only, so that no SRAM is put
# behind a clock gate.
set block [ord::get_db_block]
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    } elseif {[string match {SDF*} [$master getName]]} {
      incr registers
    }
  }
  if {$registers && [$net getName] ne "clk"} { lappend leaves $net }
}

# SRAM CLOCK PINS
# An SRAM clock pin loads 25 fF, so each SRAM gets a buffer of its own at its
# pin. The buffer is fed one level above the nearest ungated leaf buffer, which
# clocks the SRAM near the registers' mean arrival. The SRAMs' 50 ps hold on
# their inputs then takes fewer delay cells.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set feed ""
  set best_distance 1e12
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set feed [[[$driver getInst] findITerm A] getNet]
        set parent [$feed getFirstOutput]
        if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
          set feed [[[$parent getInst] findITerm A] getNet]
        }
        set best_distance $distance
      }
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "SRAM clock $inst_name/$pin_name buffered from [$feed getName]"
  incr index
}
global_connect

# CLOCK GATE DELAY
# The tree builder balances the gated branches only coarsely against the free
# register tree. At the top the gated registers came about 40 ps ahead of the
# free ones, which hold most port registers, so those lay late against the
# mean arrival. CLOCK_GATE_DELAY buffers are put in front of each clock gate.
if {[info exists ::env(CLOCK_GATE_DELAY)] && $::env(CLOCK_GATE_DELAY) > 0} {
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set feed [$clock_pin getNet]
    if {$feed eq "NULL"} continue
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $::env(CLOCK_GATE_DELAY)} {incr stage} {
      set buffer [odb::dbInst_create $block $buffer_master gate_delay_${gates}_$stage]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block gate_clock_${gates}_$stage]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      set feed $net
    }
    $clock_pin disconnect
    $clock_pin connect $feed
    incr gates
  }
  puts "Clock gates delayed by $::env(CLOCK_GATE_DELAY) buffers: $gates"
  global_connect
}

# PORT BUDGETS
# The SDC is read again with the tree built, so that every port delay counts
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# The platform's *xp* pattern bars the HB delay cells. They are freed for hold
# repair only, where each one replaces a chain of buffers.
repair_timing_helper -setup
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE AND SLACK
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
