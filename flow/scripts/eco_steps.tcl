# SESSIONS
proc run_session {script environment} {
  foreach {name value} $environment {
    set ::env($name) $value
  }
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/flow/scripts/$script >@ stdout 2>@ stderr
}

# Extracts a database and measures it, each in a session of its own. Returns
# the functional setup slack and its total negative slack at the slow corner,
# and the counts of slew and capacitance misses.
proc measure {database tag} {
  run_session extract_spef.tcl [list EXTRACT_DB $database EXTRACT_TAG $tag]
  file delete $::env(RESULTS_DIR)/$tag.figures
  run_session eco_round.tcl [list ECO_ROLE measure ECO_DB $database ECO_SPEF $tag]
  set stream [open $::env(RESULTS_DIR)/$tag.figures]
  set figures [string trim [read $stream]]
  close $stream
  if {[llength $figures] != 4} {
    error "no figures read from $tag.figures"
  }
  foreach value $figures {
    if {![string is double -strict $value]} {
      error "unreadable figure '$value' in $tag.figures"
    }
  }
  return $figures
}

proc describe {figures} {
  lassign $figures wns tns slews caps
  format "setup %.3f ns, TNS %.1f ns, %d slew and %d capacitance misses" $wns $tns $slews $caps
}

proc marker_count {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  regexp -all -line {^violation type:} [exec cat $report]
}

proc antenna_count {database} {
  set stream [open $::env(RESULTS_DIR)/$database.antenna]
  set count [string trim [read $stream]]
  close $stream
  if {![string is integer -strict $count]} {
    error "no antenna count read from $database.antenna"
  }
  return $count
}

# SRAMS
# The repair sessions type the SRAM master as a core cell while they route,
# so isBlock is false for the SRAMs there. An SRAM is told by its master.
proc sram_master {} {
  set master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
  if {$master eq "NULL"} {
    error "no SRAM master RM_IHPSG13_1P_512x64_c2_bm_bist in the library"
  }
  return $master
}

proc is_sram {inst} {
  expr {[[$inst getMaster] getName] eq [[sram_master] getName]}
}

# NEW NAMES
# A new cell takes the first free index of its name, so that a stage can run
# on a database that holds cells of an earlier run of it. Run L1 stopped when
# eco_close_sram_1 existed already. The nets named after the cell are checked
# too.
proc new_name {base {net_suffix _net}} {
  set block [ord::get_db_block]
  if {![info exists ::name_index($base)]} {
    set ::name_index($base) 0
  }
  while {1} {
    set name ${base}_[incr ::name_index($base)]
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL" &&
        [$block findNet $name$net_suffix] eq "NULL"} {
      return $name
    }
  }
}

# PLACES
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  return [list $x $y]
}

