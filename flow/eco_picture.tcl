# ============================================================================
# eco_picture.tcl : the area of an ECO with its new cells and nets
# ============================================================================

# Run as QT_QPA_PLATFORM=offscreen openroad -gui. PICTURE_DB is the final
# database, PICTURE_CELLS and PICTURE_NETS list the new cells and the nets
# routed again, one name a line. New cells are highlighted, their nets drawn.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

proc read_names {file} {
    set handle [open $file]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}

# the area around the new cells, with a margin of 10 um
set x0 1e9
set y0 1e9
set x1 0
set y1 0
foreach name [read_names $::env(PICTURE_CELLS)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    select -type Inst -name $name -highlight 0
}
foreach name [read_names $::env(PICTURE_NETS)] {
    select -type Net -name $name -highlight 1
}

set margin [expr {10.0 * $dbu}]
set area [list [expr {max(0, $x0 - $margin) / $dbu}] [expr {max(0, $y0 - $margin) / $dbu}] \
              [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]
save_image -area $area -resolution 0.05 $::env(PICTURE_PNG)
exit
