current_design case_part

# CLOCK
create_clock -name clk -period 250.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]

# PORTS
# The input delay names a port that the netlist does not have, so d_in has none. The output delay counts from the
# clock's ideal edge.
set_load -pin_load 10.0000 [get_ports {q_out}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {capture/CLK}] [get_ports {d_missing}]
set_output_delay 50.0000 -clock [get_clocks {clk}] [get_ports {q_out}]