proc distance {a b} {
  lassign $a xa ya
  lassign $b xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

# A cell that serves an SRAM pin goes 10 um below it (every SRAM pin lies on
# the bottom edge), which clears the halo. Legalization then finds the site.
proc place_beside {inst iterm} {
  lassign [pin_xy $iterm] x y
  if {[is_sram [$iterm getInst]]} {
    set y [expr {$y - [ord::microns_to_dbu 10.0]}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A buffer beside a driver's output takes over the driver's net, and the
# driver drives the buffer alone through a new short net.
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

# EXTRACTION
# Reading a SPEF changes the resizer's parasitics source, and the electrical
# repair then built its trees from global routes, which stopped it with
# RSZ-0074 on a net whose driver the sizing had changed (first try of E10).
# The placement estimate stays the source for changed nets.
proc read_extraction {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
  }
  est::set_parasitics_src placement
}

proc report_step {label mode} {
  report_mode "$label, $mode"
}

# Limits are judged as sign-off judges them, with the headroom that the
# repair margin asks for: the worst pin is the one with the least slack
# against its own limit.
proc report_electrical {label margin} {
  puts [format "%s: %d pins over the slew limit, %d over the capacitance limit; worst slew at %.1f%% and worst capacitance at %.1f%% of the limit (repair to %d%%)" \
    $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {100.0 * (1.0 - [sta::max_slew_check_slack_limit])}] \
    [expr {100.0 * (1.0 - [sta::max_capacitance_check_slack_limit])}] [expr {100 - $margin}]]
}

# SETUP BY SIZING ON THE EXTRACTION
# The resizer keeps a net's extracted values while only the cells on it
# change size, since the wire stays, but it takes the placement estimate for
# a net whose pins it swaps, splits or moves. In E9 the repair swapped pins
# on the worst path, read the estimate there and reported -0.052 ns for the
# block, while the path, once routed, was as slow as before (-0.455 ns).
# Sizing alone took E9's database to -0.173 ns, equal on estimates and on the
# extraction read again. The repair therefore sizes only, and reads the
# extraction again after each pass.
proc size_on_extraction {label} {
  # The setup pass sees func only, so it would resize the hold cells that
  # shift needs. In E2 it took the delay cell off scan_in[7] and the shift
  # pass put one back, 0.3 ns past the func bound.
  set hold_cells [get_cells -quiet hold*]
  set_dont_touch $hold_cells
  for {set pass 1} {$pass <= 3} {incr pass} {
    set wns [sta::worst_slack -max -corner slow]
    set tns [sta::total_negative_slack -max -corner slow]
    # Buffer removal needs a wire tree for the nets around the buffer, which
    # the extracted nets do not have. It stopped the repair with GRT-0703.
    repair_timing -setup -setup_margin 0.03 -repair_tns 100 -max_passes 10 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
    read_extraction
    report_mode "$label, sizing pass $pass on the extraction"
    if {[sta::worst_slack -max -corner slow] < $wns + 0.005 &&
        [sta::total_negative_slack -max -corner slow] <= 0.99 * $tns} {
      break
    }
  }
  unset_dont_touch $hold_cells
}

# WEAK DRIVERS
# The sizing works only on endpoints under its margin of 0.03 ns, so a path
# with a few tens of picoseconds of slack keeps its weak cells, and a
# different extraction can make it critical. Sign-off F9's worst path
# (+0.055 ns) ran through an sg13g2_buf_1 into 162 fF (0.84 ns of slew) and
# an sg13g2_inv_1 at fanout 6, both left as placement made them. Every driver
# with more than 0.45 ns of output slew at slow on a path with less than
# 0.1 ns of slack is made stronger. A buffer, an inverter or a register
# takes a larger size of its own function, two sizes up over 0.9 ns. Any
# other gate gets a buffer beside its output that drives the net's wire,
# since the sizing has already given it the largest size that paid (E9: an
# sg13g2_nand4_1 into 44 fF with 0.82 ns, F4: an sg13g2_xnor2_1 into 151 fF
# with 1.95 ns), and so does a register at its largest size. The
# margin of 0.1 ns is what the route took from a path in E10. Delay cells
# and hold buffers are left to the hold repair, clock nets to the tree and
# SRAM pins to the floorplan.
proc strengthen_weak_drivers {label name_base limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set drivers [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max 0.1] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= 0.45} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[is_sram $inst] || [string match hold* [$inst getName]]} continue
      if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
        dict set drivers $name $slew
      }
    }
  }

  set sized 0
  set buffered 0
  foreach {name slew} [lsort -real -decreasing -stride 2 -index 1 $drivers] {
    if {$sized + $buffered >= $limit} break
    set iterm [$block findITerm $name]
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set stronger ""
    if {[regexp {^sg13g2_(buf|inv|s?dfrbpq?)_\d+$} $master_name]} {
      set stronger [stronger_master $master_name]
      if {$stronger ne "" && $slew > 0.9 && [stronger_master [$stronger getName]] ne ""} {
        set stronger [stronger_master [$stronger getName]]
      }
    }
    if {$stronger ne ""} {
      $inst swapMaster $stronger
      incr sized
      puts [format "%s: %s from %s to %s (%.3f ns at slow)" $label [$inst getName] $master_name [$stronger getName] $slew]
    } elseif {![regexp {^sg13g2_(buf|inv)_} $master_name]} {
      set master [$db findMaster [expr {$slew > 1.2 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
      set net [$iterm getNet]
      buffer_after $iterm $master [new_name $name_base]
      incr buffered
      puts [format "%s: %s on %s (%.3f ns at slow) drives %s" $label [$master getName] $name $slew [$net getName]]
    }
  }
  puts "$label: $sized drivers sized up, $buffered buffered, on paths with less than 0.1 ns of slack"
}

# SRAM INPUTS
# The SRAMs' inputs allow 0.595 ns of slew at slow and 0.476 ns at typical.
# F4's typical miss of 0.4771 ns read 0.621 ns at slow, so the slow limit
# binds, here with a margin at 0.50 ns. The electrical repair left such pins
# over the limit, behind a sg13g2_nor2_1 and 31 fF (A_DIN[62] of connection
# bank 0 in E10) or a sg13g2_buf_8 460 um away (its A_REN in E11), and left
# them as they were when run again. A net with such a pin gets a sg13g2_buf_4
# beside its SRAM pins, which then hang on the buffer's output. The long wire
# ends at the buffer's input, where a cell allows 2.5 ns. Pins of the net
# within 120 um of one another share a buffer, which stands between them, or
# 10 um outside the macro's edge for a single pin. Tie nets are left to the
# local ties.
proc buffer_sram_inputs {label name_base threshold} {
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
      puts [format "%s: SRAM input %s at %.3f ns at slow" $label $name $slew]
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
      puts "$label: $name is a tie net and is left to the local ties"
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
      set buffer_name [new_name $name_base]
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
        set box [[$first getInst] getBBox]
        set step [ord::microns_to_dbu 10.0]
        set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? $y - $step : $y + $step}]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
      puts "$label: $buffer_name drives [llength $group] SRAM pins of $name"
    }
  }
  puts "$label: $added buffers beside SRAM inputs"
}

