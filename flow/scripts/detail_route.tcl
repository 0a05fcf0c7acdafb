source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
set ::clock_tree_built 1
open_stage 5_1_grt_repair.odb
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# DETAILED ROUTE
# A run that has not converged by the last iteration stops there and leaves
# its markers in the report, rather than running on.
set iterations 64
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  set iterations $::env(DETAILED_ROUTE_END_ITERATION)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_options [list -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -droute_end_iter $iterations -drc_report_iter_step 5 -verbose 1]
# Three runs ended after their last iteration, before the database was
# written, one in DRT-0300 and two in a Tcl out-of-memory abort at 5.3 GB.
# After an error that the router returns, the database is written for
# inspection as unfinished, and the stage still fails.
if {[catch {detailed_route {*}$route_options} message]} {
  write_db $::env(RESULTS_DIR)/5_2_route_unfinished.odb
  error "detailed route stopped: $message"
}

# ANTENNAS
# Long nets that the router changed can break the antenna rule again, so the
# diode repair and the router alternate a few times. A route that still has
# markers gets no diodes, since each round would reroute it whole.
set markers [regexp -all -line {^violation type:} [exec cat $::env(REPORTS_DIR)/5_2_route_drc.rpt]]
puts "Detailed route: $markers markers"

# The SRAMs are routed as plain cells while diodes go in, for the reason
# given in the global route stage.
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
for {set round 0} {$markers == 0 && $round < 3 && [check_antennas] > 0} {incr round} {
  $sram_master setType CORE
  repair_antennas sg13g2_antennanp -iterations 1
  $sram_master setType BLOCK
  detailed_route {*}$route_options
  set markers [regexp -all -line {^violation type:} [exec cat $::env(REPORTS_DIR)/5_2_route_drc.rpt]]
}
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt

write_db $::env(RESULTS_DIR)/5_2_route.odb
