# CLOSING ECO ON THE ROUTED DATABASE
# One more round on the ECO stage's result (eco.tcl), aimed at what that
# result still missed once extracted. On E11's database (its second round's
# extraction, functional constraints, slow corner) these were:
#   - setup -0.041 ns on u_meter.g_bucket[30].level_q[11] to
#     u_verdict_out.entry[0][39]: the launching sg13g2_sdfrbpq_1 drove
#     111 fF (0.575 ns of slew, 0.752 ns of delay), and a sg13g2_nand4_1 on
#     the path drove 60 fF (1.105 ns, 0.943 ns);
#   - SRAM inputs over the limit of 0.595 ns: A_REN of connection bank 0 at
#     0.665 ns behind a sg13g2_buf_8 that is 460 um away (0.356 pF of wire),
#     data inputs behind sg13g2_nor2_1 gates at up to 0.689 ns; the SRAM
#     step of the ECO round found none of them, because it runs while the
#     diodes are off their nets and those nets are then estimated;
#   - the clock pin of g_rule[3].u_bank.access_read_data[37] at 0.249 ns on
#     an upper tree net whose leaf buffers all drive eight pins, so the
#     round's move to a leaf buffer of the same net found no place for it
#     (F6 read 193.46 ps at typical against 150);
#   - 15 router shorts on 9 nets that the router has left in place since
#     the first detailed route, 4 of them Metal4 over the SRAMs' supply
#     pins and 5 Metal3 across the supply via stacks under the TopMetal1
#     straps.
# The round sizes on the extraction as the ECO rounds do, then gives the
# launching registers of paths within 0.1 ns of failing their next size,
# buffers weak drivers, hangs far clock pins on a near leaf buffer of the
# same tree, puts a buffer beside SRAM input pins that are over 0.50 ns at
# slow, repairs hold, and routes again the changed nets and the nets of the
# router's markers. It is measured on its own extraction and kept only if it
# leaves setup, its total negative slack, the slew misses and the router's
# markers no worse and no net over the antenna ratio; otherwise the ECO stage's result passes unchanged.
#
# It runs in two roles: the stage itself (no ECO_CLOSE_ROLE), and the
# repair in a session of its own (ECO_CLOSE_ROLE=repair).

# The ECO's procedures are taken from its scripts, so that both stages
# share one definition of each; only the procedures are evaluated.
proc source_procs {path names} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s+(\S+)} $command -> name] && $name in $names} {
      uplevel #0 $command
    }
    set command ""
  }
  foreach name $names {
    if {[info procs ::$name] eq ""} {
      error "no procedure $name in $path"
    }
  }
}
set scripts $::env(PROJECT_ROOT)/flow/scripts

