# ============================================================================
# picture.tcl : placement picture of a stage database
# ============================================================================

# Run as QT_QPA_PLATFORM=offscreen openroad -gui, since the image is drawn by
# the layout viewer.
read_db $::env(PICTURE_DB)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -resolution 0.2 $::env(PICTURE_PNG)
exit
