source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl

# NETLIST
read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)

# SYNTHESIS BUFFERS
# The two kit buffers carry the test and BIST case analysis, so they are kept
# while every buffer that ABC inserted is removed.
set_dont_touch [get_cells {u_tap.u_test_mode_buf u_mbist.u_bist_en_buf}]
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

lassign [placed_area] cell_count cell_area macro_area
puts [format "Synthesized netlist without ABC buffers: %d cells, %.0f um2 of standard cells, %.0f um2 of macros" \
  $cell_count $cell_area $macro_area]

# TIE CELLS
repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex [get_lib_pins sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex [get_lib_pins sg13g2_tiehi/L_HI] 0]

# SHARED TIE CELLS
# The tie placer gives every tied pin its own tie cell. Runs of eight
# neighbouring pins share the first one's tie instead. Each of the 128 capture
# registers in a channel otherwise drew its reset tie from outside, and those
# single-load nets took a fifth of the channel's tracks.
proc share_ties {tied} {
  set removed 0
  for {set first 0} {$first < [llength $tied]} {incr first 8} {
    set kept_net [lindex $tied $first 3]
    foreach pin [lrange $tied [expr {$first + 1}] [expr {$first + 7}]] {
      lassign $pin key iterm tie net
      $iterm disconnect
      $iterm connect $kept_net
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  return $removed
}

proc compare_bits {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x eq "" || $y eq ""} {
      return [expr {$x eq "" ? -1 : 1}]
    }
    if {$x != $y} {
      return [expr {$x < $y ? -1 : 1}]
    }
  }
  return 0
}

# The SRAMs' bit masks and delay pins are tied high and share ties in pin
# order along the macro edge.
set block [ord::get_db_block]
set removed_ties 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set tied {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"} {
        lappend tied [list [[[$iterm getMTerm] getBBox] xMin] $iterm [$driver getInst] $net]
      }
    }
  }
  incr removed_ties [share_ties [lsort -integer -index 0 $tied]]
}

# Registers without a reset have RESET_B tied high and share ties in bit
# order, since the placer keeps a register's bits together.
set registers [dict create]
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} continue
  set tie ""
  set load ""
  foreach iterm $iterms {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
      set tie [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
      set load $iterm
    }
  }
  if {$tie eq "" || $load eq ""} continue
  set name [[$load getInst] getName]
  dict lappend registers [regsub -all {\d+} $name #] [list [regexp -all -inline {\d+} $name] $load $tie $net]
}
dict for {register tied} $registers {
  incr removed_ties [share_ties [lsort -command compare_bits $tied]]
}
puts "Tie-high pins share their tie cells: $removed_ties fewer ties"
lassign [placed_area] cell_count cell_area macro_area
puts [format "With tie cells: %d cells, %.0f um2 of standard cells" $cell_count $cell_area]