# ELECTRICAL REPAIR
# Timing counts a diode as a load. Nets that their diodes took over the
# fanout limit of eight were split by the repair with small buffers that took
# far loads: in E7 fanout40147 (sg13g2_buf_1) drove 0.67 pF once routed,
# with 2.88 ns of delay, and setup fell from -0.525 to -1.184 ns. The diodes
# of such nets are taken off while the repair runs, and each goes back to
# the net of the gate that it stands beside, on whichever side of a new
# buffer that gate now is. Every other net keeps its diodes, and its
# extracted values, which a net loses once its pins change.
#
# Scan enable and BIST enable are free for the repair, as for hold: held by
# case analysis, their nets are constant and the repair passes them by. In
# E10 the scan enable net36133 (sg13g2_buf_1, 0.42 pF, 540 um) left four
# scan-enable pins at 2.75 ns against 2.507, and was repaired only with the
# enables free.
proc repair_electrical {label name_base margin} {
  set block [ord::get_db_block]
  set detached {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes $iterm
      }
    }
    if {$loads <= 8 || ![llength $diodes]} continue
    foreach diode_pin $diodes {
      set xy [pin_xy $diode_pin]
      set gate ""
      set best_distance 1e18
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || $iterm in $diodes} continue
        set d [distance $xy [pin_xy $iterm]]
        if {$d < $best_distance} {
          set gate $iterm
          set best_distance $d
        }
      }
      if {$gate ne ""} {
        lappend detached $diode_pin $gate
      }
    }
  }
  foreach {diode_pin gate} $detached {
    $diode_pin disconnect
  }

  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins u_mbist.u_bist_en_buf/X]
  repair_design -slew_margin $margin -cap_margin $margin

  foreach {diode_pin gate} $detached {
    set net [$gate getNet]
    if {$net eq "NULL"} {
      error "the gate [[$gate getInst] getName] of a diode has lost its net"
    }
    $diode_pin connect $net
  }
  puts "$label: [expr {[llength $detached] / 2}] diodes taken off for the electrical repair and put back"
  repair_headroom $label $name_base $margin
  report_electrical "$label, electrical repair" $margin
}

