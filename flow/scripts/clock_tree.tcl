source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
source $::env(PROJECT_ROOT)/scripts/sram_clock_offset.tcl

if {[file exists $::env(RESULTS_DIR)/3_6_scan_stitch.odb]} {
  open_stage 3_6_scan_stitch.odb
} else {
  open_stage 3_5_place_dp.odb
}
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM CLOCK PINS
# The tree builder would put the macros on a macro tree balanced with the
# registers, and it ignores clock latency set on pins. The SRAM clock pins
# are therefore taken off the core clock here and get a branch of their own
# once the register trees are built.
set core_clock [[$block findBTerm clk] getNet]
set macros {}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  foreach name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne $core_clock} {
      error "[$inst getName]/$name is not on the core clock"
    }
    $iterm disconnect
    lappend sram_pins $iterm
  }
}
puts "[llength $sram_pins] SRAM clock pins taken off the core clock"

# CHANNEL TAPS
# The macros block Metal2 and Metal4 over their whole area, so no wire
# crosses a tile column north or south. A register tree that joins two
# channels of one column is routed around the column's end: in run B3 one
# branch of the tree stepped between the channels of connection bank 0,
# connection bank 2 and rule bank 2 six times, and at global route the
# read registers of three banks were clocked up to 3.3 ns after the field's
# mean (runs C7 and C8). The registers of
# each channel therefore hang on a tap buffer at the channel's field end,
# and the tree builder, which takes each tap as a sink of the core tree,
# builds a tree below each tap within its channel. Registers in the edge
# strips and the field stay on the core tree, whose wires cross the columns
# only east and west, on Metal3 and Metal5.
proc channel_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set columns {west {} east {}}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set side [expr {[$box xMax] < $middle ? "west" : "east"}]
    dict lappend columns $side [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
  set inset [ord::microns_to_dbu 20]
  set regions {}
  dict for {side boxes} $columns {
    if {[llength $boxes] % 2} {
      error "the $side column has [llength $boxes] macros, not whole tiles"
    }
    set boxes [lsort -integer -index 0 $boxes]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    for {set index 0} {$index < [llength $boxes]} {incr index 2} {
      set y0 [lindex $boxes $index 1]
      set y1 [lindex $boxes [expr {$index + 1}] 0]
      set tap_x [expr {$side eq "west" ? $x1 - $inset : $x0 + $inset}]
      lappend regions [list ${side}_[expr {$index / 2}] $x0 $y0 $x1 $y1 $tap_x [expr {($y0 + $y1) / 2}]]
    }
  }
  return $regions
}

proc in_region {inst region} {
  lassign $region name x0 y0 x1 y1
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc insert_channel_taps {clock_net master} {
  set block [ord::get_db_block]
  set taps 0
  foreach region [channel_regions] {
    lassign $region name x0 y0 x1 y1 tap_x tap_y
    set moved {}
    foreach iterm [$clock_net getITerms] {
      if {![$iterm isOutputSignal] && [in_region [$iterm getInst] $region]} {
        lappend moved $iterm
      }
    }
    if {![llength $moved]} continue
    set inst [odb::dbInst_create $block $master clock_channel_tap_$name]
    set net [odb::dbNet_create $block clock_channel_tap_${name}_clk]
    $net setSigType CLOCK
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $clock_net
    [$inst findITerm X] connect $net
    set master_width [[$inst getMaster] getWidth]
    set master_height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$tap_x - $master_width / 2}] [expr {$tap_y - $master_height / 2}]
    $inst setPlacementStatus PLACED
    puts "Channel tap $name: [llength $moved] clock pins"
    incr taps
  }
  if {$taps == 0} {
    error "no register clock pin lies in a channel"
  }
}

insert_channel_taps $core_clock [$db findMaster sg13g2_buf_16]

# REGISTER TREES
# Liberty allows a fanout of 8 on every net, clock nets included, so leaf
# clusters hold at most 8 sinks. The clock gates land on the tree builder's
# macro tree, which gets the same cluster size.
repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -distance_between_buffers 100 \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# ROOT DELAYS
proc mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means slow] * 1e9}]
}
proc delay_root {port name master} {
  global block
  set net [[$block findBTerm $port] getNet]
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SRAM CLOCK BRANCH
# A balanced tree from the clock pin: a trunk through the channel of
# connection bank 0 to the middle of the logic field, a spine there that
# splits twice to the four channel rows, a run from the spine to each tile
# column, and there one buffer for each tile under its clock pins and one for
# each macro.
set buffer_master [$db findMaster sg13g2_buf_16]
set macro_buffer_master [$db findMaster sg13g2_buf_4]
set repeater_pitch 600.0
set branch_cells {}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc clock_buffer {name master x y input} {
  global block branch_cells
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[dbu $x] - $width / 2}] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend branch_cells $inst
  return $output
}

