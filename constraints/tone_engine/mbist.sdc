# Tone engine memory BIST mode

# Create the core clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Use the functional clock and reset paths
set_case_analysis 0 [get_ports test_mode]
# Select the functional inputs of every flop
set_case_analysis 0 [get_ports scan_en]
# Switch the macros to their BIST ports
set_case_analysis 1 [get_ports bist_en]

# Apply the common constraints
source constraints/tone_engine/common.sdc

# Budget the scan ports like the other ports
set_input_delay {*}$outside -max $budget [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.1 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]
