source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
set ::clock_tree_built 1
open_stage 5_7_mend.odb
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
source $::env(PROJECT_ROOT)/flow/scripts/stream_gds.tcl
stream_gds 6_final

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
