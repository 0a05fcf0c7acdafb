# SRAM CLOCK LEAD ON THE ROUTED DATABASE
# The SRAM clock pins lead their launching registers by 1.0 to 1.2 ns at
# the slow corner and by at least 0.45 ns at the fast corner (specification,
# section Timing budgets), which covers the macros' input hold. The clock
# tree stage sets that lead on placement estimates. On E13's database,
# extracted, the project's offset script read 0.474 to 0.851 ns at slow and
# 0.208 to 0.365 ns at fast: the register tree arrives about 0.44 ns earlier
# once extracted than the estimate had it, and the SRAM branch, balanced on
# estimates, spreads over 0.31 ns once routed (g_conn[0] at 2.511 ns,
# g_rule[2] at 2.202 ns). No single delay at the register tree's root fits
# a spread that is wider than the window.
#
# This stage sets the lead on the extraction of the closing stage's result:
#   - the SRAM branch's delay buffers at its root (sram_clock_delay_*) are
#     taken out, so that the SRAMs are clocked as early as the branch allows;
#   - a chain of delay cells goes ahead of the register tree of clk, and the
#     same chain ahead of reg_clk, whose tree the clock tree stage matched
#     to clk for shift mode, where the two are timed together;
#   - each SRAM's own clock buffer gets a trim chain ahead of it and its
#     size, for a lead nearest 1.12 ns at slow with at least 0.47 ns at fast.
# The chains are chosen in one session (role choose) on the extraction:
# each candidate is measured on placement estimates, and its change against
# the estimate of the unchanged database is added to the extracted lead.
# A second session (role apply) makes the edits, legalizes the new cells,
# routes the changed nets and writes the database. The stage extracts that
# database and measures it with the project's offset script; if the lead is
# still outside the window, the two sessions run once more on that result.
# The lead takes setup time from the paths into the SRAMs, so where setup,
# slew or capacitance misses follow, a repair session (role repair) repairs
# on the extraction as the ECO rounds do. The result is kept if the lead is
# met at both corners and setup has no negative slack, with no slew or
# capacitance miss, no router marker and no net over the antenna ratio.
# Otherwise the closing stage's result passes unchanged. Nets that carry a
# router marker in a session's input are routed anew in that session, with
# fresh global routes kept off the SRAMs.

source $::env(PROJECT_ROOT)/flow/scripts/eco_steps.tcl

# Chain cells, by short name.
set cells {
  B1 sg13g2_buf_1
  D1 sg13g2_dlygate4sd1_1
  D2 sg13g2_dlygate4sd2_1
  D3 sg13g2_dlygate4sd3_1
}
# Lead aimed at, the window accepted at slow, and the floor at fast, in ns:
# inside the specification's 1.0 to 1.2 ns and 0.45 ns, with room for the
# gap between the estimate of a new net and its extraction.
set lead_target 1.12
set lead_window {1.05 1.18}
set fast_floor 0.47

