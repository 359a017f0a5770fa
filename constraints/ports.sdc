# Port drive, load and budgets

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set tck_outside [at_mean_arrival tck]

# Receive stream, west edge
set receive [get_ports {rx_valid rx_sof rx_eof rx_be[*] rx_data[*]}]
set_input_delay {*}$core_outside -max 3.7 $receive
set_input_delay {*}$core_outside -min 0.0 $receive

# Status requests, west edge
set status [get_ports {st_valid st_data[*]}]
set_output_delay {*}$core_outside -max 3.3 $status
set_output_delay {*}$core_outside -min 0.0 $status

# Fabric link, east edge
set_input_delay {*}$core_outside -max 5.4 [get_ports fab_credit]
set_input_delay {*}$core_outside -min 0.0 [get_ports fab_credit]
set fabric [get_ports {fab_valid fab_sof fab_eof fab_be[*] fab_tag[*] fab_data[*] fab_ready}]
set_output_delay {*}$core_outside -max 5.4 $fabric
set_output_delay {*}$core_outside -min 0.0 $fabric

# Register ring, south edge
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 16.0 $ring_in
set_input_delay {*}$ring_outside -min 0.0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 16.0 $ring_out
set_output_delay {*}$ring_outside -min 0.0 $ring_out

# Test access port, south edge
# The chain ahead of the block changes TMS and TDI after the falling edge of TCK, and the chain behind it samples
# TDO on the rising edge; 10 ns outside after the fall and 15 ns before the rise leave 15 and 10 ns inside.
set tap_in [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -clock_fall -max 10.0 $tap_in
set_input_delay {*}$tck_outside -clock_fall -min 0.0 $tap_in
set tap_out [get_ports {tdo tdo_en}]
set_output_delay {*}$tck_outside -max 15.0 $tap_out
set_output_delay {*}$tck_outside -min 0.0 $tap_out

# Scan, south edge in three groups
# The tester drives scan inputs between 10% and 40% of the core clock's period after its edge and strobes
# scan outputs 40% of the period ahead of the next one.
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min [expr {0.1 * $core_period}] $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
