set design $::env(DESIGN_NAME)
set views $::env(RESULTS_DIR)/views
file mkdir $views

# ABSTRACT
if {$::env(VIEW) eq "lef"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # The chip top feeds the grid through the TopMetal1 taps on the north and
  # south edges, so an abstract without its supply pins is refused.
  set stream [open $views/$design.lef]
  set abstract [read $stream]
  close $stream
  foreach {net use} {VDD POWER VSS GROUND} {
    if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE $use ;" $abstract]} {
      error "$design.lef has no $net pin"
    }
  }
}

# PARASITICS
if {$::env(VIEW) eq "spef"} {
  set corner $::env(VIEW_CORNER)
  read_db $::env(RESULTS_DIR)/6_final.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # The kit's reference rules are nominal only. Sign-off takes 1.12 times
  # the extracted capacitance at the slow corner and 0.88 times at the fast
  # corner, the spread of the kit's other rule sets, and the views follow it.
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale

  # OpenRCX only reports that it has nothing to write, so a missing file
  # stops the stage here.
  set spef $views/${design}_$corner.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "extraction found no routed net in 6_final.odb"
  }
}

# TIMING VIEW
# Only this corner's libraries are read. With both corners loaded,
# write_timing_model gives the fast view the clock-to-output of the slow
# corner, which would hide hold misses at the chip top.
if {$::env(VIEW) eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  set mode $::env(VIEW_MODE)
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $views/${design}_$corner.spef
  report_parasitic_annotation

  # write_timing_model counts the clock port's driver into every arc, and the
  # chip top adds its own. The committed SDC sets sg13g2_buf_4 on all inputs
  # for sign-off, so set_driving_cell is made a no-op while it is read here.
  proc ::set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
    $views/${design}_${mode}_$corner.lib
}