# STAGE
if {![info exists ::env(ECO_LEAD_ROLE)]} {
  set results $::env(RESULTS_DIR)
  set reports $::env(REPORTS_DIR)

  # The stage's result, dated now: a copy keeps its source's date, which
  # is older than the stage's stamp when the input passes unchanged, and
  # make would then redo the stage on every call.
  proc keep_database {source target} {
    file copy -force $source $target
    file mtime $target [clock seconds]
  }

  # The project's offset script on an extracted database: 1 if the lead is
  # met, 0 if it is missed; a measurement that did not run stops the stage.
  proc lead_met {database tag} {
    set command [list python3 $::env(PROJECT_ROOT)/scripts/sram_clock_offset.py \
      $::env(RESULTS_DIR)/$database --spef $::env(RESULTS_DIR)/${tag}_slow.spef \
      $::env(RESULTS_DIR)/${tag}_fast.spef --report $::env(REPORTS_DIR)/${tag}_lead.txt]
    catch {exec {*}$command 2>@1} output
    puts $output
    set failures [regexp -all -inline -line {^FAIL .*$} $output]
    if {![llength $failures] && [regexp -line {^pass  sram_clock_offset$} $output]} {
      return 1
    }
    if {[llength $failures]} {
      set leads 1
      foreach failure $failures {
        if {![regexp {^FAIL  (slow|fast) lead } $failure]} {
          set leads 0
        }
      }
      if {$leads} {
        return 0
      }
    }
    error "the SRAM clock lead of $database was not measured"
  }

  # The router report that belongs to the input: the closing round's if the
  # closing stage kept it, else that of the ECO round it passed on.
  set input 5_5_close.odb
  set input_report ""
  foreach {database report} {5_5_close_round.odb 5_5_close_drc.rpt 5_4_eco_round2.odb 5_4_eco_round2_drc.rpt
      5_4_eco_round1.odb 5_4_eco_round1_drc.rpt} {
    if {[file exists $results/$database] && ![catch {exec cmp -s $results/$database $results/$input}]} {
      set input_report $report
      break
    }
  }
  if {$input_report eq ""} {
    error "$input is none of the closing or ECO rounds' databases, so its router report is not known"
  }
  set input_figures [measure $input 5_6_lead_input]
  set input_lead [lead_met $input 5_6_lead_input]
  puts "Lead ECO input: $input, [describe $input_figures], lead [expr {$input_lead ? {met} : {missed}}]"

  set current $input
  set current_tag 5_6_lead_input
  set current_report $input_report
  set lead 0
  set chosen 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set tag 5_6_lead_clock$pass
    file delete $results/$tag.odb $results/$tag.choice
    run_session eco_lead.tcl [list ECO_LEAD_ROLE choose ECO_DB $current ECO_SPEF $current_tag \
      ECO_CHOICE $tag.choice]
    set stream [open $results/$tag.choice]
    set choice [read $stream]
    close $stream
    if {[regexp -line {^set root_chain none$} $choice]} {
      puts "Lead ECO pass $pass: no root chain fits"
      break
    }
    set chosen 1
    run_session eco_lead.tcl [list ECO_LEAD_ROLE apply ECO_DB $current ECO_CHOICE $tag.choice \
      ECO_OUT $tag.odb ECO_DRC ${tag}_drc.rpt ECO_MARKERS $reports/$current_report]
    diode_passes "Lead ECO" $tag.odb $reports/${tag}_drc.rpt {-droute_end_iter 64 -drc_report_iter_step 8} 10 3
    set current $tag.odb
    set current_tag $tag
    set current_report ${tag}_drc.rpt
    set figures [measure $current $tag]
    set lead [lead_met $current $tag]
    set markers [marker_count $reports/${tag}_drc.rpt]
    set antenna_nets [antenna_count $current]
    puts "Lead ECO pass $pass: [describe $figures], $markers router markers, $antenna_nets nets over the antenna ratio, lead [expr {$lead ? {met} : {missed}}]"
    if {$lead} break
  }

  # REPAIR on the extraction, where the lead has left setup, slew or
  # capacitance misses, router markers or nets over the antenna ratio.
  if {!$chosen} {
    puts "Lead ECO result: no chain was chosen, and the closing stage's result passes unchanged"
    keep_database $results/$input $results/5_6_lead.odb
    exit
  }
  lassign $figures wns tns slews caps
  if {$wns < 0 || $slews > 0 || $caps > 0 || $markers > 0 || $antenna_nets > 0} {
    set tag 5_6_lead_repair
    file delete $results/$tag.odb
    run_session eco_lead.tcl [list ECO_LEAD_ROLE repair ECO_DB $current ECO_SPEF $current_tag \
      ECO_OUT $tag.odb ECO_DRC ${tag}_drc.rpt ECO_MARKERS $reports/$current_report]
    diode_passes "Lead ECO" $tag.odb $reports/${tag}_drc.rpt {-droute_end_iter 64 -drc_report_iter_step 8} 10 3
    set current $tag.odb
    set current_tag $tag
    set figures [measure $current $tag]
    set lead [lead_met $current $tag]
    set markers [marker_count $reports/${tag}_drc.rpt]
    set antenna_nets [antenna_count $current]
    puts "Lead ECO repair: [describe $figures], $markers router markers, $antenna_nets nets over the antenna ratio, lead [expr {$lead ? {met} : {missed}}]"
  }

  lassign $figures wns tns slews caps
  if {$lead && $wns >= 0 && $slews == 0 && $caps == 0 && $markers == 0 && $antenna_nets == 0} {
    puts "Lead ECO result: $current is kept"
    keep_database $results/$current $results/5_6_lead.odb
  } else {
    puts "Lead ECO result: $current is not kept, and the closing stage's result passes unchanged"
    keep_database $results/$input $results/5_6_lead.odb
  }
  exit
}