if {![info exists ::env(ECO_CLOSE_ROLE)]} {
  source_procs $scripts/eco.tcl {run_session measure describe}
  set results $::env(RESULTS_DIR)

  # The input's extraction, figures and router report are those of the ECO
  # round whose database the ECO stage kept.
  set tag ""
  foreach round {2 1} {
    set database $results/5_4_eco_round$round.odb
    if {[file exists $database] && ![catch {exec cmp -s $database $results/5_4_eco.odb}]} {
      set tag 5_4_eco_round$round
      break
    }
  }
  if {$tag eq ""} {
    error "5_4_eco.odb is none of the ECO rounds' databases, so its extraction and router report are not known"
  }
  set stream [open $results/$tag.figures]
  set input_figures [string trim [read $stream]]
  close $stream
  if {[llength $input_figures] != 4} {
    error "no figures read from $tag.figures"
  }
  set input_report $::env(REPORTS_DIR)/${tag}_drc.rpt
  if {![file exists $input_report]} {
    error "no router report $input_report"
  }
  set input_markers [regexp -all -line {^violation type:} [exec cat $input_report]]
  puts "Closing ECO input: 5_4_eco.odb ($tag), [describe $input_figures], $input_markers router markers"

  set candidate 5_5_close_round.odb
  file delete $results/$candidate
  run_session eco_close.tcl [list ECO_CLOSE_ROLE repair ECO_DB 5_4_eco.odb ECO_SPEF $tag \
    ECO_ROUND 3 ECO_OUT $candidate ECO_MARKERS $input_report]
  set figures [measure $candidate 5_5_close_round]
  set markers [regexp -all -line {^violation type:} [exec cat $::env(REPORTS_DIR)/5_5_close_drc.rpt]]
  set stream [open $results/$candidate.antenna]
  set antenna_nets [string trim [read $stream]]
  close $stream
  if {![string is integer -strict $antenna_nets]} {
    error "no antenna count read from $candidate.antenna"
  }
  puts "Closing ECO round: [describe $figures], $markers router markers, $antenna_nets nets over the antenna ratio"

  lassign $input_figures wns tns slews
  lassign $figures new_wns new_tns new_slews
  if {$new_wns < $wns - 0.005 || $new_tns < 1.05 * $tns - 0.001 || $new_slews > $slews ||
      $markers > $input_markers || $antenna_nets > 0} {
    puts "Closing ECO round is not kept: the ECO stage's result passes unchanged"
    file copy -force $results/5_4_eco.odb $results/5_5_close.odb
  } else {
    puts "Closing ECO round is kept"
    file copy -force $results/$candidate $results/5_5_close.odb
  }
  exit
}
if {$::env(ECO_CLOSE_ROLE) ne "repair"} {
  error "unknown ECO_CLOSE_ROLE $::env(ECO_CLOSE_ROLE)"
}

# REPAIR SESSION
source $scripts/stage.tcl
source $scripts/eco_common.tcl
source_procs $scripts/eco_round.tcl {net_pins inst_state pin_xy place_beside distance
  read_extraction size_on_extraction buffer_weak_drivers buffer_after}
set ::clock_tree_built 1
open_stage $::env(ECO_DB) func
set_propagated_clock [all_clocks]
read_extraction
set block [ord::get_db_block]
set db [ord::get_db]
set sram_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
report_mode "Closing ECO input, func"
report_limits "Closing ECO input"

# The SRAMs' master is a core cell during the repair (see the ECO round's
# macros as cells), so isBlock does not tell an SRAM there: its name does.
proc is_sram {inst} {
  string match RM_IHPSG13_* [[$inst getMaster] getName]
}

# LAUNCHING REGISTERS
# A register that launches a path within 0.1 ns of failing and drives its
# Q with more than 0.3 ns of slew at slow takes its next size; the sizing
# pass leaves registers as they are.
proc upsize_launch_registers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sized {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max 0.1] {
    set pins [[$path_end path] pins]
    if {[llength $pins] < 2} continue
    set q [lindex $pins 1]
    if {[get_property $q direction] ne "output"} continue
    set iterm [$block findITerm [get_full_name $q]]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[$inst getName] in $sized} continue
    if {![regexp {^(sg13g2_s?dfrbpq?)_1$} [[$inst getMaster] getName] -> base]} continue
    set slew [expr {max([get_property $q slew_max_rise], [get_property $q slew_max_fall])}]
    if {$slew <= 0.3} continue
    set bigger [$db findMaster ${base}_2]
    if {$bigger eq "NULL"} {
      error "no cell ${base}_2"
    }
    $inst swapMaster $bigger
    lappend sized [$inst getName]
    puts [format "Closing ECO: %s to %s (Q slew %.3f ns at slow)" [$inst getName] ${base}_2 $slew]
  }
  puts "Closing ECO: [llength $sized] launching registers sized up"
}

