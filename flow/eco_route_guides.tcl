# ============================================================================
# eco_route_guides.tcl : global route of the ECO nets, guides written out
# ============================================================================

source flow/load.tcl
set eco_db [file normalize $::env(ECO_DB)]
set build_dir [file dirname $eco_db]
read_design_db [file tail $eco_db]
set build_dir $::env(BUILD_DIR)
set ::clock_tree_built 1

# The constraints serve only to mark the clock nets, so an object that the
# ECO removed is reported and the run goes on.
if {[catch {read_checked_sdc $::env(ECO_SDC)} message]} {
    puts "WARNING: $message, constraints read unchecked"
    read_sdc $::env(ECO_SDC)
}

# ============================================================================
# Global route
# ============================================================================

# With detailed wires on every other net, global route takes only the nets
# without wires and leaves the guides of the rest as they are.
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

# ============================================================================
# Guides of the listed nets
# ============================================================================

set block [ord::get_db_block]
# Names are taken as whitespace-separated words, since a Tcl list would
# drop the backslashes of escaped bus bits.
set handle [open $::env(ECO_NETS)]
set names [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read $handle] ""]]
close $handle
set out [open $::env(ECO_GUIDES) w]
set unguided {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set guides [$net getGuides]
    if {![llength $guides]} {
        lappend unguided $name
        continue
    }
    foreach guide $guides {
        set box [$guide getBox]
        set via_layer [$guide getViaLayer]
        puts $out [join [list $name [[$guide getLayer] getName] \
            [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]]
    }
}
close $out
if {[llength $unguided]} {
    error "[llength $unguided] listed nets have no guide: [lrange $unguided 0 9]"
}