# SESSIONS
source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_DB) func
set_propagated_clock [all_clocks]

proc port_net {port} {
  [[ord::get_db_block] findBTerm $port] getNet
}
proc master_of {short} {
  global cells
  set master [[ord::get_db] findMaster [dict get $cells $short]]
  if {$master eq "NULL"} {
    error "no cell [dict get $cells $short]"
  }
  return $master
}

# Builds a chain of cells from a net, named PREFIX_ and a free index, each
# at the given location, and returns the chain's output net.
proc build_chain {input shorts prefix location} {
  set block [ord::get_db_block]
  foreach short $shorts {
    set name [new_name $prefix _clk]
    set inst [odb::dbInst_create $block [master_of $short] $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set input $output
  }
  return $input
}
proc destroy_chain {chain} {
  foreach inst $chain {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}

# SRAM BRANCH ROOT
# The clock tree stage put buffers named sram_clock_delay_* between the
# clock port and the SRAM branch. They are taken out; returns how many.
proc remove_branch_delays {} {
  set net [port_net clk]
  set removed 0
  while {1} {
    set head ""
    foreach iterm [$net getITerms] {
      if {[string match sram_clock_delay_* [[$iterm getInst] getName]]} {
        set head [$iterm getInst]
      }
    }
    if {$head eq ""} break
    set output [[$head findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $head
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# REGISTER ROOT CHAINS
# The chain of a port, lead_root_PORT_*, in order from the port.
proc root_chain {port} {
  set chain {}
  set net [port_net $port]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match lead_root_${port}_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm X] getNet]
  }
  return $chain
}
# Puts a chain of the given cells (possibly none) between the port and every
# load of its net other than the SRAM branch, in place of the chain it has.
proc set_root_chain {port shorts} {
  set net [port_net $port]
  set chain [root_chain $port]
  set tail [expr {[llength $chain] ? [[[lindex $chain end] findITerm X] getNet] : $net}]
  set loads {}
  foreach iterm [$tail getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[string match sram_clock_* $name] || [string match lead_root_${port}_* $name]} continue
    lappend loads $iterm
  }
  if {![llength $loads]} {
    error "no register tree found on $port"
  }
  set location [[[lindex $loads 0] getInst] getLocation]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  destroy_chain $chain
  set output [build_chain $net $shorts lead_root_$port $location]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

# SRAM TRIM CHAINS
# Each SRAM's clock pins hang on a buffer of their own (clock tree stage);
# its trim chain is named after that buffer.
proc macro_buffer {macro} {
  set inst [[ord::get_db_block] findInst $macro]
  if {$inst eq "NULL"} {
    error "no instance $macro"
  }
  set net [[$inst findITerm A_CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "no driver on the clock pin of $macro"
  }
  return [$driver getInst]
}
# The net that feeds the trim chain, and the chain in order.
proc trim_chain {buffer} {
  set chain {}
  set net [[$buffer findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match [$buffer getName]_lead_* [$inst getName]]} break
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $chain]
}
proc set_trim {macro shorts size} {
  set buffer [macro_buffer $macro]
  lassign [trim_chain $buffer] feed chain
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $feed
  destroy_chain $chain
  set output [build_chain $feed $shorts [$buffer getName]_lead [$buffer getLocation]]
  $input disconnect
  $input connect $output
  set master [[ord::get_db] findMaster sg13g2_buf_$size]
  if {$master eq "NULL"} {
    error "no cell sg13g2_buf_$size"
  }
  $buffer swapMaster $master
}
proc trim_of {macro} {
  global cells
  set buffer [macro_buffer $macro]
  set shorts {}
  foreach inst [lindex [trim_chain $buffer] 1] {
    set name [[$inst getMaster] getName]
    dict for {short master} $cells {
      if {$master eq $name} {
        lappend shorts $short
      }
    }
  }
  regexp {_(\d+)$} [[$buffer getMaster] getName] -> size
  list $shorts $size
}

# LEADS
# As the offset script takes them: each SRAM clock pin's arrival against the
# mean arrival of the registers that launch into the macro, midway between
# early and late. The launching registers are found once.
source $::env(PROJECT_ROOT)/scripts/sram_clock_offset.tcl
# Macros are named as the database names them, which escapes the brackets
# that the timer's names carry.
proc find_launches {} {
  global clock_pins
  sta::worst_slack_cmd max
  set launches [dict create]
  foreach cell [get_cells -hierarchical *] {
    set inst [sta::sta_to_db_inst $cell]
    if {![is_sram $inst]} continue
    set macro [$inst getName]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[string match */A_CLK [get_full_name $pin]]} {
        dict set clock_pins $macro $pin
      }
      if {![get_property $pin is_clock]} {
        lappend inputs $pin
      }
    }
    if {![dict exists $clock_pins $macro]} {
      error "no A_CLK pin on $macro"
    }
    set starts {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
      if {[sta::sta_to_db_inst [$start instance]] eq $inst} continue
      if {![dict size [sram_clock_arrival $start clk]]} continue
      lappend starts $start
    }
    if {![llength $starts]} {
      error "no launching register found for $macro"
    }
    dict set launches $macro $starts
  }
  return $launches
}
# {macro {slow lead fast lead}} with the current parasitics.
proc leads_now {} {
  global launches clock_pins
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set leads [dict create]
  dict for {macro starts} $launches {
    set sums {slow 0.0 fast 0.0}
    foreach start $starts {
      set name [get_full_name $start]
      if {![dict exists $arrivals $name]} {
        dict set arrivals $name [sram_clock_arrival $start clk]
      }
      foreach corner {slow fast} {
        dict set sums $corner [expr {[dict get $sums $corner] + [dict get $arrivals $name $corner]}]
      }
    }
    set sram [sram_clock_arrival [dict get $clock_pins $macro] clk]
    foreach corner {slow fast} {
      dict set leads $macro $corner [expr {[dict get $sums $corner] / [llength $starts] - [dict get $sram $corner]}]
    }
  }
  return $leads
}

# CHOOSE
if {$::env(ECO_LEAD_ROLE) eq "choose"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
  }
  set clock_pins [dict create]
  set launches [find_launches]
  set macros [lsort [dict keys $launches]]
  set extracted [leads_now]
  estimate_parasitics -placement
  set estimated [leads_now]
  # Extracted lead plus the estimate's change since the unchanged database.
  proc predicted {now macro corner} {
    global extracted estimated
    expr {[dict get $extracted $macro $corner] + [dict get $now $macro $corner] - [dict get $estimated $macro $corner]}
  }
  proc report_leads {label now} {
    global macros
    foreach macro $macros {
      lassign [trim_of $macro] shorts size
      puts [format "%s: %-38s slow %.3f fast %.3f  trim {%s} buf_%s" $label $macro \
        [predicted $now $macro slow] [predicted $now $macro fast] $shorts $size]
    }
  }
  report_leads "Lead ECO, extracted" $estimated

  set removed [remove_branch_delays]
  puts "Lead ECO: $removed delay buffers taken out of the SRAM branch root"

  # Root chain: the shortest lead, which takes no trim, nearest the target
  # within the window, with the floor met at fast. The chain without cells
  # is measured first; of the others, the five whose nominal delay (the
  # slow corner's table at 5 fF) is nearest to what is missing are measured.
  proc shortest {now} {
    global macros
    set slow_min 1e9
    set fast_min 1e9
    foreach macro $macros {
      set slow_min [expr {min($slow_min, [predicted $now $macro slow])}]
      set fast_min [expr {min($fast_min, [predicted $now $macro fast])}]
    }
    list $slow_min $fast_min
  }
  set nominal {B1 0.11 D1 0.22 D2 0.29 D3 0.58}
  set root_candidates {}
  foreach candidate {{D1} {D2} {D3} {D1 D1} {D2 D1} {D2 D2} {D3 D1} {D3 D2} {D3 D3}} {
    lappend root_candidates $candidate [concat $candidate B1]
  }
  set_root_chain clk {}
  estimate_parasitics -placement
  lassign [shortest [leads_now]] slow_min fast_min
  puts [format "Lead ECO root {}: shortest lead %.3f ns at slow, %.3f ns at fast" $slow_min $fast_min]
  set missing [expr {$lead_target - $slow_min}]
  set ranked {}
  foreach candidate $root_candidates {
    set delay 0.0
    foreach short $candidate {
      set delay [expr {$delay + [dict get $nominal $short]}]
    }
    lappend ranked [list $candidate [expr {abs($delay - $missing)}]]
  }
  set best ""
  if {$slow_min <= [lindex $lead_window 1] && $fast_min >= $fast_floor} {
    set best [list {} [expr {abs($slow_min - $lead_target)}]]
  }
  foreach entry [lrange [lsort -real -index 1 $ranked] 0 4] {
    set candidate [lindex $entry 0]
    set_root_chain clk $candidate
    estimate_parasitics -placement
    lassign [shortest [leads_now]] slow_min fast_min
    puts [format "Lead ECO root {%s}: shortest lead %.3f ns at slow, %.3f ns at fast" $candidate $slow_min $fast_min]
    if {$slow_min > [lindex $lead_window 1] || $fast_min < $fast_floor} continue
    set miss [expr {abs($slow_min - $lead_target)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $candidate $miss]
    }
  }
  # Without a fitting root chain the stage keeps its input, and the lead
  # stays missed.
  if {$best eq ""} {
    puts "Lead ECO: no root chain gives a shortest lead under [lindex $lead_window 1] ns at slow with $fast_floor ns at fast"
    set stream [open $::env(RESULTS_DIR)/$::env(ECO_CHOICE) w]
    puts $stream "# Written by eco_lead.tcl (role choose) from $::env(ECO_DB): no root chain fits."
    puts $stream [list set root_chain none]
    close $stream
    exit
  }
  set root [lindex $best 0]
  set_root_chain clk $root
  puts "Lead ECO root chain: {$root}"

  # Trim chains: every candidate is measured on all SRAMs at once, since
  # each SRAM's buffer has a branch of its own; the tile buffer that two
  # SRAMs share sees loads that differ by a few fF between candidates.
  # First the chains with the buffer at its size of 4, then each SRAM's
  # best chain with the buffer at 2 and at 8.
  proc miss_of {now macro} {
    global lead_target lead_window fast_floor
    set slow [predicted $now $macro slow]
    set fast [predicted $now $macro fast]
    # Inside the window with the floor met, the distance to the target;
    # outside, ranked after every candidate inside by its distance to the
    # window.
    set miss [expr {abs($slow - $lead_target)}]
    if {$slow < [lindex $lead_window 0] || $slow > [lindex $lead_window 1] || $fast < $fast_floor} {
      set miss [expr {10.0 + max([lindex $lead_window 0] - $slow, $slow - [lindex $lead_window 1], $fast_floor - $fast, 0.0)}]
    }
    return $miss
  }
  set choices [dict create]
  foreach shorts {{} {B1} {B1 B1} {D1} {D2} {D1 B1} {D2 B1} {D1 D1} {D2 D1} {D2 D2} {D3} {D3 B1} {D3 D1}} {
    foreach macro $macros {
      set_trim $macro $shorts 4
    }
    estimate_parasitics -placement
    set now [leads_now]
    foreach macro $macros {
      set miss [miss_of $now $macro]
      if {![dict exists $choices $macro] || $miss < [lindex [dict get $choices $macro] 1]} {
        dict set choices $macro [list [list $shorts 4] $miss]
      }
    }
    puts "Lead ECO: trim {$shorts} measured"
  }
  foreach size {2 8} {
    dict for {macro choice} $choices {
      set_trim $macro [lindex $choice 0 0] $size
    }
    estimate_parasitics -placement
    set now [leads_now]
    foreach macro $macros {
      set miss [miss_of $now $macro]
      if {$miss < [lindex [dict get $choices $macro] 1]} {
        dict set choices $macro [list [list [lindex [dict get $choices $macro] 0 0] $size] $miss]
      }
    }
    puts "Lead ECO: buffer size $size measured"
  }
  dict for {macro choice} $choices {
    lassign [lindex $choice 0] shorts size
    set_trim $macro $shorts $size
  }
  estimate_parasitics -placement
  set now [leads_now]
  report_leads "Lead ECO, predicted" $now
  set outside 0
  foreach macro $macros {
    set slow [predicted $now $macro slow]
    if {$slow < [lindex $lead_window 0] || $slow > [lindex $lead_window 1] ||
        [predicted $now $macro fast] < $fast_floor} {
      incr outside
    }
  }
  puts "Lead ECO: $outside SRAMs predicted outside the window"

  set stream [open $::env(RESULTS_DIR)/$::env(ECO_CHOICE) w]
  puts $stream "# Written by eco_lead.tcl (role choose) from $::env(ECO_DB)."
  puts $stream [list set root_chain $root]
  puts $stream "set trims {"
  dict for {macro choice} $choices {
    puts $stream "  [list $macro [lindex $choice 0]]"
  }
  puts $stream "}"
  close $stream
  exit
}

