# ============================================================================
# eco_route_scratch.tcl : the scratch block of an ECO route, with its guides
# ============================================================================

# Sourced by eco_route.tcl and eco_route_detail.tcl after settings.tcl, with
# eco_dir set. Leaves block, tech, listed (the nets with guides) and the
# array guided (their names).

proc read_lines {file} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    return $lines
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $eco_dir/scratch.def
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The guide file lists each net's guides newest first.
set listed {}
set guides [lreverse [read_lines $eco_dir/guides.txt]]
foreach line $guides {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 10} continue
    lassign $fields name layer via_layer x0 y0 x1 y1 congested term jumper
    set net [$block findNet $name]
    if {![info exists guided($name)]} {
        $net clearGuides
        set guided($name) 1
        lappend listed $net
    }
    set via_layer [expr {$via_layer eq "-" ? "NULL" : [$tech findLayer $via_layer]}]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
                   [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
}
