# CLOCK WIRE PARASITICS
# The platform's clock wire estimate (51 ohm/um) is that of the lower layers.
# The trunks are routed on M5 (19 ohm/um), so the tree is estimated there.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree with the clock gates,
# balanced only coarsely against the registers. Their clock pins are taken off
# here and buffered from the register tree once it is built. The top's
# partitions stay on the tree, which balances them by their views' insertion
# delay.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {![string match fakeram* [[[$iterm getInst] getMaster] getName]]} continue
  lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
puts "Disconnected [llength $::sram_clock_pins] SRAM clock pins from [$clock_net getName]"