# EDIT AND ROUTE
# The nets that an edit changed and the marked nets are routed again with
# the router's full iteration schedule, as in the closing stage.
proc finish_edit {label edit marked blockages} {
  set changed [legalize_edit $edit]
  set congestion_report $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUT)]_congestion.rpt
  set rerouted [reroute_edit $edit $congestion_report $marked]
  remove_blockages $blockages
  puts "$label: $changed new, resized or moved cells, $rerouted nets routed again, [llength $marked] of them for the input's router markers"
  set drc_report $::env(REPORTS_DIR)/$::env(ECO_DRC)
  set route_options {-droute_end_iter 64 -drc_report_iter_step 8}
  set unfinished $::env(RESULTS_DIR)/$::env(ECO_OUT).unfinished
  puts "$label detailed route: [route_detailed $drc_report $route_options $unfinished] markers"
  write_edit $label $::env(ECO_OUT) [check_antennas]
}

proc shift_gap {label} {
  lassign [::clock_arrival::measure clk] name pins clk_means
  lassign [::clock_arrival::measure reg_clk] name pins reg_means
  puts [format "%s: reg_clk registers arrive %.3f ns before clk's at slow, %.3f ns at fast (placement estimates)" $label \
    [expr {([dict get $clk_means slow] - [dict get $reg_means slow]) * 1e9}] \
    [expr {([dict get $clk_means fast] - [dict get $reg_means fast]) * 1e9}]]
}