# Repeaters go at equal steps along an L-shaped path, horizontal first, and
# the buffer at its end is returned.
proc clock_run {name master input x0 y0 x1 y1} {
  global repeater_pitch
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $repeater_pitch)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    set run_x [expr {abs($x1 - $x0)}]
    if {$along <= $run_x} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run_x)}]
    }
    set net [clock_buffer ${name}_$step $master $x $y $net]
  }
  return $net
}

# Tiles are found from the placed macros: the two macros of a tile share the
# x of their clock pins and face each other across the channel.
set tiles {}
foreach inst $macros {
  set box [[$inst findITerm A_CLK] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend tiles [format %.2f $x] [list $y $inst]
}
set channels {}
set columns [lsort -real [dict keys $tiles]]
dict for {x members} $tiles {
  set members [lsort -real -index 0 $members]
  for {set index 0} {$index < [llength $members]} {incr index 2} {
    lassign [lindex $members $index] y_low low
    lassign [lindex $members [expr {$index + 1}]] y_high high
    set centre [format %.2f [expr {($y_low + $y_high) / 2.0}]]
    dict lappend channels $centre [list $x $low $y_low $high $y_high]
  }
}
set channel_ys [lsort -real [dict keys $channels]]
if {[llength $columns] != 2 || [llength $channel_ys] != 4} {
  error "expected two tile columns and four channels, found [llength $columns] and [llength $channel_ys]"
}
set core [$block getCoreArea]
set field_x0 [$core xMin]
set field_x1 [$core xMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
    set field_x0 [expr {max($field_x0, [$box xMax])}]
  } else {
    set field_x1 [expr {min($field_x1, [$box xMin])}]
  }
}
set field_x [expr {round([ord::dbu_to_microns [expr {($field_x0 + $field_x1) / 2}]])}]
set spine_y [expr {([lindex $channel_ys 1] + [lindex $channel_ys 2]) / 2.0}]

# Trunk from the clock pin to the spine
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + 5.0}]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set trunk_input_buffer [clock_buffer sram_clock_root_buffer $buffer_master $pin_x $pin_y $core_clock]
set spine [clock_run sram_clock_trunk $buffer_master $trunk_input_buffer $pin_x $pin_y $field_x $spine_y]

