source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
set ::clock_tree_built 1
open_stage 5_1_grt.odb func
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# LAYERS AND MACROS
# As in the global route stage: the SRAMs are routed as plain cells with
# Metal4 blocked over them, and are blocks again for every legalization.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set block [ord::get_db_block]
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set macro_blockages [block_metal4_over_macros]
proc legalize {} {
  global sram_master
  $sram_master setType BLOCK
  gather_port_cells
  detailed_placement
  $sram_master setType CORE
}
$sram_master setType CORE

proc report_mode {mode} {
  puts [format "Global route repair, %s constraints: setup %.3f ns (TNS %.3f), hold %.3f ns at slow, %.3f ns at fast" $mode \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}

# SETUP ROUNDS
# The global route stage met setup before it legalized its hold buffers, and
# lost 1.2 ns on buffer chains that legalization and rerouting stretched.
# Each round here repairs on the routed estimates, legalizes and reroutes
# the changed nets, and is judged again on the new routes.
estimate_parasitics -global_routing
report_mode func
for {set round 0} {$round < 2} {incr round} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
  global_route -start_incremental
  legalize
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  report_mode func
}

# HOLD
# As in the earlier stages: scan enable and BIST enable free, then the shift
# constraints with the exceptions that shift does not set taken off.
repair_hold 0.05 8 global_routing report_mode
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt

unblock_metal4 $macro_blockages
$sram_master setType BLOCK
check_placement -verbose
global_connect

# FINAL FIGURES
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_mode func
lassign [placed_area] cell_count cell_area macro_area
puts [format "Global route repair: %d cells, %.0f um2 of standard cells" $cell_count $cell_area]
write_db $::env(RESULTS_DIR)/5_1_grt_repair.odb
