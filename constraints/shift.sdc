# CASE ANALYSIS
# Every scan flop takes its scan input, and the TAP holds test mode, which
# also hands the reset pins straight to the registers.
set_case_analysis 1 [get_ports scan_en] ;# scan shift
set_case_analysis 1 [get_pins u_tap.u_test_mode_buf/X] ;# test mode on

# clk and reg_clk come from one tester waveform at 25 MHz and are timed together.
set core_period 40.0
set core_uncertainty 1.2
set asynchronous_pairs {
  clk tap_tck
  tap_tck clk
}
source [file join [file dirname [info script]] clocks_and_ports.tcl]
