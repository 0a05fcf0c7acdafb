# ONE ECO ROUND ON A ROUTED DATABASE
# Run by the ECO stage (eco.tcl) in a session of its own, in one of two roles:
#   ECO_ROLE=measure  reads RESULTS_DIR/ECO_DB with the SPEF files
#                     ECO_SPEF_slow.spef and _fast.spef, and writes the
#                     functional setup slack, its total negative slack and the
#                     counts of slew and capacitance misses at the slow corner
#                     to ECO_SPEF.figures
#   ECO_ROLE=repair   reads the same, repairs, legalizes the new and changed
#                     cells, routes the changed nets again and writes ECO_OUT
source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_DB) func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
}
set block [ord::get_db_block]

if {$::env(ECO_ROLE) eq "measure"} {
  report_mode "ECO, $::env(ECO_SPEF), func"
  report_limits "ECO, $::env(ECO_SPEF)"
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

set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
# Nets that the repair changes lose their extracted values. Without a source
# for estimates they carried no wire at all (EST-0027), and E2's repair
# reported +0.025 ns where the new wires gave -0.15 ns. They take the
# placement estimate, while every other net keeps its extraction; the next
# round then sees their extraction.
est::set_parasitics_src placement
report_mode "ECO round $::env(ECO_ROUND), routed, func"
report_limits "ECO round $::env(ECO_ROUND), routed"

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
proc inst_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [inst_state $inst]
}
set pins_before [net_pins]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  return [list $x $y]
}
# A place for a cell that serves a pin: beside a cell's pin, or below a
# macro's pin edge (every SRAM pin lies on its bottom edge) by ten
# micrometres, which clears the halo; legalization then finds the site.
proc place_beside {inst iterm} {
  lassign [pin_xy $iterm] x y
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set y [expr {$y - [ord::microns_to_dbu 10.0]}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc distance {a b} {
  lassign $a xa ya
  lassign $b xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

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
      set limit [expr {[[[[lindex $load 2] getInst] getMaster] isBlock] ? 4 : 8}]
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
      set name "eco_r$::env(ECO_ROUND)_tie_[incr added]"
      set new_tie [odb::dbInst_create $block $master $name]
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
      if {[[[$sink getInst] getMaster] isBlock]} continue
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

# DIODES OUT OF THE REPAIR
# Timing counts a diode as a load, so nets with diodes broke the fanout limit
# of eight, and the electrical repair split them with small buffers that
# took far loads: in the first run of this stage (E7), fanout40147
# (sg13g2_buf_1) drove 0.67 pF once routed, with 2.88 ns of delay, and setup
# fell from -0.525 to -1.184 ns. Diodes are therefore taken off their nets
# while the repair runs, and each goes back to the net of the gate that it
# stands beside, on whichever side of a new buffer that gate now is.
proc detach_diodes {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set diode_pin [$inst findITerm A]
    set net [$diode_pin getNet]
    if {$net eq "NULL"} continue
    set xy [pin_xy $diode_pin]
    set gate ""
    set best_distance 1e18
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      set d [distance $xy [pin_xy $iterm]]
      if {$d < $best_distance} {
        set gate $iterm
        set best_distance $d
      }
    }
    # A diode whose net has no gate left stays where it is.
    if {$gate eq ""} {
      puts "ECO: diode [$inst getName] on [$net getName] has no gate and stays on its net"
      continue
    }
    $diode_pin disconnect
    lappend detached $diode_pin $gate
  }
  return $detached
}
proc attach_diodes {detached} {
  foreach {diode_pin gate} $detached {
    set net [$gate getNet]
    if {$net eq "NULL"} {
      error "the gate [[$gate getInst] getName] of a diode has lost its net"
    }
    $diode_pin connect $net
  }
  puts "ECO: [expr {[llength $detached] / 2}] diodes taken off for the repair and put back"
}

# SETUP REPAIR BY SIZING, ON THE EXTRACTION
# The resizer keeps a net's extracted values while only the cells on it
# change size, since the wire stays, but it takes the placement estimate for
# a net whose pins it swaps, splits or moves. In E9 the repair swapped pins
# on the worst path, read the estimate there and reported -0.052 ns for the
# block, while the path, once routed, was as slow as before (-0.455 ns).
# A probe on E9's database (record of the ECO rounds) read -0.455 ns, then
# -0.173 ns after sizing alone, equal on estimates and on the extraction read
# again. The setup repair therefore sizes only, on the extraction, and reads
# the extraction again after each pass so that the next pass starts from it.
proc read_extraction {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
  }
  # Reading a SPEF changes the resizer's parasitics source, and the
  # electrical repair then builds its trees from global routes, which stopped
  # it with RSZ-0074 on a net whose driver the sizing had changed (first try
  # of E10). The placement estimate stays the source for changed nets.
  est::set_parasitics_src placement
}
proc size_on_extraction {} {
  # The setup pass sees func only, so it would resize the hold cells that
  # shift needs. In E2 it took the delay cell off scan_in[7] and the shift
  # pass put one back, 0.3 ns past the func bound.
  set hold_cells [get_cells -quiet hold*]
  set_dont_touch $hold_cells
  for {set pass 1} {$pass <= 3} {incr pass} {
    set wns [sta::worst_slack -max -corner slow]
    set tns [sta::total_negative_slack -max -corner slow]
    # Buffer removal needs a wire tree for the nets around the buffer, which
    # the extracted nets do not have: it stopped the repair with GRT-0703.
    repair_timing -setup -setup_margin 0.03 -repair_tns 100 -max_passes 10 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
    read_extraction
    report_mode "ECO round $::env(ECO_ROUND), sizing pass $pass on the extraction"
    if {[sta::worst_slack -max -corner slow] < $wns + 0.005 &&
        [sta::total_negative_slack -max -corner slow] < 0.99 * $tns} {
      break
    }
  }
  unset_dont_touch $hold_cells
}

