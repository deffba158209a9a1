# ============================================================================
# eco_route.tcl : route the changed nets of an ECO, other wires held
# ============================================================================

# Run from the repository root:
#   ECO_DB=placed.odb ECO_NETS=nets.txt ECO_DIR=folder THREADS=4 \
#       openroad -no_init -exit flow/eco_route.tcl
# ECO_DB is the placed database whose changed nets have no wires, ECO_NETS
# names those nets (one or more a line, # starts a comment) and ECO_DIR takes
# eco_route.odb, eco_route.def, eco_route_report.txt and the work files.
# THREADS defaults to 4, ECO_SDC to the flow's constraints. The run exits
# non-zero when a net outside the list changes, a listed net stays open or
# the router leaves violations.

foreach name {ECO_DB ECO_NETS ECO_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 2
    }
}
set eco_db   [file normalize $::env(ECO_DB)]
set eco_nets [file normalize $::env(ECO_NETS)]
set eco_dir  [file normalize $::env(ECO_DIR)]
if {![info exists ::env(THREADS)]} { set ::env(THREADS) 4 }
set eco_sdc  [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "constraints/trv_tile_flow.sdc"}]
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
file mkdir $eco_dir

# load.tcl keeps its reports under BUILD_DIR, which must not be the flow's.
set ::env(BUILD_DIR) $eco_dir
source flow/load.tcl

set steps {}
set failures {}
proc step_done {name start} {
    lappend ::steps $name [expr {([clock milliseconds] - $start) / 1000.0}]
}

proc run_helper {name args} {
    set start [clock milliseconds]
    set log $::eco_dir/$name.log
    set failed [catch {exec $::openroad -python -exit flow/eco_route_wires.py {*}$args >& $log}]
    step_done $name $start
    puts [exec tail -n 25 $log]
    return $failed
}

proc read_lines {file} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    return $lines
}

# ============================================================================
# Held wires
# ============================================================================

# Every net outside the list is rewritten with wire type FIXED. The router
# reads a FIXED net as routed, never rips it up and does not write it back,
# so the neighbours and the clock tree keep their wires to the last shape.
# The held nets also lose their guides until the release, since track
# assignment would otherwise lay out every net of the block again (20 GB
# and 30 minutes for the first pass at 60,000 cells).
if {[run_helper hold hold $eco_db $eco_nets $eco_dir/held.odb $eco_dir/held.txt $eco_dir/before.tsv]} {
    puts "ERROR: holding the wires failed, see $eco_dir/hold.log"
    exit 1
}

set start [clock milliseconds]
read_design_db held.odb
set ::clock_tree_built 1

# The constraints serve only to mark the clock nets for global route, so an
# object that the ECO removed is reported and the run goes on.
if {[catch {read_checked_sdc $eco_sdc} sdc_message]} {
    puts "WARNING: $sdc_message, constraints read unchecked"
    read_sdc $eco_sdc
}
set block [ord::get_db_block]
set listed {}
foreach line [read_lines $eco_nets] {
    foreach name [regsub {#.*} $line ""] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { lappend listed $net }
    }
}
step_done load $start

# ============================================================================
# Global route
# ============================================================================

# With detailed wires on every other net, global route takes only the nets
# without wires and leaves the guides of the rest as they are.
set start [clock milliseconds]
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeFileBegin $eco_dir/global_route.log
global_route -verbose
utl::teeFileEnd
step_done global_route $start

set unguided {}
foreach net $listed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
if {[llength $unguided]} {
    lappend failures "[llength $unguided] listed nets have no guide: [lrange $unguided 0 9]"
}

# ============================================================================
# Detailed route
# ============================================================================

set start [clock milliseconds]
utl::teeFileBegin $eco_dir/detailed_route.log
set route_failed [catch {
    detailed_route -output_drc $eco_dir/detailed_route_drc.rpt \
        -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
} route_message]
utl::teeFileEnd
step_done detailed_route $start
if {$route_failed} {
    puts "ERROR: detailed_route stopped: $route_message"
    exit 1
}
set markers [detailed_route_num_drvs]
if {$markers} {
    lappend failures "detailed route left $markers violations"
}

# The platform has no antenna rules, so every check must come out empty.
set start [clock milliseconds]
set antenna_nets 0
foreach net $listed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr antenna_nets [check_antennas -net [$net getName]]
}
set antenna_all [check_antennas -report_file $eco_dir/antennas.txt]
if {$antenna_nets || $antenna_all} {
    lappend failures "antenna check: $antenna_nets listed nets, $antenna_all nets in all"
}
write_db $eco_dir/routed.odb
step_done antennas_and_write $start

# ============================================================================
# Released wires and comparison
# ============================================================================

