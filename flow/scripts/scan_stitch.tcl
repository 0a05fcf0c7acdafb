source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
open_stage 3_5_place_dp.odb

# The nets into the two kept kit buffers are released while the chains are
# stitched through their drivers, and kept again before the database is saved.
set kept_nets [get_nets -of_objects [get_pins {u_tap.u_test_mode_buf/A u_mbist.u_bist_en_buf/A}]]
unset_dont_touch $kept_nets

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8

# NET TRACING
# Both follow a net back through buffers. The clock trace also passes
# inverters and clock gates, and counts inversions so that a falling-edge
# flop shows up.
proc signal_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] == 0 || $inversions % 2} {
        return ""
      }
      return [[lindex $ports 0] getName]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# SCAN FLOPS
# Every flop with a scan input goes on a chain. Scan replacement left the TAP
# domain without scan twins, so a scan flop on any clock but clk or reg_clk,
# or on a falling edge, is an error. Each flop still holds its own Q on SCD,
# through whatever buffer the placement repair put there, and that net
# becomes the flop's scan output, so the repaired branch is kept.
set flops {}
set scan_tap {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set name [$inst getName]
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain ni {clk reg_clk}} {
    error "scan flop $name is not clocked on a rising edge of clk or reg_clk"
  }
  if {[signal_source [[$inst findITerm SCE] getNet]] ne "scan_en"} {
    error "scan enable of $name does not come from scan_en"
  }
  set hold_net [[$inst findITerm SCD] getNet]
  if {[signal_source $hold_net] ne $name} {
    error "scan input of $name does not hold its own Q, so the chains are stitched already"
  }
  dict set scan_tap $name $hold_net
  set box [$inst getBBox]
  dict set flops $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $domain]
}
set flop_count [dict size $flops]
puts "Scan flops: $flop_count"

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is always followed on its chain by the second
# stage, which is the only load of its Q. No chain then ends on a first stage,
# where the scan output would become a second load.
set second_stage {}
dict for {name info} $flops {
  if {![regexp {sync[^.]*\.meta\$} $name]} continue
  set loads {}
  foreach iterm [[[[$block findInst $name] findITerm Q] getNet] getITerms] {
    set load [[$iterm getInst] getName]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops $load]} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1} {
    error "synchronizer first stage $name feeds [llength $loads] flops"
  }
  if {[lindex [dict get $flops [lindex $loads 0]] 2] ne [lindex $info 2]} {
    error "synchronizer stages $name and $loads are in different domains"
  }
  if {[dict get $scan_tap $name] ne [[[$block findInst $name] findITerm Q] getNet]} {
    error "synchronizer first stage $name reaches its scan input through a buffer"
  }
  dict set second_stage $name [lindex $loads 0]
}
puts "Synchronizer pairs kept together: [dict size $second_stage]"

# ORDERING UNITS
# A unit is one flop or one synchronizer pair, placed at its centre.
set units {}
set paired {}
dict for {first second} $second_stage {
  dict set paired $second 1
}
dict for {name info} $flops {
  if {[dict exists $paired $name]} continue
  lassign $info x y domain
  set members [list $name]
  if {[dict exists $second_stage $name]} {
    lassign [dict get $flops [dict get $second_stage $name]] x2 y2
    set x [expr {($x + $x2) / 2}]
    set y [expr {($y + $y2) / 2}]
    lappend members [dict get $second_stage $name]
  }
  lappend units [list $members $x $y $domain]
}

proc path_length {points} {
  set length 0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    set previous $point
  }
  return $length
}

