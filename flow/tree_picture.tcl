# ============================================================================
# tree_picture.tcl : the clock tree of a routed database
# ============================================================================

# Run as QT_QPA_PLATFORM=offscreen openroad -gui, since the image is drawn by
# the layout viewer. PICTURE_DB is a routed database and PICTURE_PNG the
# image. Cells and wires are left out except the clock network: nets that
# drive only tree cells (the trunks) in the first colour, nets that drive
# registers in the second, the SRAM branch in the third, and the tree's
# buffers and gates in the fourth.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

set counts {0 0 0 0}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set colour 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master isBlock] || [string match clkbuf_sram* [[$load getInst] getName]]} {
            set colour 2
            break
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} { set colour 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_sram* [[$driver getInst] getName]]} { set colour 2 }
    select -type Net -name [$net getName] -highlight $colour
    lset counts $colour [expr {[lindex $counts $colour] + 1}]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name] || [string match ICG* [[$inst getMaster] getName]]} {
        select -type Inst -name $name -highlight 3
        lset counts 3 [expr {[lindex $counts 3] + 1}]
    }
}
puts "trunk nets [lindex $counts 0], leaf nets [lindex $counts 1], SRAM branch nets [lindex $counts 2], tree cells [lindex $counts 3]"

set die [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -resolution 0.2 $::env(PICTURE_PNG)
exit
