source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_steps.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_DB) func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
}

# MEASURE
# The figures that the ECO stages compare go to ECO_SPEF.figures.
if {$::env(ECO_ROLE) eq "measure"} {
  report_mode "ECO, $::env(ECO_SPEF), func"
  report_electrical "ECO, $::env(ECO_SPEF)" 10
  report_checks -path_delay max -corner slow -group_path_count 5 -format end
  report_checks -path_delay max -corner slow -fields {fanout cap slew}
  set stream [open $::env(RESULTS_DIR)/$::env(ECO_SPEF).figures w]
  puts $stream [list [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $stream
  exit
}
if {$::env(ECO_ROLE) ne "repair"} {
  error "unknown ECO_ROLE $::env(ECO_ROLE)"
}

# REPAIR
# Nets that the repair changes lose their extracted values. Without a source
# for estimates they carried no wire at all (EST-0027), and E2's repair
# reported +0.025 ns where the new wires gave -0.15 ns. They take the
# placement estimate, while every other net keeps its extraction. The next
# round then sees their extraction.
set label "ECO round $::env(ECO_ROUND)"
est::set_parasitics_src placement
report_mode "$label, routed, func"
report_electrical "$label, routed" 15

# LOCAL TIES
# The floorplan shares a tie among eight pins in pin or bit order, and the
# placer then put many ties far from their pins: on A2's final database 263
# of 700 ties stood more than 100 um from their nearest pin and 135 more than
# 500 um, so that one tie net crossed half the die. Such a net missed the
# SRAMs' slew limit on their bit-mask pins (0.83 ns at typical against 0.476
# in F3) and took routing tracks. Each tie now serves the pins within 40 um of
# the first pin of its group, at most four SRAM pins or eight cell pins, and
# stands beside them.
proc local_ties {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 40.0]
  set near [ord::microns_to_dbu 20.0]
  set added 0
  set moved 0
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
      lappend ties $inst
    }
  }
  foreach tie $ties {
    set master [$tie getMaster]
    set output ""
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    # Diodes stay on the net that keeps the tie: a group of diodes alone
    # would make a net without a gate. Destroying them instead crashed the
    # diode repair later in the same session (run E8, in setDiodeLoc).
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      lappend loads [list {*}[pin_xy $iterm] $iterm]
    }
    if {[llength $loads] == 0} continue
    set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
    set groups {}
    set group {}
    foreach load $loads {
      set first [lindex $group 0]
      set limit [expr {[is_sram [[lindex $load 2] getInst]] ? 4 : 8}]
      if {$group ne {} && [llength $group] < $limit &&
          [distance [lrange $first 0 1] [lrange $load 0 1]] <= $reach} {
        lappend group $load
      } else {
        if {$group ne {}} { lappend groups $group }
        set group [list $load]
      }
    }
    lappend groups $group
    set tie_xy [pin_xy $output]
    set nearest 1e18
    foreach load [lindex $groups 0] {
      set nearest [expr {min($nearest, [distance $tie_xy [lrange $load 0 1]])}]
    }
    if {[llength $groups] == 1 && $nearest <= $near} continue
    # The first group keeps the tie, which moves beside it; every further
    # group gets a tie and a net of its own.
    place_beside $tie [lindex [lindex $groups 0] 0 2]
    incr moved
    foreach group [lrange $groups 1 end] {
      set name [new_name eco_r$::env(ECO_ROUND)_tie]
      set new_tie [odb::dbInst_create $block $master $name]
      incr added
      set new_net [odb::dbNet_create $block "${name}_net"]
      [$new_tie findITerm [[$output getMTerm] getName]] connect $new_net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $new_net
      }
      place_beside $new_tie [lindex $group 0 2]
    }
  }
  puts "ECO: $moved ties moved beside their pins, $added ties added"
}