# FAR CLOCK PINS
# A register's clock pin with more than 0.17 ns of slew at slow (the
# threshold of the ECO round's move, 150 ps at typical) moves to the
# nearest leaf buffer that drives fewer than eight pins and hangs, through
# buffers only, from the same tree net as the pin's own net, so that it
# keeps the same clock and gating. A buffer that drives an SRAM's clock pin
# is no leaf for it: those are the SRAMs' own early branches (DR-8). A pin
# moves only if that buffer is less than half as far from it as its own
# driver.
proc clock_ancestors {net} {
  set chain [list [$net getName]]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
    lappend chain [$net getName]
  }
  return $chain
}
proc rehang_far_clock_sinks {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] ||
          [is_sram [$iterm getInst]]} {
        set leaf 0
      }
    }
    if {$leaf && [llength [$net getITerms]] <= 8} {
      lappend leaves [$inst findITerm X]
    }
  }
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} continue
      if {[is_sram [$sink getInst]]} continue
      if {[regexp {^sg13g2_(buf|inv)_} [[[$sink getInst] getMaster] getName]]} continue
      set name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "no timing pin for $name"
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= 0.17} continue
      set ancestors [clock_ancestors $net]
      set best ""
      set best_distance [expr {0.5 * [distance [pin_xy $sink] [pin_xy $driver]]}]
      foreach leaf $leaves {
        set leaf_net [$leaf getNet]
        if {$leaf_net eq $net || [llength [$leaf_net getITerms]] > 8} continue
        set d [distance [pin_xy $sink] [pin_xy $leaf]]
        if {$d >= $best_distance} continue
        set shared 0
        foreach above [clock_ancestors $leaf_net] {
          if {$above in $ancestors} { set shared 1; break }
        }
        if {!$shared} continue
        set best $leaf_net
        set best_distance $d
      }
      if {$best eq ""} {
        puts [format "Closing ECO: %s (%.3f ns at slow) has no nearer leaf buffer of its tree" $name $slew]
        continue
      }
      $sink disconnect
      $sink connect $best
      incr moved
      puts [format "Closing ECO: %s moves from %s (%.3f ns at slow) to %s, %.0f um away" \
        $name [$net getName] $slew [$best getName] [ord::dbu_to_microns $best_distance]]
    }
  }
  puts "Closing ECO: $moved clock pins moved to near leaf buffers"
}

# SRAM INPUTS
# The SRAMs' inputs allow 0.595 ns of slew at slow and 0.476 ns at typical;
# F4's typical miss of 0.4771 ns read 0.621 ns at slow, so the slow limit
# binds, with a margin here of 0.50 ns. A net with such an SRAM pin gets a
# sg13g2_buf_4 beside its SRAM pins, which then hang on the buffer's output:
# the long wire ends at the buffer's input, where a cell allows 2.5 ns,
# and the SRAM pins get a short net. Pins of the net within 120 um of one
# another share a buffer, which stands between them, or 10 um outside the
# macro's edge for a single pin. Tie nets are left to the ECO's local ties.
proc buffer_sram_inputs {threshold} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set reach [ord::microns_to_dbu 120.0]
  set nets {}
  foreach inst [$block getInsts] {
    if {![is_sram $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] eq "CLOCK"} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "no timing pin for $name"
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $threshold} continue
      puts [format "Closing ECO: SRAM input %s at %.3f ns at slow" $name $slew]
      if {[$net getName] ni $nets} {
        lappend nets [$net getName]
      }
    }
  }
  set added 0
  foreach name $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
      puts "Closing ECO: $name is a tie net and is left to the local ties"
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_sram [$iterm getInst]]} {
        lappend pins $iterm
      }
    }
    while {[llength $pins] > 0} {
      set first [lindex $pins 0]
      set group {}
      set rest {}
      foreach iterm $pins {
        if {[distance [pin_xy $first] [pin_xy $iterm]] <= $reach} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set pins $rest
      set buffer_name "eco_close_sram_[incr added]"
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set new_net [odb::dbNet_create $block "${buffer_name}_net"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $new_net
        lassign [pin_xy $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {[llength $group] == 1} {
        # Outside the macro's edge that the pin lies on.
        set box [[$first getInst] getBBox]
        set step [ord::microns_to_dbu 10.0]
        set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? $y - $step : $y + $step}]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "Closing ECO: $buffer_name drives [llength $group] SRAM pins of $name"
    }
  }
  puts "Closing ECO: $added buffers beside SRAM inputs"
}

