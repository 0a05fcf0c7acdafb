source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
set mode $::env(TIMING_MODE)
open_stage $::env(TIMING_DATABASE) $mode
estimate_parasitics -placement

# SLACK
# Clocks are ideal until the tree is built, so hold is only indicative here.
set stem [file rootname $::env(TIMING_DATABASE)]
set summary [open $::env(REPORTS_DIR)/${stem}_$mode.summary w]
set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_slow [sta::worst_slack -min -corner slow]
set hold_fast [sta::worst_slack -min -corner fast]
puts $summary [format "mode %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_slow_ns %.3f hold_wns_fast_ns %.3f" \
  $mode $setup_wns $setup_tns $hold_slow $hold_fast]
close $summary
puts [exec cat $::env(REPORTS_DIR)/${stem}_$mode.summary]

# WORST PATHS
# Paths of all groups are sorted together, so the first twenty are the worst.
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/${stem}_${mode}_setup.rpt
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 3 > $::env(REPORTS_DIR)/${stem}_${mode}_setup_end.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $::env(REPORTS_DIR)/${stem}_${mode}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/${stem}_${mode}_electrical.rpt
check_setup -verbose > $::env(REPORTS_DIR)/${stem}_${mode}_check_setup.rpt
