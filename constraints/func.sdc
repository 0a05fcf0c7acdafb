# CASE ANALYSIS
# Scan, test and BIST controls are held off in traffic.
set_case_analysis 0 [get_ports scan_en] ;# scan off
set_case_analysis 0 [get_pins u_tap.u_test_mode_buf/X] ;# test mode off
set_case_analysis 0 [get_pins u_mbist.u_bist_en_buf/X] ;# BIST ports off

set core_period 8.51
set core_uncertainty 0.256
set asynchronous_pairs {
  clk reg_clk
  reg_clk clk
  clk tap_tck
  tap_tck clk
}
source [file join [file dirname [info script]] clocks_and_ports.tcl]
