source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
set ::clock_tree_built 1
open_stage 5_1_grt_repair.odb
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# DETAILED ROUTE
# A run that has not converged by the last iteration stops there and leaves
# its markers in the report, rather than running on. Twelve iterations: in a
# fifteen-iteration route of this database the markers fell from 1,453 after
# the twelfth to 1,252 after the fifteenth, which took as long as the first
# twelve, all in the channel of connection bank 0 (runs/detail_route_first.rst).
set iterations 12
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# STALE ACCESS POINTS
# The global route stage stored pin access points in the database, taken with
# the SRAMs as plain cells and before its repair moved and added cells. The
# router read them back and ended in DRT-0300 ("Preferred access point is not
# found") or an out-of-memory abort when writing its result. On this database
# with all but one net in 200 removed, the error came back after one
# iteration in five minutes, and with the stored points removed first the
# same run wrote its database. The router finds its own access points.
set block [ord::get_db_block]
set stale_points [$block getAccessPoints]
puts "Removing [llength $stale_points] stored pin access points"
foreach point $stale_points {
  odb::dbAccessPoint_destroy $point
}

set route_options [list -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -droute_end_iter $iterations -drc_report_iter_step 5 -verbose 1]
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
