# Implementation constraints: the functional clocks with scan, test and BIST
# controls left free, so that placement and repair see the scan enable tree
# and the shift paths. Sign-off holds each mode by its own case analysis.
set core_period 8.51
set core_uncertainty 0.256
set asynchronous_pairs {
  clk reg_clk
  reg_clk clk
  clk tap_tck
  tap_tck clk
}
source [file join [file dirname [info script]] clocks_and_ports.tcl]
