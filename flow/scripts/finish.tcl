source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
set ::clock_tree_built 1
open_stage 5_2_route.odb
set_propagated_clock [all_clocks]

# FILL
# Plain fill cells only, since the kit's decap cells break M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

# FINAL DATABASE
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells $fill_cells

# GDS
# The KLayout technology is written beside the DEF, because its LEF paths
# count from the DEF's folder and a GDS streamed from elsewhere loses its
# vias. Pins land on the drawing and pin datatypes with their labels, as the
# platform's layer map gives them, and the SRAM layout comes from the kit.
set technology $::env(RESULTS_DIR)/6_final.lyt
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) --output $technology \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $::env(RESULTS_DIR) \
  --map-files $::env(PLATFORM_DIR)/sg13g2.map >@ stdout 2>@ stderr
exec $::env(KLAYOUT_CMD) -zz -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$::env(RESULTS_DIR)/6_final.def \
  -rd in_files=$::env(GDS_FILES) \
  -rd seal_file= \
  -rd out_file=$::env(RESULTS_DIR)/6_final.gds \
  -rd tech_file=$technology \
  -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr

# PICTURE
# Supply straps would hide the routing at this scale, and the macros' long
# names do not fit their outlines. The picture needs QT_QPA_PLATFORM set to
# offscreen.
if {[ord::openroad_gui_compiled]} {
  save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(RESULTS_DIR)/6_final.png
}
