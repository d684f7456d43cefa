# CORE CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DRIVERS AND LOADS
# The clock port gets no driving cell, because write_timing_model would count it into every arc of the view.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays carry 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x28 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x28 */fakeram_256x64}]

# SRAM HOLD MARGIN
# Flat timing across the top read hold at the tap SRAMs' inputs up to 19 ps worse than the partition alone did, so
# the repair keeps 25 ps more at every SRAM. An uncertainty on a pin replaces the clock's for setup too, so both are
# given. The sign-off SDCs keep the clock's own uncertainty.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input && name == clk"]
set_clock_uncertainty -setup 30 $sram_clock_pins
set_clock_uncertainty -hold 35 $sram_clock_pins

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# SPINE INPUTS
set spine_inputs [get_ports {rst_n bin_in_* err_in_* rot_in_* tap_req_* cfg_*}]
set_input_delay {*}$core_clock -max 600 $spine_inputs
set_input_delay {*}$core_clock -min 0 $spine_inputs

# SPINE OUTPUTS
set spine_outputs [get_ports {fold_out_* grad_out_* tap_rsp_*}]
set_output_delay {*}$core_clock -max 600 $spine_outputs
set_output_delay {*}$core_clock -min 0 $spine_outputs

# SCAN
# The scan ports take the spine budget, which also covers shift mode, so the chain ends sit next to their pins.
set_input_delay {*}$core_clock -max 600 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 600 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# scan_en is left free, so that one repair pass covers the functional and the shift paths. It settles before the
# shift clock starts and holds while it runs, so half a shift period bounds it and it needs no hold check.
set_input_delay {*}$core_clock 0 [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