# REPAIR
# Sizing on the extraction, stronger weak drivers, the electrical repair and
# hold, as in the ECO rounds.
if {$::env(ECO_LEAD_ROLE) eq "repair"} {
  read_extraction
  set label "Lead ECO repair"
  report_mode "$label input, func"
  report_electrical "$label input" 10
  set marked [marker_nets $::env(ECO_MARKERS)]
  set blockages [block_metal5_over_srams $marked]
  set edit [begin_edit]
  reconnect_marked_nets $marked
  size_on_extraction $label
  strengthen_weak_drivers $label lead_drive 100
  repair_electrical $label lead_headroom 10
  repair_hold 0.02 2 "" [list report_step "$label, hold"]
  finish_edit $label $edit $marked $blockages
  exit
}

# APPLY
if {$::env(ECO_LEAD_ROLE) ne "apply"} {
  error "unknown ECO_LEAD_ROLE $::env(ECO_LEAD_ROLE)"
}
source $::env(RESULTS_DIR)/$::env(ECO_CHOICE)
estimate_parasitics -placement
shift_gap "Lead ECO input"
set marked [marker_nets $::env(ECO_MARKERS)]
set blockages [block_metal5_over_srams $marked]
set edit [begin_edit]
reconnect_marked_nets $marked
puts "Lead ECO: [remove_branch_delays] delay buffers taken out of the SRAM branch root"
foreach port {clk reg_clk} {
  set_root_chain $port $root_chain
  puts "Lead ECO: root chain {$root_chain} on $port"
}
foreach {macro choice} $trims {
  lassign $choice shorts size
  set_trim $macro $shorts $size
  puts "Lead ECO: trim {$shorts} and sg13g2_buf_$size on the clock of $macro"
}
finish_edit "Lead ECO" $edit $marked $blockages
estimate_parasitics -placement
shift_gap "Lead ECO result"
