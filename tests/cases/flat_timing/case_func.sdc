# CLOCKS
create_clock -name clk -period 250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock clk 100 [get_ports d]
set_output_delay -clock clk 50 [get_ports q]
