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
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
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
