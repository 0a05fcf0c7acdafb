# Shared by the ECO and antenna stages.

# EXTRACTION
# In a session of its own (see extract_spef.tcl), and each corner's SPEF is
# read into that corner only.
proc extract_corners {database tag} {
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_TAG) $tag
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/flow/scripts/extract_spef.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${tag}_$corner.spef
  }
}

proc report_mode {label} {
  puts [format "%s: setup %.3f ns (TNS %.3f), hold %.3f ns at slow, %.3f ns at fast" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}
proc report_limits {label} {
  puts [format "%s: %d pins over the slew limit, %d over the capacitance limit" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