# Spine to the four channel mouths, in two equal splits
set mouths {}
foreach half {0 1} {
  set pair [lrange $channel_ys [expr {2 * $half}] [expr {2 * $half + 1}]]
  set half_y [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
  set half_net [clock_run sram_clock_half$half $buffer_master $spine $field_x $spine_y $field_x $half_y]
  foreach channel_y $pair {
    set index [lsearch $channel_ys $channel_y]
    lappend mouths $channel_y [clock_run sram_clock_mouth$index $buffer_master $half_net $field_x $half_y $field_x $channel_y]
  }
}

# Channel runs, tile buffers and macro buffers
foreach {channel_y mouth} $mouths {
  set index [lsearch $channel_ys $channel_y]
  foreach tile [dict get $channels $channel_y] {
    lassign $tile x low y_low high y_high
    set column [lsearch $columns $x]
    set run [clock_run sram_clock_channel${index}_$column $buffer_master $mouth $field_x $channel_y $x $channel_y]
    set tile_net [clock_buffer sram_clock_tile${index}_$column $buffer_master $x $channel_y $run]
    foreach {inst y} [list $low $y_low $high $y_high] {
      set row_y [expr {$y < $channel_y ? $y + 10.0 : $y - 14.0}]
      set name sram_clock_[string map {\\ "" [ "" ] "" . _} [$inst getName]]
      set macro_net [clock_buffer $name $macro_buffer_master $x $row_y $tile_net]
      foreach pin {A_CLK A_BIST_CLK} {
        [$inst findITerm $pin] connect $macro_net
      }
    }
  }
}
global_connect
puts "SRAM clock branch: [llength $branch_cells] buffers"

# OFFSET
# The SRAM clock pins lead their launching registers by 1.0 to 1.2 ns at the
# slow corner, which covers the macros' input hold. The branch is built
# short, buffers are added at its root while the mean lead is over 1.2 ns,
# and the size of the last one is then chosen for a lead nearest 1.15 ns,
# which keeps the fast corner above 0.45 ns. A branch that is already too
# long gets the register tree delayed at its root instead.
estimate_parasitics -placement
proc slow_offset {} {
  set offsets {}
  foreach row [sram_clock_offsets] {
    lassign $row pin corner sram mean
    if {$corner eq "slow"} {
      lappend offsets [expr {$mean - $sram}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}
set offset [slow_offset]
puts [format "SRAM clock lead at the slow corner: %.3f ns before delay" $offset]
set delayed 0
while {$offset < 1.05 && $delayed < 10} {
  delay_root clk clk_register_delay_$delayed [$db findMaster sg13g2_buf_4]
  set branch_input [[$block findInst sram_clock_root_buffer] findITerm A]
  $branch_input disconnect
  $branch_input connect $core_clock
  incr delayed
  estimate_parasitics -placement
  set offset [slow_offset]
}
if {$offset < 1.0} {
  error [format "the SRAM clock branch is too slow: lead %.3f ns with %d register delay cells" $offset $delayed]
}

set head [$block findInst sram_clock_root_buffer]
set added 0
while {$offset > 1.2 && $added < 20} {
  set net [clock_buffer sram_clock_delay_$added $macro_buffer_master $pin_x $pin_y $core_clock]
  [$head findITerm A] disconnect
  [$head findITerm A] connect $net
  set head [$block findInst sram_clock_delay_$added]
  incr added
  estimate_parasitics -placement
  set offset [slow_offset]
}
if {$added > 0} {
  set best {}
  foreach size {1 2 4 8 16} {
    $head swapMaster [$db findMaster sg13g2_buf_$size]
    estimate_parasitics -placement
    set offset [slow_offset]
    if {$offset >= 1.0 && $offset <= 1.2 && ($best eq "" || abs($offset - 1.15) < abs([lindex $best 1] - 1.15))} {
      set best [list $size $offset]
    }
  }
  if {$best eq ""} {
    error "no delay buffer size brings the SRAM clock lead within 1.0 to 1.2 ns"
  }
  $head swapMaster [$db findMaster sg13g2_buf_[lindex $best 0]]
  estimate_parasitics -placement
  set offset [slow_offset]
}
global_connect
puts [format "SRAM clock lead at the slow corner: %.3f ns with %d delay buffers" $offset $added]
report_sram_clock_offsets [sram_clock_offsets]

# REGISTER PORT CLOCK
# In shift mode clk and reg_clk come from one tester waveform and are timed
# together, while the tree builder balances each clock alone. The reg_clk
# tree is therefore delayed at its root until its registers' mean arrival
# matches the core clock's at the slow corner, which keeps the crossings
# between the two out of hold repair.
set gap [expr {[mean_arrival clk] - [mean_arrival reg_clk]}]
puts [format "reg_clk arrives %.3f ns before clk at the slow corner" $gap]
set added 0
foreach {master step} {sg13g2_dlygate4sd3_1 0.8 sg13g2_buf_2 0.08} {
  while {$gap > $step && $added < 40} {
    delay_root reg_clk reg_clk_delay_$added [$db findMaster $master]
    incr added
    estimate_parasitics -placement
    set gap [expr {[mean_arrival clk] - [mean_arrival reg_clk]}]
  }
}
puts [format "reg_clk arrives %.3f ns before clk with %d delay cells" $gap $added]


# LEGALIZATION
detailed_placement
check_placement -verbose

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again with
# the tree marked as built. Setup is repaired in the functional mode: the
# implementation constraints leave scan enable free, and its paths into the
# register port, which no mode times, would take over the repair.
set ::clock_tree_built 1
proc report_mode {mode} {
  puts [format "After repair, %s constraints: setup %.3f ns (TNS %.3f), hold %.3f ns at slow, %.3f ns at fast" $mode \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}

read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 4
report_mode func

repair_hold 0.05 8 placement report_mode

gather_port_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY PINS OF NEW CELLS
global_connect
lassign [placed_area] cell_count cell_area macro_area
puts [format "Clock tree: %d cells, %.0f um2 of standard cells" $cell_count $cell_area]
write_db $::env(RESULTS_DIR)/4_1_cts.odb

# The grid check comes after the database is written, so that a failing
# check leaves it for inspection. The stage still fails.
check_power_grid -net VDD
check_power_grid -net VSS
