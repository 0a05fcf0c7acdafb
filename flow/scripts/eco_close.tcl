# CLOSING ECO ON THE ROUTED DATABASE
# One more round on the ECO stage's result, for what that result still
# misses once extracted (E11: setup -0.041 ns, 6 SRAM inputs over their slew
# limit, a register clock pin at 0.249 ns on an upper tree net, 15 router
# shorts on 9 nets that the router had kept since the first detailed route).
# Its repair runs in a session of its own. The round is measured on its own
# extraction and kept only if it leaves setup, its total negative slack, the
# slew misses and the router's markers no worse and no net over the antenna
# ratio. Otherwise the ECO stage's result passes unchanged.
source $::env(PROJECT_ROOT)/flow/scripts/eco_steps.tcl

if {![info exists ::env(ECO_CLOSE_ROLE)]} {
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
  set input_markers [marker_count $input_report]
  puts "Closing ECO input: 5_4_eco.odb ($tag), [describe $input_figures], $input_markers router markers"

  set candidate 5_5_close_round.odb
  file delete $results/$candidate
  run_session eco_close.tcl [list ECO_CLOSE_ROLE repair ECO_DB 5_4_eco.odb ECO_SPEF $tag \
    ECO_OUT $candidate ECO_MARKERS $input_report]
  diode_passes "Closing ECO" $candidate $::env(REPORTS_DIR)/5_5_close_drc.rpt \
    {-droute_end_iter 64 -drc_report_iter_step 8} 10 3
  set figures [measure $candidate 5_5_close_round]
  set markers [marker_count $::env(REPORTS_DIR)/5_5_close_drc.rpt]
  set antenna_nets [antenna_count $candidate]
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
  # dated now, as in the ECO stage
  file mtime $results/5_5_close.odb [clock seconds]
  exit
}
if {$::env(ECO_CLOSE_ROLE) ne "repair"} {
  error "unknown ECO_CLOSE_ROLE $::env(ECO_CLOSE_ROLE)"
}

# REPAIR SESSION
source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_DB) func
set_propagated_clock [all_clocks]
read_extraction
set label "Closing ECO"
report_mode "$label input, func"
report_electrical "$label input" 10

# LAUNCHING REGISTERS
# A register that launches a path within 0.1 ns of failing and drives its
# Q with more than 0.3 ns of slew at slow takes its next size, since the
# sizing pass leaves registers as they are and the weak drivers' step takes
# them only over 0.45 ns. A path lists its pins from the
# endpoint back, so the launching register is found by its cell.
proc upsize_launch_registers {} {
  set sized {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max 0.1] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![regexp {^sg13g2_s?dfrbpq?_1$} $master_name] || [$inst getName] in $sized} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= 0.3} continue
      set bigger [stronger_master $master_name]
      if {$bigger eq ""} continue
      $inst swapMaster $bigger
      lappend sized [$inst getName]
      puts [format "Closing ECO: %s to %s (Q slew %.3f ns at slow)" [$inst getName] [$bigger getName] $slew]
    }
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

# REPAIR
# The nets of the router's markers take fresh global routes, kept off the
# SRAMs, and are routed anew with the changed nets.
set marked [marker_nets $::env(ECO_MARKERS)]
puts "$label: [llength $marked] nets of the router's markers: [join $marked {, }]"
set blockages [block_metal5_over_srams $marked]
set edit [begin_edit]
reconnect_marked_nets $marked
size_on_extraction $label
strengthen_weak_drivers $label eco_close_drive 100
upsize_launch_registers
rehang_far_clock_sinks
buffer_sram_inputs $label eco_close_sram 0.50
report_mode "$label, repaired, func (estimates on the changed nets)"
repair_electrical $label eco_close_headroom 10
repair_hold 0.02 2 "" [list report_step "$label, hold"]

# LEGALIZATION AND ROUTE
set changed [legalize_edit $edit]
set rerouted [reroute_edit $edit $::env(REPORTS_DIR)/5_5_close_congestion.rpt $marked]
remove_blockages $blockages
puts "$label: $changed new, resized or moved cells, $rerouted nets rerouted"

# The earlier stages stop the router after twelve iterations, where the
# whole design's markers still fell slowly. Here only a few markers are
# left, and the router runs on to its default of 64 iterations, whose
# schedule changes its rip-up settings after the first ones. In run E12,
# with twelve, the nine marker nets routed anew kept five Metal3 shorts
# across the supply via stacks and one Metal4 short over an SRAM.
set drc_report $::env(REPORTS_DIR)/5_5_close_drc.rpt
set route_options {-droute_end_iter 64 -drc_report_iter_step 8}
set unfinished $::env(RESULTS_DIR)/$::env(ECO_OUT).unfinished
puts "$label detailed route: [route_detailed $drc_report $route_options $unfinished] markers"
write_edit $label $::env(ECO_OUT) [check_antennas]
