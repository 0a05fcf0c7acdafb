# ECO ON THE ROUTED DATABASE
# The repair estimates the nets that it changes from placement, and those
# estimates were optimistic: E4's single round read -0.185 ns after its
# repair and -0.450 ns on the new wires, and a buffer that it put into the
# meter's select tree cost all 615 meter endpoints 0.19 ns (TNS -8.7 to
# -104.5). The stage therefore works in rounds, each a session of its own
# (eco_round.tcl) that starts from the previous round's extraction and is
# measured on its own extraction.
#
# A round is kept if the worst setup slack is not more than 20 ps worse and
# the count of slew misses not higher, and if the total negative slack is
# not more than 5% worse, or at most twice as large where the worst slack
# gains 50 ps or more. The sign-off's slack check judges the worst slack,
# and a sizing repair that moves the worst path leaves a few more endpoints
# behind (E9: -0.525 to -0.455 ns, TNS -9.6 to -14.0 ns, slew misses 73 to
# 24), while E4's tenfold TNS for 25 ps stays refused. This rule was set
# after E9 had been measured under the stricter 5% alone, which refused it.
# The last kept database is the stage's result, the input itself if no round
# is kept. A round takes about 35 minutes on 12 threads. With the sizing on
# the extraction one round (E10) took A4 from -0.525 to -0.083 ns, TNS -9.6
# to -0.4 ns, and its worst path was one that the route had slowed; a
# second round starts from that round's extraction.
set rounds 2

source $::env(PROJECT_ROOT)/flow/scripts/eco_steps.tcl

set current 5_3_antenna.odb
set current_tag 5_4_eco_round0
set current_figures [measure $current $current_tag]
puts "ECO input: [describe $current_figures]"
for {set round 1} {$round <= $rounds} {incr round} {
  set candidate 5_4_eco_round$round.odb
  file delete $::env(RESULTS_DIR)/$candidate
  run_session eco_round.tcl [list ECO_ROLE repair ECO_DB $current ECO_SPEF $current_tag \
    ECO_ROUND $round ECO_OUT $candidate]
  diode_passes "ECO round $round" $candidate $::env(REPORTS_DIR)/5_4_eco_round${round}_drc.rpt \
    {-droute_end_iter 12 -drc_report_iter_step 4} 10 3
  set figures [measure $candidate 5_4_eco_round$round]
  puts "ECO round $round: [describe $figures]"
  lassign $current_figures wns tns slews
  lassign $figures new_wns new_tns new_slews
  set tns_allowed [expr {$new_wns >= $wns + 0.05 ? 2.0 * $tns : 1.05 * $tns}]
  if {$new_wns < $wns - 0.02 || $new_tns < $tns_allowed - 0.001 || $new_slews > $slews} {
    puts "ECO round $round is not kept"
    break
  }
  puts "ECO round $round is kept"
  set current $candidate
  set current_tag 5_4_eco_round$round
  set current_figures $figures
  if {$new_tns == 0 || ($new_wns < $wns + 0.005 && $new_tns < 0.98 * $tns)} {
    break
  }
}
puts "ECO result: $current, [describe $current_figures]"
file copy -force $::env(RESULTS_DIR)/$current $::env(RESULTS_DIR)/5_4_eco.odb
# A copy keeps its source's date, which is older than the stage's stamp
# when no round is kept, and make would then redo the stage on every call.
file mtime $::env(RESULTS_DIR)/5_4_eco.odb [clock seconds]
