# ROUTE MEND ON THE ROUTED DATABASE
# The last stage before fill, for router markers that the closing and lead
# stages leave. Run B6's closing stage ended on one: net34519 crossed the
# VDD strap on Metal5 just inside the north edge of connection bank 0's
# upper SRAM, through all 64 router iterations of the closing stage and of
# its two diode passes. Its guides ran on Metal5 across the SRAM in the row
# of gcells that holds that strap, where Metal4 below is the macro's and a
# wire on either side of the strap has no way across it. The closing stage
# had reconnected the net and blocked Metal5 over the SRAMs before its
# incremental global route, and the net came back on the same guides: probes
# M1 to M3 on B6's closing database (Metal5 blocked with the SRAM typed as a
# core cell, as the stages do; region adjustments of 1.0 on Metal4 and
# Metal5 over the SRAMs; both layers blocked with the SRAM left a block)
# each gave the net exactly its old guides.
#
# Here each marked net therefore gets its guides rewritten by rule, and is
# routed again with the router's full iteration schedule. A Metal5 guide
# inside an SRAM's box moves to Metal3 in the channel beside the SRAM's
# nearer edge: the row of gcells that holds the edge and the row outside
# it. Metal4 guides that met it, at its ends, reach that channel instead:
# those over the SRAM are cut back to the channel, those beside it are
# lengthened to the channel, and via guides up to Metal5 become via guides
# from Metal3. The result is measured on its own extraction and kept only if
# it has fewer markers, no net over the antenna ratio, setup no worse than
# the input's by more than 5 ps and not negative where the input's was
# not, and no more slew or capacitance misses. Otherwise the input passes
# unchanged. An input with no marker passes unchanged.
source $::env(PROJECT_ROOT)/flow/scripts/eco_steps.tcl

set route_options {-droute_end_iter 64 -drc_report_iter_step 8}

if {![info exists ::env(ECO_MEND_ROLE)]} {
  set results $::env(RESULTS_DIR)
  set reports $::env(REPORTS_DIR)
  set input 5_6_lead.odb
  set output 5_7_mend.odb

  # The stage's result, dated now, as in the lead stage.
  proc keep_database {source target} {
    file copy -force $source $target
    file mtime $target [clock seconds]
  }

  # The router report that belongs to the input: that of the lead stage's
  # result if the lead stage kept one, else that of the database the
  # closing stage passed on.
  set input_report ""
  foreach {database report} {5_6_lead_repair.odb 5_6_lead_repair_drc.rpt
      5_6_lead_clock2.odb 5_6_lead_clock2_drc.rpt 5_6_lead_clock1.odb 5_6_lead_clock1_drc.rpt
      5_5_close_round.odb 5_5_close_drc.rpt 5_4_eco_round2.odb 5_4_eco_round2_drc.rpt
      5_4_eco_round1.odb 5_4_eco_round1_drc.rpt} {
    if {[file exists $results/$database] && ![catch {exec cmp -s $results/$database $results/$input}]} {
      set input_report $report
      break
    }
  }
  if {$input_report eq ""} {
    error "$input is none of the lead, closing or ECO rounds' databases, so its router report is not known"
  }
  set input_markers [marker_count $reports/$input_report]
  puts "Route mend input: $input ($input_report), $input_markers router markers"
  if {$input_markers == 0} {
    puts "Route mend result: no marker to mend, and the input passes unchanged"
    keep_database $results/$input $results/$output
    exit
  }

  set input_figures [measure $input 5_7_mend_input]
  puts "Route mend input: [describe $input_figures]"
  set candidate 5_7_mend_round.odb
  set report $reports/5_7_mend_drc.rpt
  file delete $results/$candidate
  run_session eco_mend.tcl [list ECO_MEND_ROLE route ECO_DB $input ECO_OUT $candidate \
    ECO_MARKERS $reports/$input_report ECO_DRC $report]
  diode_passes "Route mend" $candidate $report $route_options 10 3
  set figures [measure $candidate 5_7_mend_round]
  set markers [marker_count $report]
  set antenna_nets [antenna_count $candidate]
  puts "Route mend round: [describe $figures], $markers router markers, $antenna_nets nets over the antenna ratio"

  lassign $input_figures wns tns slews caps
  lassign $figures new_wns new_tns new_slews new_caps
  if {$markers >= $input_markers || $antenna_nets > 0 || $new_wns < $wns - 0.005 ||
      ($new_wns < 0 && $wns >= 0) || $new_slews > $slews || $new_caps > $caps} {
    puts "Route mend result: the round is not kept, and the input passes unchanged"
    keep_database $results/$input $results/$output
  } else {
    puts "Route mend result: the round is kept"
    keep_database $results/$candidate $results/$output
  }
  exit
}

if {$::env(ECO_MEND_ROLE) ne "route"} {
  error "unknown ECO_MEND_ROLE $::env(ECO_MEND_ROLE)"
}

