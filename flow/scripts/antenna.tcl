source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_steps.tcl
set ::clock_tree_built 1
open_stage 5_2_route.odb func
set_propagated_clock [all_clocks]
set setup_before [judge_database 5_2_route.odb 5_3_antenna_before "Antenna stage, before"]
set block [ord::get_db_block]
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ANTENNA DIODES
# Diodes at the gates of nets over the ratio, then the router again, up to
# two rounds, since each round reruns the router's first pass over the whole
# block. The second round runs in a session of its own (diode_pass.tcl):
# routed after the first round in one session, it had doubled the markers
# (probes D1 to D3). Diodes only: no layer jumpers, which would reroute the nets. The
# diode repair routes the changed nets globally, and with congestion allowed,
# since the global router counts the detailed wires of the whole block as
# demand. The SRAMs are plain cells while diodes go in, for the reason given
# in the global route stage. Stored access points are removed for the reason
# given in the detailed route stage.
# Sixteen iterations: after the diodes of the first round on E3's database
# the markers still fell from 593 to 547 in the sixth iteration, at about a
# minute and a half each.
set route_options [list -output_drc $::env(REPORTS_DIR)/5_3_antenna_drc.rpt \
  -droute_end_iter 16 -drc_report_iter_step 4 -verbose 1]
proc route_markers {} {
  regexp -all -line {^violation type:} [exec cat $::env(REPORTS_DIR)/5_3_antenna_drc.rpt]
}
# Metal4 is blocked over the SRAMs while the diode repair routes globally, as
# in the global route stage. Without it a net that gained a diode was guided
# over the east column on Metal4 and Metal5, and the router left 135 shorts
# with the macros' supply pins on that one net (run A0).
set violations [check_antennas]
puts "Antenna round 1: $violations nets over the ratio"
if {$violations > 0} {
  set round 1
  set before [llength [$block getInsts]]
  set macro_blockages [block_metal4_over_macros]
  $sram_master setType CORE
  repair_antennas sg13g2_antennanp -iterations 1 -diode_only -allow_congestion
  $sram_master setType BLOCK
  unblock_metal4 $macro_blockages
  puts "Antenna round $round: [expr {[llength [$block getInsts]] - $before}] diodes"
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  if {[catch {detailed_route {*}$route_options} message]} {
    write_db $::env(RESULTS_DIR)/5_3_antenna_unfinished.odb
    error "detailed route stopped: $message"
  }
  puts "Antenna round $round: [route_markers] router markers"
}
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_3_antennas_round1.rpt
write_edit "Antenna round 1" 5_3_antenna_candidate.odb [check_antennas]
diode_passes "Antenna round 2" 5_3_antenna_candidate.odb $::env(REPORTS_DIR)/5_3_antenna_drc.rpt \
  {-droute_end_iter 16 -drc_report_iter_step 4} 0 1

# FIGURES ON THE NEW WIRES
set setup_after [judge_database 5_3_antenna_candidate.odb 5_3_antenna "Antenna stage"]
# The diodes load critical nets, and the ECO stage after this one repairs
# timing on their wires: on E4's database the first round cost the worst path
# 49 ps (run A2), so the stage may give up 0.15 ns. A detour such as E1's
# (4.8 ns) still stops it.
check_setup_kept "The antenna stage" $setup_before $setup_after 0.15
file rename -force $::env(RESULTS_DIR)/5_3_antenna_candidate.odb $::env(RESULTS_DIR)/5_3_antenna.odb
