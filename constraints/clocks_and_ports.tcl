# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
create_clock -name tap_tck -period 50.0 [get_ports tap_tck]

set_clock_uncertainty -setup $core_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 1.2 [get_clocks reg_clk]
set_clock_uncertainty -setup 1.5 [get_clocks tap_tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs] ;# pF

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set key_inputs [get_ports {key_valid key_data[*] verdict_ready}]
set key_outputs [get_ports {key_ready verdict_valid verdict_data[*]}]
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 3.4 $key_inputs
set_input_delay {*}$core_clock -min 0.0 $key_inputs
set_output_delay {*}$core_clock -max 3.8 $key_outputs
set_output_delay {*}$core_clock -min 0.0 $key_outputs

set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set register_clock [at_mean_arrival reg_clk]
set_input_delay {*}$register_clock -max 20.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 20.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

set tap_clock [at_mean_arrival tap_tck]
set_input_delay {*}$tap_clock -max 25.0 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_clock -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_clock -clock_fall -max 25.0 [get_ports tap_tdo]
set_output_delay {*}$tap_clock -clock_fall -min 0.0 [get_ports tap_tdo]

set scan_budget [expr {0.5 * $core_period}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# RESET INPUTS
# The reset pins are asynchronous: rst_n and reg_rst_n are released through
# synchronizers, and tap_trst_n while TCK is stopped. Each gets a one-period
# bound in place of a port budget.
set reset_inputs [get_ports {rst_n reg_rst_n tap_trst_n}]
set_max_delay 8.5 -ignore_clock_latency -from $reset_inputs ;# asynchronous reset, bounded
set_false_path -hold -from $reset_inputs ;# asynchronous reset, no hold relation

# CROSSINGS
# Asynchronous clocks meet only at synchronizers and at data held stable by a
# synchronized handshake, so each crossing is bounded to one core period.
foreach {launch capture} $asynchronous_pairs {
  set_max_delay 8.5 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] ;# crossing, bounded
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture] ;# crossing, no hold relation
}
