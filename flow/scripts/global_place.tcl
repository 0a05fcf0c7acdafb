source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
open_stage 2_3_power_grid.odb

# KEPT BUFFER INPUTS
# The nets into the two kept kit buffers are kept as well. Timing-driven
# placement otherwise tries to buffer them and stops on the kept load
# (RSZ-3006). Scan replacement, which reconnects the registers, runs before.
set_dont_touch [get_nets -of_objects [get_pins {u_tap.u_test_mode_buf/A u_mbist.u_bist_en_buf/A}]]

# PORT BUFFERS
buffer_ports

# CAPTURE ROWS
# The capture rows are closed to the placer as well, so that the rest of the
# logic stays in the logic field. They open again for the capture registers.
set block [ord::get_db_block]
set row_height [ord::microns_to_dbu 3.78]
set halo [ord::microns_to_dbu [lindex $::env(SRAM_HALO) 1]]
set capture_blockages {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] + $halo}]
  } else {
    set y0 [expr {[$box yMin] - $halo - 2 * $row_height}]
  }
  lappend capture_blockages [odb::dbBlockage_create $block [$box xMin] $y0 [$box xMax] [expr {$y0 + 2 * $row_height}]]
}

# PLACEMENT WITHOUT PINS
global_placement -skip_io -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# PINS
constrain_pin_sides
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -corner_avoidance 20
place_west_pins

# PLACEMENT
set placement_options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options
foreach blockage $capture_blockages {
  odb::dbBlockage_destroy $blockage
}

# The channel middles turn soft once the logic is placed, so that repair and
# clock buffers on the east-west wires can be legalized where they stand.
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

# READ CAPTURE REGISTERS
# Every SRAM output goes straight to its capture register, and the read path
# leaves well under a nanosecond past the access time. Buffers that timing
# driven placement put on the outputs are taken out, and each capture
# register is moved under its output pin, in the two channel rows past the
# pin-edge halo, alternating rows. Detailed placement legalizes it there.
# Fences were tried first: the legalizer crashed on them, and without cell
# padding it had not finished after 40 minutes.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Chains of buffers are taken out one level at a time.
for {set level 0} {$level < 8} {incr level} {
  set output_buffers {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [string match "sg13g2_buf_*" [[[$load getInst] getMaster] getName]]} {
          lappend output_buffers [[$load getInst] getName]
        }
      }
    }
  }
  if {[llength $output_buffers] == 0} break
  remove_buffers {*}$output_buffers
}

foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set rows [list [expr {[$box yMax] + $halo}] [expr {[$box yMax] + $halo + $row_height}]]
  } else {
    set rows [list [expr {[$box yMin] - $halo - $row_height}] [expr {[$box yMin] - $halo - 2 * $row_height}]]
  }
  set captures {}
  foreach iterm [$macro getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        lappend captures [list [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] $inst]
      }
    }
  }
  set index 0
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture x inst
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [lindex $rows [expr {$index % 2}]]
    incr index
  }
  puts "[$macro getName]: $index capture registers under the output pins"
}

gather_port_cells

# CONSTRAINT CHECK
# Every endpoint must be constrained and every register clocked. The reset
# pins are left out of the input-delay check because they are asynchronous
# and bounded by a maximum delay instead.
check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops -generated_clocks \
  > $::env(REPORTS_DIR)/3_3_check_setup.rpt
set problems [string trim [exec cat $::env(REPORTS_DIR)/3_3_check_setup.rpt]]
if {$problems ne ""} {
  error "constraint check failed:\n$problems"
}

write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
