# Opah-TRK implementation constraints

# Create the core and host clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Leave test_mode, scan_en and mbist_en free, so that one repair closes the functional,
# shift and BIST paths together at the functional periods, hold included.

# Apply the common constraints
source constraints/opah_trk/common.sdc

# Budget the scan ports like the other chip-edge ports, chain 4 on the host clock
set_input_delay {*}$core -max 4.2 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$host -max 4.2 [get_ports scan_in[4]]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$host -min 0.0 [get_ports scan_in[4]]
set_output_delay {*}$core -max 4.2 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$host -max 4.2 [get_ports scan_out[4]]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$host -min 0.0 [get_ports scan_out[4]]

# Give the test controls four functional cycles, since they hold still through capture and
# switch only between 40 ns shift cycles. Their fanout trees then need not fit one period.
set_max_delay 33.0 -from [get_ports {test_mode scan_en}]