# OUTLINE
# The core holds cells and macros at the target utilization. The die is the
# core plus a margin on every side, with width to height as DIE_ASPECT.
set site_width 0.48
set row_height 3.78
set margin $::env(CORE_MARGIN)
set aspect $::env(DIE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION_TARGET)}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set core_rows [expr {int(round(($die_height - 2.0 * $margin) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_sites [expr {int(round(($aspect * $die_height - 2.0 * $margin) / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The tool snaps the core to whole rows and sites, so the tiles are laid out
# from the core it made rather than from the requested one.
set core_box [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core_box xMin]]
set core_y0 [ord::dbu_to_microns [$core_box yMin]]
set core_x1 [ord::dbu_to_microns [$core_box xMax]]
set core_rows [expr {int(floor(([ord::dbu_to_microns [$core_box yMax]] - $core_y0) / $row_height + 1e-6))}]

# ROUTING TRACKS
# Metal1 to Metal5 follow the cell grid (0.48 um sites, 0.42 um row tracks),
# which the platform's own track pattern misses.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM TILES
# Each bank is a tile of two macros facing across a channel: the lower one
# mirrored (MX) so that its pin edge faces up, the upper one R0. The pin edges
# lie on row boundaries so that the channel holds whole rows.
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram_master_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]
set sram_rows [expr {$sram_height / $row_height}]
lassign $::env(SRAM_HALO) halo_x halo_y

# Rows from the core's south edge: the first pin edge, then one tile pitch per
# tile. Back-to-back macros of adjacent tiles keep about two rows apart.
set first_edge [expr {int(ceil($sram_rows))}]
set pair_rows [expr {int(ceil(2.0 * $sram_rows)) + 1}]
set channel_rows [expr {int(floor(($core_rows - $first_edge - 3 * $pair_rows - int(ceil($sram_rows))) / 4.0))}]
set tile_pitch [expr {$channel_rows + $pair_rows}]
set channel_height [expr {$channel_rows * $row_height}]
puts [format "Channels %d rows (%.2f um), tile pitch %d rows" $channel_rows $channel_height $tile_pitch]
if {$channel_rows < 12} {
  error "channels of $channel_rows rows leave no room for the read capture registers"
}

# The tile columns stand near the west and east core edges with the logic
# field between them. With both columns at the east side, every bank's
# traffic crossed the field's one edge beside the macros, and global routing
# overflowed there by a third. Between each column and the core edge a
# corridor lets the channels empty at both ends: Metal4 over
# the macros is taken by their supply pins, so wires reach the Metal5 tracks
# over the macros only from outside them. The key and verdict pins reach the
# field the same way.
set corridor $::env(SRAM_CORRIDOR)
set west_x [expr {ceil(($core_x0 + $corridor) / $site_width) * $site_width}]
set east_x [expr {floor(($core_x1 - $corridor - $sram_width) / $site_width) * $site_width}]

# Rule tables 0 and 1 take the south row and 2 and 3 the north row. The
# connection banks take the middle rows, next to the tracker.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp {^g_(rule|conn)\\?\[(\d)\\?\]\.u_bank\.u_sram_(lo|hi)\.u_macro$} $name -> kind bank half]} {
    error "SRAM $name is not in a rule or connection bank"
  }
  set column [expr {$bank % 2}]
  if {$kind eq "rule"} {
    set row [expr {$bank < 2 ? 0 : 3}]
  } else {
    set row [expr {1 + $bank / 2}]
  }
  set pin_edge [expr {$core_y0 + ($first_edge + $row * $tile_pitch) * $row_height}]
  set x [expr {$column == 0 ? $west_x : $east_x}]
  if {$half eq "lo"} {
    place_macro -macro_name $name -location [list $x [expr {$pin_edge - $sram_height}]] -orientation MX -exact
  } else {
    place_macro -macro_name $name -location [list $x [expr {$pin_edge + $channel_height}]] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  error "found $placed of the 16 SRAM macros"
}

# KEEP-OUTS
# Rows are cut around every macro: a halo on the pin edges keeps the pin
# escapes clear, and the column gap is left without rows.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# CORRIDORS
odb::dbBlockage_create $block [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $core_y0] \
  [ord::microns_to_dbu $west_x] [[$block getCoreArea] yMax]
odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$east_x + $sram_width}]] [ord::microns_to_dbu $core_y0] \
  [ord::microns_to_dbu $core_x1] [[$block getCoreArea] yMax]

# CHANNEL BLOCKAGES
# Each channel keeps only the two rows of read capture registers along each
# pin edge. Logic that the placer spread into the channels joined them across
# the macros, and the global router found almost no vertical capacity there.
# The middle rows stay free of logic, and global placement makes the
# blockages soft once the logic is placed.
set capture_rows 2
for {set tile 0} {$tile < 4} {incr tile} {
  set pin_edge [expr {$core_y0 + ($first_edge + $tile * $tile_pitch) * $row_height}]
  set y0 [expr {$pin_edge + $halo_y + $capture_rows * $row_height}]
  set y1 [expr {$pin_edge + $channel_height - $halo_y - $capture_rows * $row_height}]
  foreach x [list $west_x $east_x] {
    odb::dbBlockage_create $block [ord::microns_to_dbu $x] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu [expr {$x + $sram_width}]] [ord::microns_to_dbu $y1]
  }
}

# PIN SIDES
constrain_pin_sides
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -corner_avoidance 20

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
