# CASE ANALYSIS
# At-speed capture from the scanned state, with the TAP holding test mode.
set_case_analysis 0 [get_ports scan_en] ;# scan capture
set_case_analysis 1 [get_pins u_tap.u_test_mode_buf/X] ;# test mode on

set core_period 8.51
set core_uncertainty 0.256
set asynchronous_pairs {
  clk reg_clk
  reg_clk clk
  clk tap_tck
  tap_tck clk
}
source [file join [file dirname [info script]] clocks_and_ports.tcl]
