# One-register block

create_clock -name clk -period 5.0 [get_ports clk]
set_clock_uncertainty -setup 0.10 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Data and reset ports
set_input_delay -clock clk -max 1.5 [get_ports {d rst_n}]
set_input_delay -clock clk -min 0.0 [get_ports {d rst_n}]
set_output_delay -clock clk -max 1.5 [get_ports q]
set_output_delay -clock clk -min 0.0 [get_ports q]
set_load 0.010 [get_ports q]
