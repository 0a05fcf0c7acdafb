# CASE ANALYSIS
# March C- runs through the macros' BIST ports with scan off. Test mode is
# off too, since the TAP sets it only under SCAN_MODE and BIST only under
# MBIST_RUN and MBIST_STATUS.
set_case_analysis 0 [get_ports scan_en] ;# scan off
set_case_analysis 0 [get_pins u_tap.u_test_mode_buf/X] ;# test mode off
set_case_analysis 1 [get_pins u_mbist.u_bist_en_buf/X] ;# BIST ports on

set core_period 8.51
set core_uncertainty 0.256
set asynchronous_pairs {
  clk reg_clk
  reg_clk clk
  clk tap_tck
  tap_tck clk
}
source [file join [file dirname [info script]] clocks_and_ports.tcl]
