# LIBRARIES
proc read_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
}

# STAGE START
# Every stage after the floorplan reopens the previous database with the
# libraries, the constraints of one mode and the platform's wire parasitics.
# The database keeps no don't-use list, so each stage sets it again.
proc open_stage {database {mode flow}} {
  read_libraries
  read_db $::env(RESULTS_DIR)/$database
  read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
  set_wire_parasitics
  set_dont_use $::env(DONT_USE_CELLS)
}

# WIRE PARASITICS
# The platform's layer values give Metal5 0.086 fF/um. Fitted to the
# extraction of run R9 over 22,794 routed nets longer than 50 um, Metal5
# carries 0.207 fF/um at the slow corner, since most of it runs over the
# macros' Metal4 obstruction, and Metal4 0.231. With the platform's values the
# long buses to the tiles were 2 ns short at sign-off while the global-route
# estimate showed them met. The fitted capacitances are set for each corner,
# with sign-off's spread of 1.12 and 0.88 on the extraction rules, and their
# average weighted by routed length is the placement estimate. Resistances
# stay the platform's, restated because each command sets both values.
proc set_wire_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set layers {
    Metal2 2.53519e-3 1.906e-4
    Metal3 1.54329e-3 2.212e-4
    Metal4 6.31424e-4 2.314e-4
    Metal5 6.84051e-4 2.070e-4
  }
  set average 2.132e-4
  foreach {corner scale} {slow 1.0 fast 0.7857} {
    foreach {layer resistance capacitance} $layers {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259e-3 -capacitance [expr {$average * $scale}]
    set_wire_rc -corner $corner -clock -resistance 2.48603e-3 -capacitance [expr {$average * $scale}]
  }
}

# METAL4 OVER THE MACROS
# Metal4 over a macro is nine tenths supply pins. The global router still
# counted the gaps as capacity and ran buses between channels of one column
# straight over the macros, where they overflowed. Every stage that routes
# globally (global route, its repair, the ECO and the antenna rounds) blocks
# Metal4 over each macro while it does, so that such wires turn in the logic
# field, and takes the blockages away before the detailed router runs.
proc block_metal4_over_macros {} {
  set block [ord::get_db_block]
  set metal4 [[[ord::get_db] getTech] findLayer Metal4]
  set blockages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block $metal4 \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $blockages] != 16} {
    error "Metal4 blocked over [llength $blockages] macros, not the sixteen SRAMs"
  }
  return $blockages
}

proc unblock_metal4 {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# AREA
# Returns the count and area of standard cells and the area of macros.
proc placed_area {} {
  set count 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr count
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $count $cell_area $macro_area]
}

# PIN SIDES
# Key and verdict links face the switch on the west edge, with the core clock
# and reset. The register port, TAP and scan pins go south under the logic
# field, which lies between the two tile columns. The clock and reset pins
# face the channel of connection bank 0, so that their trunks cross the west
# column where cells can be placed. The pin placer keeps no constraint in the
# database, so every stage that places pins sets them.
proc constrain_pin_sides {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set field_x0 [$core xMin]
  set field_x1 [$core xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $centre} {
      set field_x0 [expr {max($field_x0, [$box xMax])}]
    } else {
      set field_x1 [expr {min($field_x1, [$box xMin])}]
    }
    switch -regexp -- [$inst getName] {
      {^g_conn\\?\[0\\?\]\.u_bank\.u_sram_lo} { set channel_y0 [$box yMax] }
      {^g_conn\\?\[0\\?\]\.u_bank\.u_sram_hi} { set channel_y1 [$box yMin] }
    }
  }
  set halo [ord::microns_to_dbu [lindex $::env(SRAM_HALO) 1]]
  set clock_pins [get_ports {clk rst_n}]
  set west_pins [get_ports {key_valid key_data[*] key_ready verdict_valid verdict_data[*] verdict_ready}]
  set south_pins [get_ports {reg_* tap_* scan_*}]
  set_io_pin_constraint -pin_names $clock_pins -region [format "left:%.2f-%.2f" \
    [ord::dbu_to_microns [expr {$channel_y0 + $halo}]] [ord::dbu_to_microns [expr {$channel_y1 - $halo}]]]
  set_io_pin_constraint -pin_names $west_pins -region left:*
  set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.2f-%.2f" \
    [expr {[ord::dbu_to_microns $field_x0] + 20.0}] [expr {[ord::dbu_to_microns $field_x1] - 40.0}]]
}

