# Tone engine implementation constraints

# Create the core clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Leave test_mode, scan_en and bist_en free, so that one repair closes the functional,
# shift and BIST paths together at the functional period, hold included.

# Apply the common constraints
source constraints/tone_engine/common.sdc

# Budget the scan ports like the other ports
set_input_delay {*}$outside -max $budget [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.1 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# Give the test controls four functional cycles, since they hold still through capture and
# switch only between 40 ns shift cycles. Their fanout trees then need not fit one period.
set_max_delay 33.0 -from [get_ports {test_mode scan_en}]