# Serpentine through a group of units: bands across the given axis, each
# band taken in alternate directions. The band height minimizes the length
# of a serpentine through evenly spread points.
proc serpentine {group axis descending} {
  if {[llength $group] < 2} {
    return $group
  }
  set primary [expr {$axis eq "y" ? 2 : 1}]
  set secondary [expr {$axis eq "y" ? 1 : 2}]
  set low_primary [lindex [lsort -integer -index $primary $group] 0 $primary]
  set high_primary [lindex [lsort -integer -index $primary $group] end $primary]
  set low_secondary [lindex [lsort -integer -index $secondary $group] 0 $secondary]
  set high_secondary [lindex [lsort -integer -index $secondary $group] end $secondary]
  set extent [expr {max(1, $high_primary - $low_primary)}]
  set width [expr {max(1, $high_secondary - $low_secondary)}]
  set band [expr {max(3780, int(sqrt(3.0 * $extent * $width / [llength $group])))}]
  set keyed {}
  foreach unit $group {
    set index [expr {([lindex $unit $primary] - $low_primary) / $band}]
    set across [lindex $unit $secondary]
    lappend keyed [list $index [expr {$index % 2 ? -$across : $across}] $unit]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return [expr {$descending ? [lreverse $order] : $order}]
}

# Two-opt within a window, on a sequence whose ends are fixed. A segment is
# reversed only inside one block, so each clock domain stays contiguous.
proc improve_order {sequence blocks window} {
  set count [llength $sequence]
  set xs {}
  set ys {}
  foreach unit $sequence {
    lappend xs [lindex $unit 1]
    lappend ys [lindex $unit 2]
  }
  for {set pass 0} {$pass < 40} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 2} {incr i} {
      set block [lindex $blocks $i]
      set ax [lindex $xs [expr {$i - 1}]]
      set ay [lindex $ys [expr {$i - 1}]]
      set bx [lindex $xs $i]
      set by [lindex $ys $i]
      set last [expr {min($count - 2, $i + $window)}]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        if {[lindex $blocks $j] != $block} break
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs [expr {$j + 1}]]
        set dy [lindex $ys [expr {$j + 1}]]
        set delta [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)
                         - abs($ax - $bx) - abs($ay - $by) - abs($cx - $dx) - abs($cy - $dy)}]
        if {$delta < 0} {
          set sequence [lreplace $sequence $i $j {*}[lreverse [lrange $sequence $i $j]]]
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set bx [lindex $xs $i]
          set by [lindex $ys $i]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $sequence
}

# A scan pin stands in a sequence as a unit with no flops.
proc pin_point {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list {} [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# STRIPS
# The clk units are cut into eight strips of equal flop count from west to
# east, so every chain starts and ends at the south edge under its strip. A
# chain climbs one half of its strip and comes down the other. The reg_clk
# flops go together into the chain whose strip holds their centre, after the
# first clk flop of that chain, so the run has a lockup latch at each end and
# every scan input and scan output meets a clk flop. The scan pins are timed
# against clk: a run at the start of the chain left its scan input to meet a
# reg_clk flop only through the crossing bound, after clk's latency (run F2).
set clk_units [lsort -integer -index 1 [lsearch -all -inline -index 3 $units clk]]
set reg_units [lsearch -all -inline -index 3 $units reg_clk]
set reg_flops 0
set reg_x 0
foreach unit $reg_units {
  incr reg_flops [llength [lindex $unit 0]]
  set reg_x [expr {$reg_x + [lindex $unit 1]}]
}

proc cut_strips {units targets} {
  set strips {}
  set strip {}
  set filled 0
  foreach unit $units {
    lappend strip $unit
    incr filled [llength [lindex $unit 0]]
    if {[llength $strips] < [llength $targets] - 1 && $filled >= [lindex $targets [llength $strips]]} {
      lappend strips $strip
      set strip {}
      set filled 0
    }
  }
  lappend strips $strip
  return $strips
}

set targets {}
for {set strip 0} {$strip < $chain_count} {incr strip} {
  lappend targets [expr {$flop_count / $chain_count + ($strip < $flop_count % $chain_count)}]
}
set host -1
if {$reg_flops > 0} {
  set reg_x [expr {$reg_x / [llength $reg_units]}]
  set strips [cut_strips $clk_units $targets]
  set host 0
  for {set strip 0} {$strip < $chain_count} {incr strip} {
    if {[llength [lindex $strips $strip]] && [lindex $strips $strip 0 1] <= $reg_x} {
      set host $strip
    }
  }
  lset targets $host [expr {[lindex $targets $host] - $reg_flops}]
}
set strips [cut_strips $clk_units $targets]

# Strips go to chains in the order of their scan pins along the edge.
set pin_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [pin_point $block "scan_in\[$chain\]"]
  set output [pin_point $block "scan_out\[$chain\]"]
  lappend pin_order [list $chain [expr {[lindex $input 1] + [lindex $output 1]}]]
}
set strip_chain {}
foreach item [lsort -integer -index 1 $pin_order] {
  lappend strip_chain [lindex $item 0]
}

# ORDER
# Each chain is seeded with every choice of leg and of the reg_clk run's
# direction, the shortest seed is kept and then improved by two-opt.
set chains {}
set seed_total 0
set final_total 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set chain [lindex $strip_chain $strip]
  set input [pin_point $block "scan_in\[$chain\]"]
  set output [pin_point $block "scan_out\[$chain\]"]
  set group [lsort -integer -index 1 [lindex $strips $strip]]
  set half [expr {[llength $group] / 2}]
  set west [lrange $group 0 [expr {$half - 1}]]
  set east [lrange $group $half end]
  set legs [list [concat [serpentine $west y 0] [serpentine $east y 1]] \
                 [concat [serpentine $east y 0] [serpentine $west y 1]]]
  set runs [list {}]
  if {$strip == $host} {
    set run [serpentine $reg_units x 0]
    set runs [list $run [lreverse $run]]
  }
  set best {}
  foreach run $runs {
    foreach leg $legs {
      # The chain's first unit stays a single clk flop ahead of the run.
      set lead {}
      if {[llength $run]} {
        set first [lsearch -exact -all [lmap unit $leg {llength [lindex $unit 0]}] 1]
        if {![llength $first]} {
          error "chain $chain has no single clk flop to lead the reg_clk run"
        }
        set first [lindex $first 0]
        set lead [list [lindex $leg $first]]
        set leg [lreplace $leg $first $first]
      }
      set sequence [concat [list $input] $lead $run $leg [list $output]]
      set length [path_length [lmap unit $sequence {lrange $unit 1 2}]]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $sequence [llength $lead] [llength $run]]
      }
    }
  }
  lassign $best length sequence lead_length run_length
  set blocks [concat 0 [lrepeat $lead_length 4] [lrepeat $run_length 1] \
    [lrepeat [expr {[llength $sequence] - $lead_length - $run_length - 2}] 2] 3]
  set sequence [improve_order $sequence $blocks 50]
  set seed_total [expr {$seed_total + $length}]
  set final_total [expr {$final_total + [path_length [lmap unit $sequence {lrange $unit 1 2}]]}]

  # A chain should not start on a synchronizer either, so a leading pair
  # changes places with the next unit of its block.
  set sequence [lrange $sequence 1 end-1]
  if {[llength [lindex $sequence 0 0]] > 1 && [llength $sequence] > 1 && [lindex $sequence 1 3] eq [lindex $sequence 0 3]} {
    set sequence [lreplace $sequence 0 1 [lindex $sequence 1] [lindex $sequence 0]]
  }
  set members {}
  foreach unit $sequence {
    lappend members {*}[lindex $unit 0]
  }
  dict set chains $chain $members
}
puts [format "Scan wire estimate: %.0f um seeded, %.0f um after two-opt" \
  [ord::dbu_to_microns $seed_total] [ord::dbu_to_microns $final_total]]