# WEST PINS ON METAL5
# Only Metal5 crosses the west tile column, so the key and verdict pins are
# put on Metal5 and spread along the whole west edge. Their wires then run
# straight over the macros instead of crowding into the channel of connection
# bank 0, which faced the pins that the pin placer had bunched there. Each pin
# takes the free Metal5 track nearest its share of the edge, over a west
# column macro and clear of the supply straps, in the order of the cells that
# it connects to. Tracks over the channels are left to the channels' own
# east-west wiring.
proc place_west_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set track [ord::microns_to_dbu 0.42]
  set clearance [ord::microns_to_dbu 0.63]
  set macro_margin [ord::microns_to_dbu 2.0]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]

  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$box xMax] > $centre} continue
    lappend spans [list [expr {[$box yMin] + $macro_margin}] [expr {[$box yMax] - $macro_margin}]]
  }

  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
        lappend straps [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
      }
    }
  }
  set free_tracks {}
  for {set y [expr {[$core yMin] / $track * $track}]} {$y < [$core yMax]} {incr y $track} {
    set allowed 0
    foreach span $spans {
      if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
        set allowed 1
        break
      }
    }
    foreach strap $straps {
      if {$y >= [lindex $strap 0] && $y <= [lindex $strap 1]} {
        set allowed 0
        break
      }
    }
    if {$allowed} {
      lappend free_tracks $y
    }
  }

  set ports {}
  foreach port [get_ports {key_valid key_data[*] key_ready verdict_valid verdict_data[*] verdict_ready}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set y_sum 0
    set count 0
    foreach iterm [[$bterm getNet] getITerms] {
      set box [[$iterm getInst] getBBox]
      incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    lappend ports [list [$bterm getName] [expr {$count ? $y_sum / $count : 0}]]
  }
  set ports [lsort -integer -index 1 $ports]

  set slot_count [llength $ports]
  set track_count [llength $free_tracks]
  set used -1
  for {set index 0} {$index < $slot_count} {incr index} {
    set slot [expr {max($used + 1, int(($index + 0.5) * $track_count / $slot_count))}]
    set used $slot
    set y [ord::dbu_to_microns [lindex $free_tracks $slot]]
    place_pin -pin_name [lindex $ports $index 0] -layer Metal5 \
      -location [list 0.36 $y] -pin_size {0.72 0.2} -force_to_die_boundary
  }
  puts [format "West pins: %d on Metal5 over %d free tracks" $slot_count $track_count]
}

# PORT CELLS
# Hold repair puts its delay cells on a port net halfway between the pin and
# the port buffer, which on the west edge is over the macros, and they were
# legalized into the nearest channel. Every buffer and delay cell in a
# single-load chain from a west port is moved onto the chain's first other
# cell, and the next legalization sets it beside that cell.
proc gather_port_cells {} {
  set block [ord::get_db_block]
  set moved 0
  foreach port [get_ports {key_valid key_data[*] key_ready verdict_valid verdict_data[*] verdict_ready}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set chain {}
    set anchor {}
    while {$anchor eq {}} {
      set others {}
      foreach iterm [$net getITerms] {
        if {[lsearch -exact $chain [$iterm getInst]] < 0} {
          lappend others $iterm
        }
      }
      if {[llength $others] != 1} {
        set anchor [lindex $chain end]
        set chain [lrange $chain 0 end-1]
        break
      }
      set inst [[lindex $others 0] getInst]
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set anchor $inst
        break
      }
      lappend chain $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set next [$iterm getNet]
        }
      }
      set net $next
    }
    if {$anchor eq {}} continue
    lassign [$anchor getLocation] x y
    foreach inst $chain {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "Port cells moved: $moved"
}

# HOLD REPAIR
# Hold is repaired with scan enable and BIST enable set free, and then with
# the shift constraints. Test mode stays held: every mode holds it, and left
# free it times the TAP register through the reset bypass into both domains,
# where the repair stops at its do-not-touch buffer. A second read of
# constraints keeps the first one's case analysis and exceptions, so those
# that shift does not set are taken off by hand. The parasitics are estimated
# again after the read (placement or global_routing), or left as they are
# after an extraction.
proc repair_hold {margin max_buffer_percent parasitics report} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins u_mbist.u_bist_en_buf/X]
  repair_timing -hold -hold_margin $margin -max_buffer_percent $max_buffer_percent
  {*}$report flow

  foreach {launch capture} {clk reg_clk reg_clk clk} {
    unset_path_exceptions -from [get_clocks $launch] -to [get_clocks $capture]
    unset_path_exceptions -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
  read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc
  set_propagated_clock [all_clocks]
  if {$parasitics ne ""} {
    estimate_parasitics -$parasitics
  }
  repair_timing -hold -hold_margin $margin -max_buffer_percent $max_buffer_percent
  {*}$report shift
}