# DIODES BESIDE THEIR GATES
# The antenna stage's diode repair left a few diodes far from every gate of
# their net: on A2's final database 21 of 1,250 stood more than 100 um away,
# and the net to an SRAM data pin ran 1,200 um to two diodes at the west edge
# (1.143 ns of slew against 0.595 in F3). Such a diode moves beside the
# nearest gate of its net.
proc diodes_beside_gates {} {
  set block [ord::get_db_block]
  set near [ord::microns_to_dbu 20.0]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set diode_pin ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { set diode_pin $iterm }
    }
    if {$diode_pin eq ""} continue
    set xy [pin_xy $diode_pin]
    set best ""
    set best_distance 1e18
    foreach iterm [[$diode_pin getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      set d [distance $xy [pin_xy $iterm]]
      if {$d < $best_distance} {
        set best $iterm
        set best_distance $d
      }
    }
    if {$best ne "" && $best_distance > $near} {
      place_beside $inst $best
      incr moved
    }
  }
  puts "ECO: $moved diodes moved beside their gates"
}

# CLOCK SINKS ON UPPER TREE NETS
# The tree builder left a few registers on nets that otherwise feed leaf
# buffers. Such a net runs far: in F3 clknet_6_18_0_clk_regs ran from a
# buffer in the corridor 450 um into the channel of connection bank 0, and
# gave the register on it 418 ps of slew at typical against the clock-pin
# limit of 150 ps (483 ps at slow). A register on such a net with more than
# 0.17 ns at slow, which is the limit of 150 ps at typical scaled by the
# ratio 483/418 seen there, moves to the output of the nearest leaf buffer of the same
# net that drives fewer than eight pins, where its neighbours are clocked,
# so its latency follows theirs. SRAM clock pins stay where they are.
proc rehang_clock_sinks {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$buffers eq {} || $sinks eq {}} continue
    foreach sink $sinks {
      # The SRAMs' clock pins are set apart by the tree's own branch (DR-8).
      if {[is_sram [$sink getInst]]} continue
      set pin [sta::find_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
      if {$pin eq "NULL"} {
        error "no timing pin for [[$sink getInst] getName]/[[$sink getMTerm] getName]"
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= 0.17} continue
      set best ""
      set best_distance 1e18
      foreach buffer $buffers {
        set output [[$buffer getInst] findITerm X]
        set leaf_net [$output getNet]
        if {$leaf_net eq "NULL" || [llength [$leaf_net getITerms]] > 8} continue
        set d [distance [pin_xy $sink] [pin_xy $buffer]]
        if {$d < $best_distance} {
          set best $leaf_net
          set best_distance $d
        }
      }
      if {$best eq ""} continue
      $sink disconnect
      $sink connect $best
      incr moved
      puts [format "ECO: %s/%s moves from %s (%.3f ns at slow) to %s, %.0f um away" \
        [[$sink getInst] getName] [[$sink getMTerm] getName] [$net getName] $slew \
        [$best getName] [ord::dbu_to_microns $best_distance]]
    }
  }
  puts "ECO: $moved clock pins moved to leaf buffers"
}


# REPAIR STEPS
set edit [begin_edit]
size_on_extraction $label
strengthen_weak_drivers $label eco_r$::env(ECO_ROUND)_drive 300
report_mode "$label, drivers, func (estimates on the changed nets)"
local_ties
diodes_beside_gates
rehang_clock_sinks
buffer_sram_inputs $label eco_r$::env(ECO_ROUND)_sram 0.50

# The margins stand for the gap between the placement estimate of a new or
# changed net and its routed wire: in E9 the repair with margins of 5% left
# 24 pins over the slew limit at slow once routed, the scan enable of
# connection bank 3's read registers at 2.716 ns against 2.507, and SRAM data
# inputs at 0.686 ns against 0.595.
repair_electrical $label eco_r$::env(ECO_ROUND)_headroom 15
report_mode "$label, repaired, scan and BIST enables free"
repair_hold 0.02 2 "" [list report_step "$label, hold"]

# LEGALIZATION AND ROUTE
set changed [legalize_edit $edit]
set rerouted [reroute_edit $edit $::env(REPORTS_DIR)/5_4_eco_round$::env(ECO_ROUND)_congestion.rpt]
puts "$label: $changed new, resized or moved cells, $rerouted nets rerouted"
set drc_report $::env(REPORTS_DIR)/5_4_eco_round$::env(ECO_ROUND)_drc.rpt
set route_options {-droute_end_iter 12 -drc_report_iter_step 4}
set unfinished $::env(RESULTS_DIR)/$::env(ECO_OUT).unfinished
puts "$label detailed route: [route_detailed $drc_report $route_options $unfinished] markers"
write_edit $label $::env(ECO_OUT) [check_antennas]