# STITCHING
# Each chain enters through a buffer at its scan_in pin, runs SCD to Q from
# flop to flop, and leaves through a buffer that replaces the tie cell on its
# scan_out pin. Where the chain changes clock domain a sg13g2_dllrq_1 is put
# in, its GATE_N on the launching flop's clock, so it is transparent while
# that clock is low and holds the launched bit past the capturing edge.
set buffer_master [$db findMaster sg13g2_buf_1]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set core [$block getCoreArea]
set new_insts {}
set latches {}
set scan_load {}
dict for {chain members} $chains {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $input_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_input_$chain"]
  [$buffer findITerm A] connect $input_net
  set previous_net [odb::dbNet_create $block "scan_input_${chain}_out"]
  [$buffer findITerm X] connect $previous_net
  lappend new_insts [list $buffer [lrange [pin_point $block "scan_in\[$chain\]"] 1 2]]

  # The pin that takes each flop's Q as scan data is kept, for isolation.
  set previous_flop ""
  set latch_index 0
  foreach name $members {
    set inst [$block findInst $name]
    if {$previous_flop ne "" && [lindex [dict get $flops $previous_flop] 2] ne [lindex [dict get $flops $name] 2]} {
      set latch_name "scan_lockup_${chain}_$latch_index"
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      set tie [odb::dbInst_create $block $tie_master "${latch_name}_tie"]
      set tie_net [odb::dbNet_create $block "${latch_name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[[$block findInst $previous_flop] findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      dict set scan_load $previous_flop [$latch findITerm D]
      set previous_net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $previous_net
      set where [lrange [dict get $flops $previous_flop] 0 1]
      lappend new_insts [list $latch $where] [list $tie $where]
      lappend latches [list $latch_name $chain [lindex [dict get $flops $previous_flop] 2] $previous_flop $name]
      set previous_flop ""
      incr latch_index
    }
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous_net
    if {$previous_flop ne ""} {
      dict set scan_load $previous_flop $scan_input
    }
    set previous_net [dict get $scan_tap $name]
    set previous_flop $name
  }

  # The tie cell that held scan_out low goes.
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set ties {}
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tielo* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    lappend ties $tie
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_output_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $output_net
  dict set scan_load $previous_flop [$buffer findITerm A]
  lappend new_insts [list $buffer [lrange [pin_point $block "scan_out\[$chain\]"] 1 2]]
}

# PLACEMENT OF NEW CELLS
# New cells start at their flop or pin, pulled inside the core, and the
# detailed placer finds them legal sites nearby.
proc place_near {inst where core} {
  lassign $where x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach item $new_insts {
  place_near {*}$item $core
}

# SCAN BRANCH ISOLATION
# The scan wire to the next element loads the net it leaves from. Where the
# driver of that net has under 1 ns of setup slack, a buffer beside it takes
# the scan branch instead: left bare, the branch cost 0.11 ns on the worst
# setup path. A synchronizer's first stage keeps its bare Q, which must feed
# nothing but the second stage.
estimate_parasitics -placement
set critical {}
dict for {name load} $scan_load {
  if {[dict exists $second_stage $name]} continue
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set driver_pin [get_pins -of_objects [get_cells [$driver getName]] -filter "name == [[$iterm getMTerm] getName]"]
      if {[get_property $driver_pin slack_max] < 1.0} {
        lappend critical $driver $load
      }
    }
  }
}
set isolated 0
foreach {driver load} $critical {
  set buffer [odb::dbInst_create $block $buffer_master "scan_isolate_$isolated"]
  set branch [odb::dbNet_create $block "scan_isolate_${isolated}_out"]
  [$buffer findITerm A] connect [$load getNet]
  $load disconnect
  [$buffer findITerm X] connect $branch
  $load connect $branch
  set box [$driver getBBox]
  place_near $buffer [list [$box xMin] [$box yMin]] $core
  incr isolated
}
puts "Scan branches isolated by a buffer: $isolated"
detailed_placement
check_placement -verbose
puts "Placement is legal after stitching."

