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


# A repair stage must not leave setup worse than it found it, by more than a
# tolerance of 20 ps unless the stage gives its own. On R11 the
# ECO's router rerouted an untouched net along a 927 um detour (60 um
# before) and func setup fell from -0.458 to -5.257 ns (run E1). The stage
# then stops, and its database stays under the name it was written to.
proc check_setup_kept {stage before after {tolerance 0.02}} {
  if {$after < $before - $tolerance} {
    error [format "%s left func setup at %.3f ns, worse than %.3f ns before it" $stage $after $before]
  }
}

# Extracts a written database and judges it in sessions of their own;
# returns its functional setup slack at the slow corner.
proc judge_database {database tag label} {
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_TAG) $tag
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/flow/scripts/extract_spef.tcl >@ stdout 2>@ stderr
  set ::env(JUDGE_DB) $database
  set ::env(JUDGE_TAG) $tag
  set ::env(JUDGE_LABEL) $label
  file delete $::env(RESULTS_DIR)/$tag.wns
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/flow/scripts/judge.tcl >@ stdout 2>@ stderr
  set stream [open $::env(RESULTS_DIR)/$tag.wns]
  set slack [string trim [read $stream]]
  close $stream
  if {![string is double -strict $slack]} {
    error "$label: no setup slack read from $tag.wns"
  }
  return $slack
}
