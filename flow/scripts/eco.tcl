source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
set ::clock_tree_built 1
open_stage 5_2_route.odb func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]

# ECO ON THE ROUTED DATABASE
# Repair after detailed routing, on extracted wires: timing and electrical
# limits, then the router's markers. Only new and resized cells move, and
# only the nets whose pins changed are routed again; every other wire stays
# as the detailed route left it. The antenna diodes follow in a stage of
# their own.

source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl

extract_corners 5_2_route.odb 5_3_eco_routed
# Nets that the repair changes lose their extracted values. Without a source
# for estimates they carried no wire at all (EST-0027), and E2's repair
# reported +0.025 ns where the new wires gave -0.15 ns. They now take the
# placement estimate, while every other net keeps its extraction.
est::set_parasitics_src placement
report_mode "ECO, routed, func"
set setup_before [sta::worst_slack -max -corner slow]
report_limits "ECO, routed"

# MACROS AS CELLS
# As in the global route stage: the SRAMs are plain cells with Metal4 blocked
# over them while the changed nets are routed globally, and blocks again for
# legalization and detailed routing.
set macro_blockages [block_metal4_over_macros]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The pins of every net before the repair, to find the nets it changes.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc inst_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
set pins_before [net_pins]

# REPAIR
$sram_master setType CORE
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
# The setup pass sees func only, so it would resize the hold cells that shift
# needs. In E2 it took the delay cell off scan_in[7] and the shift pass put
# one back, 0.3 ns past the func bound.
set hold_cells [get_cells -quiet hold*]
set_dont_touch $hold_cells
# Buffer removal needs a wire tree for the nets around the buffer, which the
# extracted nets do not have: it stopped the repair with GRT-0703, and alone
# it crashed in estimateSlewsAfterBufferRemoval.
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -max_passes 10 \
  -skip_buffer_removal
unset_dont_touch $hold_cells
report_mode "ECO, repaired, func"
# Hold as in the earlier stages: scan enable and BIST enable free, then the
# shift constraints with the exceptions that shift does not set taken off.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_mbist.u_bist_en_buf/X]
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2
foreach {launch capture} {clk reg_clk reg_clk clk} {
  unset_path_exceptions -from [get_clocks $launch] -to [get_clocks $capture]
  unset_path_exceptions -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2
report_mode "ECO, repaired, shift"

# LEGALIZATION
# Every cell that the repair left as it was is locked, so only new and
# resized cells move.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [inst_state $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
  }
}
$sram_master setType BLOCK
detailed_placement
$sram_master setType CORE
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# REROUTE
# A net whose pins changed, or that reaches a cell that was resized, moved or
# flipped, loses its wires and is routed again.
set pins_after [net_pins]
set rerouted 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    set moved 0
    foreach pin $pins {
      set inst_name [lindex [split $pin /] 0]
      if {[dict get $masters $inst_name] ne [inst_state [$block findInst $inst_name]]} {
        set moved 1
        break
      }
    }
    if {!$moved} continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: $changed new or resized cells, $rerouted nets rerouted"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt
unblock_metal4 $macro_blockages
$sram_master setType BLOCK
check_placement -verbose
global_connect

# DETAILED ROUTE
# Stored access points are removed for the reason given in the detailed route
# stage. The router reroutes the changed nets and works on the markers that
# the detailed route stage left.
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
set route_options [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  -droute_end_iter 12 -drc_report_iter_step 4 -verbose 1]
proc route_markers {} {
  regexp -all -line {^violation type:} [exec cat $::env(REPORTS_DIR)/5_3_eco_drc.rpt]
}
if {[catch {detailed_route {*}$route_options} message]} {
  write_db $::env(RESULTS_DIR)/5_3_eco_unfinished.odb
  error "detailed route stopped: $message"
}
puts "ECO detailed route: [route_markers] markers"

global_connect
write_db $::env(RESULTS_DIR)/5_3_eco_candidate.odb

# FIGURES ON THE NEW WIRES
# Judged in a session of its own on the written database, with only the
# functional constraints read: this session still holds the hold repair's
# changes to the constraints.
lassign [placed_area] cell_count cell_area macro_area
puts [format "ECO: %d cells, %.0f um2 of standard cells" $cell_count $cell_area]
set setup_after [judge_database 5_3_eco_candidate.odb 5_3_eco_final "ECO, final"]
check_setup_kept ECO $setup_before $setup_after
file rename -force $::env(RESULTS_DIR)/5_3_eco_candidate.odb $::env(RESULTS_DIR)/5_3_eco.odb
