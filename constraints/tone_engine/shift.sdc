# Tone engine scan shift mode

# Create the shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Bypass clock gates and reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# Select the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]
# Keep the macros on their functional ports
set_case_analysis 0 [get_ports bist_en]

# Apply the common constraints
source constraints/tone_engine/common.sdc

# Budget the scan ports from the tester
set_input_delay {*}$outside -max 10.0 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.1 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]