# ROUTE SESSION
source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_DB) func
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set metal3 [$tech findLayer Metal3]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set gcell_y [[$block getGCellGrid] getGridY]
if {[llength $gcell_y] < 2} {
  error "the database has no gcell grid"
}
set srams {}
foreach inst [$block getInsts] {
  if {[is_sram $inst]} {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $srams] != 16} {
  error "[llength $srams] SRAMs found, not sixteen"
}

# The row of gcells, as {low high}, that holds the coordinate y.
proc gcell_row {y} {
  set rows $::gcell_y
  set low [lindex $rows 0]
  foreach high [lrange $rows 1 end] {
    if {$y >= $low && $y < $high} {
      return [list $low $high]
    }
    set low $high
  }
  error "y $y lies outside the gcell grid"
}

proc overlaps {a0 a1 b0 b1} {
  expr {$a0 < $b1 && $b0 < $a1}
}

# Rewrites one net's guides by the rule above; returns the count of Metal5
# guides moved.
proc reguide_off_srams {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
  }
  # Metal5 wire guides inside an SRAM, with the channel rows they move to.
  set moves {}
  set kept {}
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1 term
    set inside ""
    if {$layer eq "Metal5" && $via eq "Metal5"} {
      foreach sram $::srams {
        lassign $sram sx0 sy0 sx1 sy1
        if {[overlaps $x0 $x1 $sx0 $sx1] && $y0 >= $sy0 && $y1 <= $sy1} {
          set inside $sram
          break
        }
      }
    }
    if {$inside eq ""} {
      lappend kept $guide
      continue
    }
    lassign $inside sx0 sy0 sx1 sy1
    if {$y0 - $sy0 <= $sy1 - $y1} {
      lassign [gcell_row $sy0] low high
      set rows [list [expr {$low - ($high - $low)}] $high]
    } else {
      lassign [gcell_row $sy1] low high
      set rows [list $low [expr {$high + ($high - $low)}]]
    }
    lappend moves [list $x0 $y0 $x1 $y1 $rows $inside]
  }
  if {![llength $moves]} {
    return 0
  }
  set result {}
  foreach guide $kept {
    lassign $guide layer via x0 y0 x1 y1 term
    set touched ""
    if {$layer eq "Metal4"} {
      foreach move $moves {
        lassign $move mx0 my0 mx1 my1 rows sram
        if {$x0 >= $mx0 && $x1 <= $mx1 && [overlaps $y0 $y1 $my0 $my1]} {
          set touched $move
          break
        }
      }
    }
    if {$touched eq ""} {
      lappend result $guide
      continue
    }
    lassign $touched mx0 my0 mx1 my1 rows sram
    lassign $rows r0 r1
    lassign $sram sx0 sy0 sx1 sy1
    if {$via eq "Metal5"} {
      # a via up to the moved guide: now a via up from Metal3 in the channel
      lappend result [list Metal3 Metal4 $x0 $r0 $x1 $r1 0]
      continue
    }
    set new_y0 [expr {min($y0, $r0)}]
    set new_y1 [expr {max($y1, $r1)}]
    if {[overlaps $x0 $x1 $sx0 $sx1]} {
      # over the SRAM: only its part in the channel stays
      if {$r1 <= $sy0 + ($sy1 - $sy0) / 2} {
        set new_y1 [expr {min($new_y1, $r1)}]
      } else {
        set new_y0 [expr {max($new_y0, $r0)}]
      }
    }
    lappend result [list Metal4 Metal4 $x0 $new_y0 $x1 $new_y1 $term]
    lappend result [list Metal3 Metal4 $x0 $r0 $x1 $r1 0]
  }
  foreach move $moves {
    lassign $move mx0 my0 mx1 my1 rows
    lappend result [list Metal3 Metal3 $mx0 [lindex $rows 0] $mx1 [lindex $rows 1] 0]
  }
  $net clearGuides
  set tech [[ord::get_db] getTech]
  foreach guide [lsort -unique $result] {
    lassign $guide layer via x0 y0 x1 y1 term
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    set created [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0]
    if {$term} {
      $created setIsConnectedToTerm 1
    }
  }
  foreach move $moves {
    lassign $move mx0 my0 mx1 my1 rows
    puts [format "Route mend: %s, Metal5 guide %.1f to %.1f um at y %.1f to %.1f over an SRAM moved to Metal3 at y %.1f to %.1f" \
      [$net getName] [ord::dbu_to_microns $mx0] [ord::dbu_to_microns $mx1] [ord::dbu_to_microns $my0] \
      [ord::dbu_to_microns $my1] [ord::dbu_to_microns [lindex $rows 0]] [ord::dbu_to_microns [lindex $rows 1]]]
  }
  return [llength $moves]
}

set marked [marker_nets $::env(ECO_MARKERS)]
puts "Route mend: [llength $marked] nets of the router's markers: [join $marked {, }]"
set moved 0
foreach name $marked {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  incr moved [reguide_off_srams $net]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Route mend: $moved Metal5 guides moved off the SRAMs"
global_connect
set unfinished $::env(RESULTS_DIR)/$::env(ECO_OUT).unfinished
puts "Route mend detailed route: [route_detailed $::env(ECO_DRC) $route_options $unfinished] markers"
write_edit "Route mend" $::env(ECO_OUT) [check_antennas]