# HEADROOM ON THE EXTRACTION
# The electrical repair builds its buffer trees on placement estimates, so a
# net whose routed wire is longer than its estimate keeps its violation.
# conn_entry_bank[328], the Q net of g_conn[2].u_bank.read_entry[72]
# (sg13g2_sdfrbpq_1, one load 700 um away), took 295 fF of wire when the
# antenna stage rerouted it (137.6 fF before) and read 296.5 of 300 fF at
# sign-off F9. A repair with a 10% margin on L2's database found it and left
# it as it was. The pin with the least headroom is therefore taken from the
# extraction, one at a time, until every pin keeps the margin: its net's
# driver takes the next size of its own function or, at its largest size,
# a buffer beside it. Once the worst pin is one that this cannot mend (a tie
# or an SRAM output), only the pins over the limit itself can be listed, and
# the step goes on with those.
proc repair_headroom {label name_base margin} {
  set db [ord::get_db]
  set sized 0
  set buffered 0
  foreach check {max_capacitance max_slew} {
    set passed {}
    for {set step 1} {$step <= 40} {incr step} {
      set headroom [expr {$check eq "max_slew" ? [sta::max_slew_check_slack_limit] : [sta::max_capacitance_check_slack_limit]}]
      if {$headroom >= $margin / 100.0} break
      set worst [worst_limit_pin $check $passed]
      if {$worst eq ""} break
      lassign $worst pin_name percent
      lappend passed $pin_name
      set iterm [db_iterm $pin_name]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || [$net getSigType] eq "CLOCK" || [is_sram [$driver getInst]] ||
          [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        puts [format "%s: %s at %.1f%% of its %s limit is left as it is" $label $pin_name $percent \
          [string range $check 4 end]]
        continue
      }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      set stronger [stronger_master $master_name]
      if {$stronger ne ""} {
        $inst swapMaster $stronger
        incr sized
        set action "[$inst getName] from $master_name to [$stronger getName]"
      } else {
        set name [new_name $name_base]
        buffer_after $driver [$db findMaster sg13g2_buf_8] $name
        incr buffered
        set action "$name after [$inst getName] ($master_name)"
      }
      puts [format "%s: %s at %.1f%% of its %s limit, %s" $label $pin_name $percent \
        [string range $check 4 end] $action]
    }
  }
  puts "$label: $sized drivers sized up and $buffered buffered for headroom"
}

# The pin with the least headroom, or the worst pin over the limit that is
# not among those passed, with its value in percent of its limit.
proc worst_limit_pin {check passed} {
  foreach option {{} -violators} {
    sta::redirect_string_begin
    report_check_types -$check -digits 4 {*}$option
    set text [sta::redirect_string_end]
    foreach {line pin_name limit value} [regexp -all -inline -line \
        {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \((?:MET|VIOLATED)\)$} $text] {
      if {$pin_name ni $passed && [string is double -strict $limit] && $limit > 0} {
        return [list $pin_name [expr {100.0 * $value / $limit}]]
      }
    }
  }
  return ""
}

# The next larger size of a cell's own function, or "" if there is none.
proc stronger_master {master_name} {
  if {![regexp {^(.*)_(\d+)$} $master_name -> base size]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger <= $size || "${base}_$larger" in $::env(DONT_USE_CELLS)} continue
    set master [[ord::get_db] findMaster ${base}_$larger]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}

# The timer's pin names carry bare brackets, which the database escapes in
# instance names.
proc db_iterm {pin_name} {
  set block [ord::get_db_block]
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  $inst findITerm [string range $pin_name [expr {$split + 1}] end]
}

# EDITS ON THE ROUTED DATABASE
# As in the global route stage, the SRAMs are plain cells with Metal4 blocked
# over them while nets are routed globally, and blocks again for
# legalization and detailed routing. An edit keeps each cell's master,
# location and orientation and each net's pins from before it.
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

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

proc begin_edit {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set edit [dict create cells $cells pins [net_pins] blockages [block_metal4_over_macros]]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  [sram_master] setType CORE
  global_route -start_incremental
  return $edit
}

