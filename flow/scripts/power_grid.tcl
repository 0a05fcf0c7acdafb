source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
open_stage 2_2_scan.odb

# SUPPLY NETS
# The SRAM's array supply joins the core supply. The two kit buffers that the
# constraints name stay do-not-touch, which global_connect would skip.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
set kept_buffers [get_cells {u_tap.u_test_mode_buf u_mbist.u_bist_en_buf}]
unset_dont_touch $kept_buffers
global_connect
set_dont_touch $kept_buffers
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCHES
# TopMetal1 takes 10% and Metal5 8.3% of each layer per rail. TopMetal1
# straps come in VDD and VSS pairs 2 um apart, and the pair pitch divides each
# fifth of the die width into whole pitches, so that a pair stands centred on
# every segment centre, where the supply taps go.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set segment [expr {$die_width / 5.0}]
set top_pitch [expr {round($segment / round($segment / 112.0) / 0.01) * 0.01}]
set top_width [expr {round($top_pitch * 0.10 / 0.02) * 0.02}]
set top_spacing 2.0
set top_offset [expr {$segment / 2.0 - ($top_width + $top_spacing) / 2.0 - $core_x0}]
set top_offset [expr {round(fmod($top_offset, $top_pitch) / 0.005) * 0.005}]
# Each Metal5 strap is centred on a rail of its own net. The rails stand
# 3.78 um apart and alternate, so a pitch of 14 rails puts the VSS strap,
# seven rails after the VDD strap, on a VSS rail. The rails on either side of
# a strap then stay 1.37 um clear of it with their via pads. With a pitch of
# 50.4 um the straps drifted across the rails: a rail's via stack stood
# 0.11 um from a strap of the other net (Metal5 space, M5.b), or under a
# strap of its own net, where its TopVia1 cuts and the strap's overlapped
# (TopVia1 size, TV1.a); run F1 counted 717 and 2,471 of these.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set metal5_pitch [expr {14 * $row_height}]
set metal5_width 4.2
set metal5_spacing [expr {$metal5_pitch / 2.0 - $metal5_width}]
puts [format "TopMetal1 straps %.2f um at %.2f um, Metal5 straps %.2f um at %.2f um" \
  $top_width $top_pitch $metal5_width $metal5_pitch]

# CORE GRID
# Metal1 rails feed the cells from TopMetal1 through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 GRID
# The Metal5 straps run parallel to the rails, which pdngen's channel repair
# takes for missing straps in a grid that also holds the rails, so they form
# a grid of their own over the whole core, macros included.
define_pdn_grid -name metal5 -voltage_domains CORE -starts_with POWER
# pdngen's offset puts the first strap's centre above the core's lower edge,
# where the lowest rail lies; the first VDD rail is one row higher or lower.
set core_y0 [[$block getCoreArea] yMin]
set first_row [lindex [lsort -command {apply {{a b} {
  expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]] 0]
# A row in orientation R0 has VSS along its lower edge, one in MX has VDD.
if {[$first_row getOrient] eq "R0"} {
  set vdd_rail_offset $row_height
} else {
  set vdd_rail_offset 0.0
}
set vdd_rail_offset [expr {$vdd_rail_offset + \
  [ord::dbu_to_microns [expr {[lindex [$first_row getOrigin] 1] - $core_y0}]] + 2 * $row_height}]
add_pdn_stripe -grid metal5 -layer Metal5 -width $metal5_width -spacing $metal5_spacing \
  -pitch $metal5_pitch -offset $vdd_rail_offset -starts_with POWER
add_pdn_connect -grid metal5 -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros' supply pins run upright on Metal4. The Metal5 straps that cross
# them are joined to every stripe of the same net.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen -dont_add_pins

# STACKS UNDER THE METAL5 STRAPS
# Every Metal5 strap outside the macros must lie centred on a rail of its own
# net. The core grid's via stack from that rail to TopMetal1 then ends inside
# the strap, whose own TopVia1 array joins it to TopMetal1, so the stack's
# TopVia1 cuts are removed and only the strap's remain.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set half_die [expr {[$die dx] / 2}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rail_centres {}
  set strap_spans {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set centre [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {[$wire getTechLayer] eq $metal1} {
        dict set rail_centres $centre 1
      } elseif {[$wire getTechLayer] eq $metal5 && [$wire getDX] > $half_die} {
        lappend strap_spans [list [$wire yMin] [$wire yMax]]
      }
    }
  }
  set misplaced {}
  foreach span $strap_spans {
    set centre [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
    if {![dict exists $rail_centres $centre]} {
      lappend misplaced [format %.3f [ord::dbu_to_microns $centre]]
    }
  }
  if {[llength $strap_spans] == 0 || [llength $misplaced] > 0} {
    error "$net_name: [llength $strap_spans] Metal5 straps, not centred on a $net_name rail at y = $misplaced"
  }
  set removed 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getBlockVia]
      if {$via eq "NULL" || [$via getTopLayer] ne $top_layer} continue
      foreach span $strap_spans {
        if {[$wire yMin] > [lindex $span 0] && [$wire yMax] < [lindex $span 1]} {
          odb::dbSBox_destroy $wire
          incr removed
          break
        }
      }
    }
  }
  puts "$net_name: [llength $strap_spans] Metal5 straps on $net_name rails, TopVia1 of $removed rail stacks under them removed"
}

# SUPPLY TAPS
# Each rail is fed at five points along the north edge and five along the
# south edge, on the TopMetal1 strap nearest each segment centre. A tap is a
# pin shape over the strap's last 10 um before the die edge.
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set sources [open $::env(REPORTS_DIR)/2_3_supply_sources.toml w]
puts $sources {[power]}
foreach net_name {VDD VSS} {
  set points {}
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $top_layer || [$wire isVia]} continue
      if {[$wire yMin] > [$die yMin] || [$wire yMax] < [$die yMax]} continue
      lappend straps [list [$wire xMin] [$wire xMax]]
    }
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  for {set index 0} {$index < 5} {incr index} {
    set centre [ord::microns_to_dbu [expr {($index + 0.5) * $segment}]]
    set nearest [lindex [lsort -integer -index 0 [lmap strap $straps {
      list [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $centre)}] {*}$strap
    }]] 0]
    lassign $nearest distance x0 x1
    foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + [ord::microns_to_dbu 10.0]}] \
                          [expr {[$die yMax] - [ord::microns_to_dbu 10.0]}] [$die yMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_layer $x0 $y0 $x1 $y1
      $bpin setPlacementStatus FIRM
      lappend points [format {["TopMetal1", %.2f, %.2f]} \
        [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
    }
    puts [format "%s tap %d at x = %.2f um, %.2f um from the segment centre" $net_name $index \
      [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns $distance]]
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

# CHECKS
# Cells are not placed yet, so only the grid and the macros are checked here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(RESULTS_DIR)/2_3_power_grid.odb
