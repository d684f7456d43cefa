current_design case_part

# CLOCK
create_clock -name clk -period 10000.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]

# PORTS
set_load -pin_load 10.0000 [get_ports {q_out}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {capture/CLK}] [get_ports {d_in}]
set_output_delay 50.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {capture/CLK}] [get_ports {q_out}]

# The budgets come from a file of the session that wrote the SDC.
source case_budgets.tcl
