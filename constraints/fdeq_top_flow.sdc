# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PARTITION HOLD MARGIN
# Flat timing across the hierarchy read hold into a partition's registers 10.7 ps worse than the top timed with the
# partition's views did (fourth full pass), so the repair keeps 15 ps more at every partition's inputs. An
# uncertainty on a pin replaces the clock's for setup too, so both are given. The sign-off SDCs keep the clock's own
# uncertainty.
set part_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fdeq_part" *] -filter "name == clk"]
set_clock_uncertainty -setup 30 $part_clock_pins
set_clock_uncertainty -hold 25 $part_clock_pins

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# FLAT PORT MARGIN
# Flat timing across the hierarchy counts the port budgets from the mean clock
# arrival over every register of the hierarchy, most of them the partitions'.
# In the fifth full pass those arrived 16.78 ps after the top's own mean at SS
# once routed, and the input err_in_data[31] read -7.59 ps flat against
# +6.7 ps at the top. The flow therefore times the core clock's inputs 20 ps
# later than the sign-off SDC does.
set flat_input_margin 20

# BINS IN, WEST EDGE
set_input_delay {*}$core_clock -max [expr {400 + $flat_input_margin}] [get_ports bin_in_*]
set_input_delay {*}$core_clock -min 0 [get_ports bin_in_*]

# FOLDED BINS OUT, EAST EDGE
set_output_delay {*}$core_clock -max 400 [get_ports fold_out_*]
set_output_delay {*}$core_clock -min 0 [get_ports fold_out_*]

# ERROR SPECTRUM IN, EAST EDGE
set_input_delay {*}$core_clock -max [expr {500 + $flat_input_margin}] [get_ports err_in_*]
set_input_delay {*}$core_clock -min 0 [get_ports err_in_*]

# AHB-LITE, SOUTH EDGE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric_clock -max 1125 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1125 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# ASYNCHRONOUS RESETS
# rst_n and hresetn reach only the asynchronous clears of their reset synchronizers. Bound them to one core cycle and drop removal.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$fabric_clock 0 [get_ports hresetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# HOST COMMAND CHANNEL
# clk and hclk are asynchronous and meet only in the command channel. Its request, acknowledge and core_ready pass
# two-flop synchronizers, and its command and response words stay still while they are sampled. Bound every path
# between the clocks to one core cycle, which is well inside the two-cycle synchronizer delay, and drop hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# SCAN
# Every chain shifts on clk (four for each partition, then three of the top's own) except the last, which
# shifts on hclk.
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_out [get_ports "scan_out\[$fabric_chain\]"]

set_input_delay {*}$core_clock -max 4000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 4000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

set_input_delay {*}$fabric_clock -max 4000 $fabric_scan_in
set_input_delay {*}$fabric_clock -min 0 $fabric_scan_in
set_output_delay {*}$fabric_clock -max 4000 $fabric_scan_out
set_output_delay {*}$fabric_clock -min 0 $fabric_scan_out

# The chains only move with the 100 MHz shift clock, so their ports get one shift period for setup (ten core or
# four fabric cycles) and keep hold at the launch edge.
set_multicycle_path -setup 10 -from $core_scan_in
set_multicycle_path -hold 9 -from $core_scan_in
set_multicycle_path -setup 10 -to $core_scan_out
set_multicycle_path -hold 9 -to $core_scan_out
set_multicycle_path -setup 4 -from $fabric_scan_in
set_multicycle_path -hold 3 -from $fabric_scan_in
set_multicycle_path -setup 4 -to $fabric_scan_out
set_multicycle_path -hold 3 -to $fabric_scan_out

# scan_en is left free, so that one repair pass covers the functional and the shift paths. It settles before the
# shift clocks start and holds while they run, so half a shift period bounds it and it needs no hold check.
set_input_delay {*}$core_clock 0 [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