# NETS OF THE ROUTER'S MARKERS
# The router has left shorts on the same nets since the first detailed
# route, over the SRAMs' supply pins and across the supply via stacks, and
# its later passes repair around the wires it has. Those nets lose their
# wires and are routed anew.
proc marker_nets {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set names {}
  foreach {all sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      if {$name in {VDD VSS} || $name in $names} continue
      lappend names $name
    }
  }
  return $names
}

# REPAIR
set macro_blockages [block_metal4_over_macros]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [inst_state $inst]
}
set pins_before [net_pins]

$sram_master setType CORE
global_route -start_incremental
size_on_extraction
upsize_launch_registers
buffer_weak_drivers 100
rehang_far_clock_sinks
buffer_sram_inputs 0.50
report_mode "Closing ECO, repaired, func (estimates on the changed nets)"
report_limits "Closing ECO, repaired"
# Hold as in the ECO rounds: scan enable and BIST enable free in func, then
# the shift constraints with the exceptions that shift does not set taken off.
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
report_mode "Closing ECO, repaired, shift"

# LEGALIZATION, as in the ECO round: only new, resized and moved cells move.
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
# Nets whose pins changed or whose cells changed, and the nets of the
# router's markers.
set pins_after [net_pins]
set reroute {}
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
  lappend reroute $name
}
set marked [marker_nets $::env(ECO_MARKERS)]
puts "Closing ECO: [llength $marked] nets of the router's markers: [join $marked {, }]"
set rerouted 0
foreach name [lsort -unique [concat $reroute $marked]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Closing ECO: $changed new, resized or moved cells, $rerouted nets rerouted"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_5_close_congestion.rpt
unblock_metal4 $macro_blockages
$sram_master setType BLOCK
check_placement -verbose
global_connect

# DETAILED ROUTE, with the stored access points removed as in the ECO round.
# The earlier stages stop the router after twelve iterations, where the
# whole design's markers still fell slowly. Here only a few markers are
# left, and the router runs on to its default of 64 iterations, whose
# schedule changes its rip-up settings after the first ones. In run E12,
# with twelve, the nine marker nets routed anew kept five Metal3 shorts
# across the supply via stacks and one Metal4 short over an SRAM.
set route_options [list -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1]
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
set drc_report $::env(REPORTS_DIR)/5_5_close_drc.rpt
if {[catch {detailed_route -output_drc $drc_report {*}$route_options} message]} {
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).unfinished
  error "detailed route stopped: $message"
}
puts "Closing ECO detailed route: [regexp -all -line {^violation type:} [exec cat $drc_report]] markers"
global_connect

# ANTENNAS, as in the ECO round.
for {set pass 1} {$pass <= 2} {incr pass} {
  set violations [check_antennas]
  puts "Closing ECO, diode pass $pass: $violations nets over the antenna ratio"
  if {$violations == 0} break
  set macro_blockages [block_metal4_over_macros]
  $sram_master setType CORE
  repair_antennas sg13g2_antennanp -iterations 2 -diode_only -allow_congestion -ratio_margin 10
  $sram_master setType BLOCK
  unblock_metal4 $macro_blockages
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  if {[catch {detailed_route -output_drc $drc_report {*}$route_options} message]} {
    write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).unfinished
    error "detailed route after the diodes stopped: $message"
  }
  global_connect
  puts "Closing ECO after diode pass $pass: [regexp -all -line {^violation type:} [exec cat $drc_report]] markers, [check_antennas] nets over the antenna ratio"
}
set antenna_nets [check_antennas]
check_placement -verbose
lassign [placed_area] cell_count cell_area macro_area
puts [format "Closing ECO: %d cells, %.0f um2 of standard cells, %d nets over the antenna ratio" \
  $cell_count $cell_area $antenna_nets]
set stream [open $::env(RESULTS_DIR)/$::env(ECO_OUT).antenna w]
puts $stream $antenna_nets
close $stream
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
