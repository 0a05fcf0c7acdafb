source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
set ::clock_tree_built 1
open_stage 4_1_cts.odb func
set_propagated_clock [all_clocks]

# LAYERS
# Signals and clocks route on Metal2 to Metal5. Metal2 carries the cell pin
# escapes and Metal3 most local wiring, so their capacity is cut the most,
# which spreads the global routes and shortens detailed routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose

# TIMING REPAIR
# As after the tree, setup is repaired in the functional mode and hold with
# the implementation and the shift constraints. Each repair legalizes its new
# cells and routes only the nets it changed.
proc read_mode {mode} {
  read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}
proc report_mode {mode} {
  puts [format "Global route, %s constraints: setup %.3f ns (TNS %.3f), hold %.3f ns at slow, %.3f ns at fast" $mode \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}

estimate_parasitics -global_routing
report_mode func
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 4
report_mode func
read_mode flow
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
report_mode flow
read_mode shift
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
report_mode shift
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt

# ANTENNAS
# Scan enable, test mode and the BIST controls span the macro field on long
# wires, so the diodes go in before detailed routing.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.rpt

# SUPPLY PINS OF NEW CELLS
global_connect

read_mode func
report_mode func

write_db $::env(RESULTS_DIR)/5_1_grt.odb
