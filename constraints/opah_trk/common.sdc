# Opah-TRK common constraints

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Model the board's drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count port budgets from the mean register clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival pclk]

# Budget the samples from the channelizer
set samples [get_ports {smp_valid[*] smp_i[*] smp_q[*] smp_tone[*]}]
set_input_delay {*}$core -max 3.75 $samples
set_input_delay {*}$core -min 0.0 $samples

# Budget the tone updates to the synthesizer
set updates [get_ports {tone_valid[*] tone_index[*] tone_word[*]}]
set_output_delay {*}$core -max 3.3 $updates
set_output_delay {*}$core -min 0.0 $updates

# Budget the result stream to the link framer
set results [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$core -max 4.2 $results
set_output_delay {*}$core -min 0.0 $results
set_input_delay {*}$core -max 4.2 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]

# Budget the APB slave on the host clock
set requests [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$host -max 8.0 $requests
set_input_delay {*}$host -min 0.0 $requests
set answers [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$host -max 8.0 $answers
set_output_delay {*}$host -min 0.0 $answers

# Budget the BIST status like the results, since the tester reads it as levels
set status [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -max 4.2 $status
set_output_delay {*}$core -min 0.0 $status

# Budget the test controls, static through capture
set_input_delay {*}$core -max 4.2 [get_ports {test_mode scan_en mbist_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en mbist_en}]

# Budget the resets from the reset controller beside the south pins. They assert and release
# with no relation to either clock, so the bound below also counts from this arrival.
set_input_delay {*}$core -max 1.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$host -max 1.0 [get_ports presetn]
set_input_delay {*}$host -min 0.0 [get_ports presetn]

# Bound each reset into its synchronizer's first stage, which resolves any arrival. The bound
# counts from the mean register clock like the budget above, and keeps the wire from the south
# pins short. In shift mode the resets also reach every flop through the test bypass, and those
# recovery and removal checks stay as clocked above.
set reset_sync [get_pins {u_reset_control/u_core_sync/first_stage*/D u_reset_control/u_apb_sync/first_stage*/D}]
if {[llength $reset_sync] != 2} { error "reset synchronizers not found" }
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_n presetn}] -to $reset_sync
# Leave hold into the reset synchronizers to the synchronizers, as above
set_false_path -hold -from [get_ports {rst_n presetn}] -to $reset_sync

# Bound the APB bridge's held request and answer between the asynchronous clocks. Each side
# samples them two synchronizer cycles after the handshake level moves, so one core period
# bounds the skew between the bits.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks pclk] -to [get_clocks clk]
# Time the host-to-core crossing by the bound above, not by hold
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Bound the core-to-host answer the same way
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks pclk]
# Time the core-to-host crossing by the bound above, not by hold
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