# SUPPLY PINS OF NEW CELLS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# CHAIN CHECK
# Every chain is traced back from its scan_out pin through the netlist, not
# from the lists above: each scan flop must be on exactly one chain, every
# change of domain must pass a lockup latch of the launching clock, and the
# lengths must agree within 2%.
set report [open $::env(REPORTS_DIR)/3_6_scan_stitch.rpt w]
puts $report [format "%-6s %6s %8s  %-50s %-50s" chain flops latches first last]
set visited {}
set lengths {}
set problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set name [signal_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set order {}
  set latch_count 0
  set pending_latch ""
  set later_domain ""
  while {$name ne "" && [$block findInst $name] ne "NULL" && [llength $order] <= $flop_count + 16} {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $flops $name]} {
      set domain [clock_root [[$inst findITerm CLK] getNet]]
      if {$later_domain ne "" && $domain ne $later_domain} {
        if {$pending_latch eq ""} {
          lappend problems "chain $chain: $name ($domain) to the $later_domain domain without a lockup latch"
        } elseif {[clock_root [[$pending_latch findITerm GATE_N] getNet]] ne $domain} {
          lappend problems "chain $chain: lockup latch [$pending_latch getName] is not clocked by the launching domain $domain"
        }
      } elseif {$pending_latch ne ""} {
        lappend problems "chain $chain: lockup latch [$pending_latch getName] within one domain"
      }
      if {[dict exists $visited $name]} {
        lappend problems "$name is on chains [dict get $visited $name] and $chain"
      }
      dict set visited $name $chain
      set order [linsert $order 0 $name]
      set later_domain $domain
      set pending_latch ""
      set name [signal_source [[$inst findITerm SCD] getNet]]
    } elseif {$master eq "sg13g2_dllrq_1"} {
      incr latch_count
      set pending_latch $inst
      set name [signal_source [[$inst findITerm D] getNet]]
    } else {
      lappend problems "chain $chain: $name ($master) on the scan path"
      break
    }
  }
  if {$name ne "scan_in\[$chain\]"} {
    lappend problems "chain $chain does not lead back to scan_in\[$chain\] (stops at '$name')"
  }
  if {[dict exists $second_stage [lindex $order end]]} {
    lappend problems "chain $chain ends on the synchronizer first stage [lindex $order end]"
  }
  lappend lengths [llength $order]
  puts $report [format "%-6d %6d %8d  %-50s %-50s" $chain [llength $order] $latch_count [lindex $order 0] [lindex $order end]]
}
set missing [expr {$flop_count - [dict size $visited]}]
if {$missing} {
  lappend problems "$missing scan flops are on no chain"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / max(1, $longest)}]
if {$spread > 2.0} {
  lappend problems [format "chain lengths %d to %d differ by %.2f%%, over 2%%" $shortest $longest $spread]
}
puts $report [format "Chains hold %d of %d scan flops, lengths %d to %d (spread %.2f%%), lockup latches: %d." \
  [dict size $visited] $flop_count $shortest $longest $spread [llength $latches]]
foreach latch $latches {
  lassign $latch latch_name chain domain launch capture
  puts $report "Lockup latch $latch_name on chain $chain, GATE_N on $domain, after $launch, before $capture"
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_6_scan_stitch.rpt]
if {[llength $problems]} {
  error "scan chain check failed:\n[join $problems \n]"
}

set_dont_touch $kept_nets
write_db $::env(RESULTS_DIR)/3_6_scan_stitch.odb
