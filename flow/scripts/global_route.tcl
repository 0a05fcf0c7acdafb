source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
set ::clock_tree_built 1
open_stage 4_1_cts.odb func
set_propagated_clock [all_clocks]

# LAYERS
# Signals and clocks route on Metal2 to Metal5. Metal2 and Metal3 carry the
# pin escapes and most local wiring, so their capacity is cut the most. The
# demand across the SRAM tiles runs north and south on Metal2 and Metal4,
# which only the logic field and the column gap offer, so Metal2 keeps more
# capacity here than the 0.65 that suits a design without tiles.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# MACROS AS CELLS
# The global router takes a macro's Metal4 obstruction as a blockage of
# Metal5 over the whole macro, which closes the only way across the tiles.
# Routing the SRAMs as plain cells keeps their obstructions on Metal1 to
# Metal4 alone. Their type is restored around every legalization and before
# the database is written, so the detailed router sees the kit's macro.
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
proc legalize {} {
  global sram_master
  $sram_master setType BLOCK
  gather_port_cells
  detailed_placement
  $sram_master setType CORE
}
$sram_master setType CORE

set macro_blockages [block_metal4_over_macros]

# GLOBAL ROUTE
pin_access
# A route with overflow is kept and its congestion written out, so that the
# later stages can still show every other class of violation.
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt

# TIMING REPAIR
# As after the tree: setup in the functional mode, hold with scan enable and
# BIST enable set free and then with the shift constraints,
# with the exceptions that shift does not set taken off by hand. Each repair
# legalizes its new cells and routes only the nets it changed.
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

repair_hold 0.05 8 global_routing report_mode

global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt

unblock_metal4 $macro_blockages

# ANTENNAS
# Scan enable, test mode and the BIST controls span the macro field on long
# wires. They are only counted here: with overflow left, the reroute after
# diode insertion had not ended 25 minutes later, so the diodes go in after
# detailed routing, where the antenna check is exact.
$sram_master setType BLOCK
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.rpt

# SUPPLY PINS OF NEW CELLS
global_connect

read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_mode func

write_db $::env(RESULTS_DIR)/5_1_grt.odb
