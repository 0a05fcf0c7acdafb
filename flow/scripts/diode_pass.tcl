# DIODE PASS
# One pass of the diode repair on a routed database, in a session of its own,
# with the router after it. On B4's antenna-stage database a pass routed in a
# fresh session ended at the router's own 122 markers, while the same pass
# routed after an earlier route in one session ended at 240 (probes D1 to D3).
# Reads DIODE_DB, writes DIODE_OUT with its count of nets over the antenna
# ratio beside it. DIODE_REPORT, DIODE_OPTIONS and DIODE_MARGIN are the
# router's report and options and the repair's ratio margin in percent.
source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_steps.tcl
set ::clock_tree_built 1
open_stage $::env(DIODE_DB) func
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set label $::env(DIODE_LABEL)
set block [ord::get_db_block]
set violations [check_antennas]
puts "$label: $violations nets over the antenna ratio"
if {$violations > 0} {
  set before [llength [$block getInsts]]
  set blockages [block_metal4_over_macros]
  [sram_master] setType CORE
  repair_antennas sg13g2_antennanp -iterations 1 -diode_only -allow_congestion \
    -ratio_margin $::env(DIODE_MARGIN)
  [sram_master] setType BLOCK
  unblock_metal4 $blockages
  puts "$label: [expr {[llength [$block getInsts]] - $before}] diodes"
  set markers [route_detailed $::env(DIODE_REPORT) $::env(DIODE_OPTIONS) \
    $::env(RESULTS_DIR)/$::env(DIODE_OUT).unfinished]
  puts "$label: $markers router markers"
}
write_edit $label $::env(DIODE_OUT) [check_antennas]