if {[run_helper release release $eco_dir/routed.odb $eco_dir/held.txt $eco_db \
         $eco_dir/eco_route.odb $eco_dir/eco_route.def]} {
    puts "ERROR: releasing the held wires failed, see $eco_dir/release.log"
    exit 1
}
if {[run_helper check check $eco_dir/before.tsv $eco_dir/eco_route.odb $eco_nets \
         $eco_dir/after.tsv $eco_dir/comparison.txt $eco_dir/drc_area.txt]} {
    lappend failures "wire comparison or connectivity failed, see $eco_dir/comparison.txt"
}

# ============================================================================
# DRC of the routed area
# ============================================================================

# The router's own count covers what it holds in memory. The written
# database is checked again in a fresh session over the listed nets' area,
# and the input over the same area, so that only new markers count.
set start [clock milliseconds]
proc check_drc_of {db output} {
    set ::env(ECO_DRC_DB) $db
    set ::env(ECO_DRC_OUT) $output
    exec $::openroad -no_init -exit flow/eco_route_drc.tcl >& [file rootname $output].log
}
proc drc_markers {file} {
    set markers {}
    set type ""
    set sources ""
    foreach line [read_lines $file] {
        if {[regexp {^violation type: (.*)} $line -> type]} continue
        if {[regexp {^\s*srcs: (.*)} $line -> sources]} continue
        if {[regexp {bbox = (.*)} $line -> box]} {
            lappend markers "$type | $sources | $box"
        }
    }
    return [lsort $markers]
}
set new_markers {}
set drc_area ""
if {[file exists $eco_dir/drc_area.txt]} {
    set drc_area [string trim [join [read_lines $eco_dir/drc_area.txt]]]
}
set ::env(ECO_DRC_BOX) $drc_area
if {[llength $drc_area] != 4} {
    lappend failures "no DRC area, the wire check did not finish"
} elseif {[catch {check_drc_of $eco_dir/eco_route.odb $eco_dir/drc_after.rpt} drc_message]} {
    lappend failures "DRC check of the routed database did not run: $drc_message"
} else {
    set new_markers [drc_markers $eco_dir/drc_after.rpt]
}

# Markers that the input already has in the same area are not the ECO's.
if {[llength $new_markers]} {
    set ::env(ECO_DRC_BOX) $drc_area
    if {[catch {check_drc_of $eco_db $eco_dir/drc_before.rpt} drc_message]} {
        lappend failures "DRC check of the input database did not run: $drc_message"
    } else {
        set old_markers [drc_markers $eco_dir/drc_before.rpt]
        set remaining {}
        foreach marker $new_markers {
            if {[lsearch -exact -sorted $old_markers $marker] < 0} { lappend remaining $marker }
        }
        set new_markers $remaining
    }
}
if {[llength $new_markers]} {
    lappend failures "[llength $new_markers] DRC markers in the routed area are new"
}
step_done drc_check $start

# ============================================================================
# Report
# ============================================================================

set report [open $eco_dir/eco_route_report.txt w]
puts $report "ECO route of $eco_db"
puts $report "nets list $eco_nets ([llength $listed] nets found in the database)"
puts $report "output    $eco_dir/eco_route.odb and eco_route.def"
puts $report ""
puts $report [format "%-24s %10s" step seconds]
set total 0.0
foreach {name seconds} $steps {
    puts $report [format "%-24s %10.1f" $name $seconds]
    set total [expr {$total + $seconds}]
}
puts $report [format "%-24s %10.1f" total $total]
puts $report ""
puts $report "global route"
foreach line [read_lines $eco_dir/global_route.log] {
    if {[regexp {GRT-00(14|18|19)|GRT-0009} $line]} { puts $report "  $line" }
}
puts $report ""
puts $report "detailed route"
foreach line [read_lines $eco_dir/detailed_route.log] {
    if {[regexp {DRT-0195|DRT-0199|DRT-0198|^Total wire length =|^Total number of vias|DRT-0267} $line]} {
        puts $report "  [string trim $line]"
    }
}
puts $report ""
puts $report [format "%-40s %8d" "router violations at the end" $markers]
puts $report [format "%-40s %8d" "antenna violations, listed nets" $antenna_nets]
puts $report [format "%-40s %8d" "antenna violations, all nets" $antenna_all]
puts $report "DRC area (dbu)                           $drc_area"
puts $report [format "%-40s %8d" "new DRC markers in the routed area" [llength $new_markers]]
foreach marker [lrange $new_markers 0 49] {
    puts $report "  new marker: $marker"
}
puts $report ""
if {[file exists $eco_dir/comparison.txt]} {
    foreach line [read_lines $eco_dir/comparison.txt] { puts $report $line }
}
if {[llength $failures]} {
    foreach failure $failures { puts $report "FAIL: $failure" }
} else {
    puts $report "PASS: only the listed nets changed, all routed, no violations"
}
close $report
puts [exec cat $eco_dir/eco_route_report.txt]

if {[llength $failures]} {
    exit 1
}