# BUFFERS AFTER WEAK DRIVERS
# Sizing ends where a gate has no larger size: after it, on E9's database,
# the worst path ran through a sg13g2_nand4_1 into 44 fF (0.82 ns of slew)
# and a sg13g2_nand3_1 into 58 fF (0.80 ns), and F4's worst path through a
# sg13g2_xnor2_1 into 151 fF (1.95 ns). Each such gate with more than
# 0.45 ns of output slew at slow, on a path with less than 0.1 ns of slack,
# gets a buffer beside its output that drives the net's wire, so that the
# gate drives only the buffer's input. The margin of 0.1 ns is what the
# route took from a path in E10: its worst path once routed, through a
# sg13g2_nand4_1 into 100 fF (1.88 ns of slew), got no buffer in the round
# and read -0.083 ns. The net keeps its name and loads; a short net joins the
# gate to the buffer. Buffers and inverters are left to the sizing, clock
# nets and macro pins to the tree and the floorplan.
proc buffer_weak_drivers {limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set drivers [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max 0.1] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= 0.45} continue
      set name [get_full_name $pin]
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
        dict set drivers $name $slew
      }
    }
  }
  set ordered [lsort -real -decreasing -stride 2 -index 1 $drivers]
  set added 0
  foreach {name slew} $ordered {
    if {$added >= $limit} break
    set iterm [$block findITerm $name]
    set net [$iterm getNet]
    set master [$db findMaster [expr {$slew > 1.2 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
    incr added
    buffer_after $iterm $master "eco_r$::env(ECO_ROUND)_drive_$added"
    puts [format "ECO: %s on %s (%.3f ns at slow) drives %s" [$master getName] $name $slew [$net getName]]
  }
  puts "ECO: $added buffers after weak drivers on paths with less than 0.1 ns of slack"
}

# A buffer beside a driver's output takes over the driver's net; the driver
# drives the buffer alone through a new short net.
proc buffer_after {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  if {$buffer eq "NULL"} {
    error "no buffer $name could be made"
  }
  set short_net [odb::dbNet_create $block "${name}_net"]
  $iterm disconnect
  $iterm connect $short_net
  [$buffer findITerm A] connect $short_net
  [$buffer findITerm X] connect $net
  place_beside $buffer $iterm
}

# SRAM INPUTS OVER THE SLEW LIMIT
# The SRAMs' inputs allow 0.595 ns of slew at slow and 0.476 ns at typical.
# The electrical repair left such pins over it: in E10's result A_DIN[62] of
# connection bank 0 stood at 0.688 ns at slow behind a sg13g2_nor2_1 and
# 31 fF, and both A_REN pins of that bank at 0.664 ns; a probe that ran the
# repair again on that database reported them at the limit and left them as
# they were. Every SRAM input other than the clock with more than 0.50 ns at
# slow (F4's typical miss, 0.4771 ns, read 0.621 ns at slow, so the slow
# limit binds) gets a stronger drive: a buffer is sized up one step, any
# other gate gets a sg13g2_buf_4 beside its output. Tie cells are left to
# the local ties.
proc drive_sram_inputs {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set steps {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set drivers [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= 0.50} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      dict set drivers "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $slew
    }
  }
  set sized 0
  set added 0
  dict for {name slew} $drivers {
    set driver [$block findITerm $name]
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {$master_name in {sg13g2_tiehi sg13g2_tielo}} continue
    if {[dict exists $steps $master_name]} {
      $inst swapMaster [$db findMaster [dict get $steps $master_name]]
      incr sized
    } elseif {$master_name ne "sg13g2_buf_16"} {
      buffer_after $driver [$db findMaster sg13g2_buf_4] "eco_r$::env(ECO_ROUND)_sram_[incr added]"
    }
    puts [format "ECO: SRAM input behind %s (%s, %.3f ns at slow)" $name $master_name $slew]
  }
  puts "ECO: $sized SRAM input drivers sized up, $added buffered"
}

# REPAIR
$sram_master setType CORE
global_route -start_incremental
size_on_extraction
buffer_weak_drivers 300
report_mode "ECO round $::env(ECO_ROUND), buffered, func (estimates on the changed nets)"
local_ties
diodes_beside_gates
rehang_clock_sinks
set detached_diodes [detach_diodes]
# The margins stand for the gap between the placement estimate of a new or
# changed net and its routed wire: in E9 the repair with margins of 5% left
# 24 pins over the slew limit at slow once routed, the scan enable of
# connection bank 3's read registers at 2.716 ns against 2.507, and SRAM data
# inputs at 0.686 ns against 0.595.
#
# Scan enable and BIST enable are free for the repair, as for hold: held by
# case analysis, their nets are constant and the repair passes them by. In
# E10 the scan enable net36133 (sg13g2_buf_1, 0.42 pF, 540 um) left four
# scan-enable pins at 2.75 ns against 2.507; a probe on E10's database
# repaired it to 0.53 ns with the enables free, and not with them held.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_mbist.u_bist_en_buf/X]
repair_design -slew_margin 15 -cap_margin 15
drive_sram_inputs
attach_diodes $detached_diodes
report_mode "ECO round $::env(ECO_ROUND), repaired, scan and BIST enables free"
# Hold as in the earlier stages: scan enable and BIST enable free, then the
# shift constraints with the exceptions that shift does not set taken off.
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2
foreach {launch capture} {clk reg_clk reg_clk clk} {
  unset_path_exceptions -from [get_clocks $launch] -to [get_clocks $capture]
  unset_path_exceptions -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2
report_mode "ECO round $::env(ECO_ROUND), repaired, shift"

# LEGALIZATION
# Every cell that the repair left as it was is locked, so only new, resized
# and moved cells move.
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
puts "ECO round $::env(ECO_ROUND): $changed new, resized or moved cells, $rerouted nets rerouted"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_round$::env(ECO_ROUND)_congestion.rpt
unblock_metal4 $macro_blockages
$sram_master setType BLOCK
check_placement -verbose
global_connect

# DETAILED ROUTE
# Stored access points are removed for the reason given in the detailed route
# stage. The router reroutes the changed nets and works on the markers that
# the earlier stages left.
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
set drc_report $::env(REPORTS_DIR)/5_4_eco_round$::env(ECO_ROUND)_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 12 \
    -drc_report_iter_step 4 -verbose 1} message]} {
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).unfinished
  error "detailed route stopped: $message"
}
puts "ECO round $::env(ECO_ROUND) detailed route: [regexp -all -line {^violation type:} [exec cat $drc_report]] markers"
global_connect

