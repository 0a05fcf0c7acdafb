# EXTRACTION
# OpenRCX with the kit's rules, the cut resistances of the sign-off
# extraction, and its spread of the nominal rules: 1.12 times the
# capacitance at the slow corner and 0.88 times at the fast corner, with
# the resistance left nominal, as the sign-off command writes its SPEF.
# Writes RESULTS_DIR/EXTRACT_TAG_slow.spef and _fast.spef from EXTRACT_DB.
#
# It runs in a session of its own: the extraction reorders every net's
# wires, and the detailed router then refuses them as non-orthogonal
# (DRT-1010), so a session that routes afterwards must not extract.
read_db $::env(RESULTS_DIR)/$::env(EXTRACT_DB)
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# adjust_rc scales the extracted values, not the last adjusted ones, so each
# corner takes its own factor.
foreach {corner scale} {slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  set spef $::env(RESULTS_DIR)/$::env(EXTRACT_TAG)_$corner.spef
  file delete $spef
  write_spef $spef
  # OpenRCX only reports that it has nothing to write.
  if {![file exists $spef]} {
    error "extraction wrote no $corner SPEF from $::env(EXTRACT_DB)"
  }
}
