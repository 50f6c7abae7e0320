# ============================================================================
# save_picture.tcl : layout picture of a stage database
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(THP_STAGE).odb

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

file mkdir [file dirname $::env(THP_PICTURE)]
save_image -width 1600 $::env(THP_PICTURE)
