source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
open_stage 3_3_place_gp.odb

# ELECTRICAL AND SETUP REPAIR
# Hold waits for the clock tree, since clocks are still ideal here.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 4

# LEGALIZATION
# Legalizing moves cells far enough to leave a few slow edges, so the
# electrical repair runs again on the legal placement and its buffers are
# legalized in turn.
gather_port_cells
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
gather_port_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY PINS OF NEW CELLS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# AREA
lassign [placed_area] cell_count cell_area macro_area
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "Placed: %d cells, %.0f um2 of standard cells, utilization %.1f%%" \
  $cell_count $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $::env(RESULTS_DIR)/3_5_place_dp.odb