# ANTENNAS
# A rerouted net can break the ratio again. Those nets get diodes as in the
# antenna stage, and the router runs once more. The diodes' own reroute can
# leave a net over the ratio (E9: 15 nets, then 1; E10: 23, then 2), so a
# second diode pass follows while any net is over it.
for {set pass 1} {$pass <= 2} {incr pass} {
  set violations [check_antennas]
  puts "ECO round $::env(ECO_ROUND), diode pass $pass: $violations nets over the antenna ratio"
  if {$violations == 0} break
  set macro_blockages [block_metal4_over_macros]
  $sram_master setType CORE
  # In E9 one net was still over the ratio after one iteration, and F4 read
  # it at 207.86 against 200: two iterations, with a margin of 10% so that
  # nets just under the ratio take a diode too.
  repair_antennas sg13g2_antennanp -iterations 2 -diode_only -allow_congestion -ratio_margin 10
  $sram_master setType BLOCK
  unblock_metal4 $macro_blockages
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 12 \
      -drc_report_iter_step 4 -verbose 1} message]} {
    write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).unfinished
    error "detailed route after the diodes stopped: $message"
  }
  global_connect
  puts "ECO round $::env(ECO_ROUND) after diode pass $pass: [regexp -all -line {^violation type:} [exec cat $drc_report]] markers, [check_antennas] nets over the antenna ratio"
}
check_placement -verbose
lassign [placed_area] cell_count cell_area macro_area
puts [format "ECO round %s: %d cells, %.0f um2 of standard cells" $::env(ECO_ROUND) $cell_count $cell_area]
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