# Cells that the edit left as they were are locked, so that only new,
# resized and moved cells move. Returns the count of those.
proc legalize_edit {edit} {
  set cells [dict get $edit cells]
  set locked {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed
    }
  }
  [sram_master] setType BLOCK
  detailed_placement
  [sram_master] setType CORE
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# A net whose pins changed, or that reaches a cell that was resized, moved or
# flipped, loses its wires, as do the further nets given, and is routed
# again. Returns the count of nets rerouted.
proc reroute_edit {edit congestion_report {more_nets {}}} {
  set block [ord::get_db_block]
  set cells [dict get $edit cells]
  set pins_before [dict get $edit pins]
  set nets $more_nets
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      set moved 0
      foreach pin $pins {
        set inst_name [lindex [split $pin /] 0]
        if {[dict get $cells $inst_name] ne [cell_state [$block findInst $inst_name]]} {
          set moved 1
          break
        }
      }
      if {!$moved} continue
    }
    lappend nets $name
  }
  set rerouted 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  unblock_metal4 [dict get $edit blockages]
  [sram_master] setType BLOCK
  check_placement -verbose
  global_connect
  return $rerouted
}

# NETS OF THE ROUTER'S MARKERS
# The signal nets named in a router report.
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

# A marked net whose wire is taken off and routed again on its old guides
# can keep its marker: in run B1 net35960 kept crossing from a Metal5 guide
# over an SRAM down to Metal4 inside the macro's edge, onto the SRAM's VSS
# pin, through 60 router iterations. Each marked net is therefore
# reconnected after the edit begins, so that the incremental global route
# takes it up as a changed net, and Metal5 is blocked over the SRAMs, as
# Metal4 already is, before that global route starts. The blockages come
# off before the detailed route.
proc block_metal5_over_srams {marked} {
  set block [ord::get_db_block]
  set metal5 [[[ord::get_db] getTech] findLayer Metal5]
  set blockages {}
  if {![llength $marked]} {
    return $blockages
  }
  foreach inst [$block getInsts] {
    if {![is_sram $inst]} continue
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $blockages
}

proc reconnect_marked_nets {marked} {
  set block [ord::get_db_block]
  foreach name $marked {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
  }
}

proc remove_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# DETAILED ROUTE
# Stored access points are removed for the reason given in the detailed
# route stage. Where the router stops, the database is kept for a look.
# Returns the count of markers.
proc route_detailed {report options unfinished} {
  foreach point [[ord::get_db_block] getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  if {[catch {detailed_route -output_drc $report {*}$options -verbose 1} message]} {
    write_db $unfinished
    error "detailed route stopped: $message"
  }
  global_connect
  return [marker_count $report]
}

# ANTENNAS
# A rerouted net can break the ratio again. Those nets get diodes as in the
# antenna stage, and the router runs once more. The diodes' own reroute can
# leave a net over the ratio (E9: 15 nets, then 1; E10: 23, then 2), so a
# second pass follows while any net is over it. In E9 one net was still over
# after one iteration, and F4 read it at 207.86 against 200, hence a margin
# of 10% and up to three passes. Each pass runs one iteration of the repair:
# on a detailed-routed database a second iteration legalizes the whole
# block, SRAMs typed as core cells included, and in run B2's closing ECO it
# stopped with DPL-0036 on nine SRAMs. Each pass runs in a session of its
# own (diode_pass.tcl): routed after an earlier route in one session, a pass
# doubled the router's markers (probes D1 to D3). Called from a stage's own
# session on a written database, with its count of nets over the ratio
# beside it; returns the count after the passes.
proc diode_passes {label database report options margin max_passes} {
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    if {[antenna_count $database] == 0} break
    run_session diode_pass.tcl [list DIODE_DB $database DIODE_OUT $database \
      DIODE_LABEL "$label, diode pass $pass" DIODE_REPORT $report \
      DIODE_OPTIONS $options DIODE_MARGIN $margin]
  }
  return [antenna_count $database]
}

# The database, with its count of nets over the antenna ratio beside it.
proc write_edit {label database antenna_nets} {
  check_placement -verbose
  lassign [placed_area] cell_count cell_area macro_area
  puts [format "%s: %d cells, %.0f um2 of standard cells, %d nets over the antenna ratio" \
    $label $cell_count $cell_area $antenna_nets]
  set stream [open $::env(RESULTS_DIR)/$database.antenna w]
  puts $stream $antenna_nets
  close $stream
  write_db $::env(RESULTS_DIR)/$database
}
