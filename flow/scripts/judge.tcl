# Functional setup and hold of a written database on its extraction, in a
# session of its own with only the functional constraints read. Reads
# RESULTS_DIR/JUDGE_DB and the SPEF files JUDGE_TAG_slow.spef and
# _fast.spef; writes the slow setup slack to JUDGE_TAG.wns.
source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
set ::clock_tree_built 1
open_stage $::env(JUDGE_DB) func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(JUDGE_TAG)_$corner.spef
}
report_mode "$::env(JUDGE_LABEL), func"
report_limits $::env(JUDGE_LABEL)
report_checks -path_delay max -corner slow -group_path_count 5 -format end
set stream [open $::env(RESULTS_DIR)/$::env(JUDGE_TAG).wns w]
puts $stream [sta::worst_slack -max -corner slow]
close $stream
