# GDS
# The KLayout technology is written beside the DEF, because its LEF paths
# count from the DEF's folder and a GDS streamed from elsewhere loses its
# vias. Pins land on the drawing and pin datatypes with their labels, as the
# platform's layer map gives them, and the SRAM layout comes from the kit.
proc stream_gds {name} {
  set technology $::env(RESULTS_DIR)/$name.lyt
  exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
    --template $::env(KLAYOUT_TECH_FILE) --output $technology \
    --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
    --reference-dir $::env(RESULTS_DIR) \
    --map-files $::env(PLATFORM_DIR)/sg13g2.map >@ stdout 2>@ stderr
  exec $::env(KLAYOUT_CMD) -zz -rd design_name=$::env(DESIGN_NAME) \
    -rd in_def=$::env(RESULTS_DIR)/$name.def \
    -rd in_files=$::env(GDS_FILES) \
    -rd seal_file= \
    -rd out_file=$::env(RESULTS_DIR)/$name.gds \
    -rd tech_file=$technology \
    -rd layer_map= \
    -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
}
