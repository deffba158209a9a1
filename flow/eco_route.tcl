# ============================================================================
# eco_route.tcl : route the changed nets of an ECO, other wires held
# ============================================================================

# Run from the repository root:
#   ECO_DB=placed.odb ECO_NETS=nets.txt ECO_DIR=folder THREADS=4 \
#       openroad -no_init -exit flow/eco_route.tcl
# ECO_DB is the placed database whose changed nets have no wires, ECO_NETS
# names those nets (one or more a line, # starts a comment) and ECO_DIR takes
# eco_route.odb, eco_route.def, eco_route_report.txt and the work files.
# THREADS defaults to 4, ECO_SDC to the flow's constraints and ECO_MARGIN
# (um round the new guides where held nets stay regular) to 1. The run exits
# non-zero when a net outside the list changes, a listed net stays open, the
# router leaves violations or its DRC check finds a new one between objects.
# Held nets that block the route (named by the DRC check of the input, in the
# router's last violations or in new markers of the DRC check of the output)
# are written to ECO_DIR/release.txt, for eco_route_rounds.tcl to route them
# in the next round. Listed nets that only meet each other in a new marker
# are written to ECO_DIR/repair.txt.

foreach name {ECO_DB ECO_NETS ECO_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 2
    }
}
set eco_db   [file normalize $::env(ECO_DB)]
set eco_nets [file normalize $::env(ECO_NETS)]
set eco_dir  [file normalize $::env(ECO_DIR)]
file mkdir $eco_dir
foreach {name value} {THREADS 4 ECO_SDC constraints/trv_tile_flow.sdc ECO_MARGIN 1.0 OPENROAD openroad} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
set openroad $::env(OPENROAD)

# The helper sessions keep their reports under BUILD_DIR, which must not be
# the flow's.
set ::env(BUILD_DIR) $eco_dir
set ::env(ECO_DB)    $eco_db
set ::env(ECO_NETS)  $eco_nets
set ::env(ECO_GUIDES) $eco_dir/guides.txt

source flow/settings.tcl
set_thread_count $::env(THREADS)

set steps {}
set failures {}
proc step_done {name start} {
    lappend ::steps $name [expr {([clock milliseconds] - $start) / 1000.0}]
}

proc run_step {name args} {
    set start [clock milliseconds]
    set failed [catch {exec {*}$args >& $::eco_dir/$name.log}]
    step_done $name $start
    puts [exec tail -n 12 $::eco_dir/$name.log]
    return $failed
}

set wires "$openroad -python -exit flow/eco_route_wires.py"

# ============================================================================
# Guides
# ============================================================================

# Global route runs on the input as it is, where every other net has its
# detailed wires, so it takes only the listed nets.
if {[run_step global_route $openroad -no_init -exit flow/eco_route_guides.tcl]} {
    puts "ERROR: global route failed, see $eco_dir/global_route.log"
    exit 1
}

# ============================================================================
# Scratch block
# ============================================================================

# Held nets near the new guides keep regular FIXED wires, the others become
# special wires (see eco_route_wires.py). Either way the router cannot move
# them, and the scratch block serves only to route the listed nets.
if {[run_step scratch {*}$wires scratch $eco_db $eco_nets $eco_dir/guides.txt $::env(ECO_MARGIN) \
         $eco_dir/scratch.def $eco_dir/before.tsv $eco_dir/fixed.txt $eco_dir/window_area.txt]} {
    puts "ERROR: the scratch block was not written, see $eco_dir/scratch.log"
    exit 1
}

set start [clock milliseconds]
source flow/eco_route_scratch.tcl
step_done load_scratch $start

# ============================================================================
# DRC of the input
# ============================================================================

# The router's DRC over the window, on the input as it is. A marker that
# names a listed net or a cell on one comes from the ECO's placement,
# typically a held wire over a new cell. The router may not move the held
# net, so the run stops here and names it for the list. Markers of held nets
# alone are the router's reading of 1.0 and stand in the input too.
proc check_drc_of {db output area} {
    set ::env(ECO_DRC_DB) $db
    set ::env(ECO_DRC_OUT) $output
    set ::env(ECO_DRC_BOX) $area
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

set start [clock milliseconds]
set drc_area [string trim [join [read_lines $eco_dir/window_area.txt]]]
if {[catch {check_drc_of $eco_db $eco_dir/drc_before.rpt $drc_area} message]} {
    puts "ERROR: DRC check of the input did not run: $message"
    exit 1
}
set old_markers [drc_markers $eco_dir/drc_before.rpt]

set eco_objects {}
foreach name [regexp -all -inline {\S+} [regsub -all -line {#.*$} [join [read_lines $eco_nets] \n] ""]] {
    dict set eco_objects net:$name 1
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] { dict set eco_objects inst:[[$iterm getInst] getName] 1 }
}
set conflicts {}
set conflict_nets {}
foreach marker $old_markers {
    set sources [split [lindex [split $marker |] 1]]
    set eco 0
    foreach source $sources {
        if {[dict exists $eco_objects $source]} { set eco 1 }
    }
    if {!$eco} continue
    lappend conflicts $marker
    foreach source $sources {
        if {[string match net:* $source] && ![dict exists $eco_objects $source]} {
            dict set conflict_nets [string range $source 4 end] 1
        }
    }
}
step_done drc_input $start
if {[llength $conflicts]} {
    set report [open $eco_dir/eco_route_report.txt w]
    puts $report "ECO route of $eco_db stopped before routing"
    puts $report "[llength $conflicts] DRC markers of the input name listed nets or their cells"
    puts $report "held nets in conflict with the ECO, to add to the list:"
    foreach name [dict keys $conflict_nets] { puts $report "  $name" }
    foreach marker $conflicts { puts $report "  marker: $marker" }
    close $report
    set release [open $eco_dir/release.txt w]
    foreach name [dict keys $conflict_nets] { puts $release $name }
    close $release
    puts [exec cat $eco_dir/eco_route_report.txt]
    exit 1
}

# ============================================================================
# Detailed route
# ============================================================================

# The route runs in a session of its own, which ends before the DRC checks
# below. The router keeps about 20 GB after a route over the whole die, and
# a DRC check of the whole die takes 26 GB more (OOM in a trial on R19's
# repair, whose hold buffers lie all over the die).
if {[run_step detail $openroad -no_init -exit flow/eco_route_detail.tcl]} {
    # The router stops at a pin without an access point (DRT-1231), which
    # can lie on a held net that the ECO did not touch, beside a moved or
    # new cell. Such a net loses its wires and joins the list in the next
    # round of eco_route_rounds.tcl.
    set stuck {}
    foreach line [read_lines $eco_dir/detail.log] {
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} continue
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL"} {
            puts "ERROR: the pin $pin of DRT-1231 is on no net of the scratch block"
            exit 1
        }
        puts "pin without an access point: $pin, net [$net getName]"
        dict set stuck [$net getName] 1
    }
    if {[dict size $stuck]} {
        set release [open $eco_dir/release.txt w]
        foreach name [dict keys $stuck] { puts $release $name }
        close $release
    }
    puts "ERROR: the detailed route session failed, see $eco_dir/detail.log"
    exit 1
}
lassign [read_lines $eco_dir/detail_result.txt] markers antenna_nets
if {![string is integer -strict $markers] || ![string is integer -strict $antenna_nets]} {
    puts "ERROR: $eco_dir/detail_result.txt does not hold two counts"
    exit 1
}

# Markers left between a listed net and a held net mostly mean a held wire
# over the pins of a new cell, which only moving the held net can clear.
set blocking {}
if {$markers} {
    foreach line [read_lines $eco_dir/detailed_route_drc.rpt] {
        if {![regexp {^\s*srcs: (.*)} $line -> sources]} continue
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[string match net:* $source] && ![info exists guided([string range $source 4 end])]} {
                dict set blocking [string range $source 4 end] 1
            }
        }
    }
    lappend failures "detailed route left $markers violations, held nets in them: [dict keys $blocking]"
    set release [open $eco_dir/release.txt w]
    foreach name [dict keys $blocking] { puts $release $name }
    close $release
}
if {$antenna_nets} {
    lappend failures "antenna check: $antenna_nets listed nets"
}

# ============================================================================
# Splice and comparison
# ============================================================================

if {[run_step splice {*}$wires splice $eco_db $eco_dir/scratch_routed.odb $eco_nets \
         $eco_dir/eco_route.odb $eco_dir/eco_route.def]} {
    puts "ERROR: the splice failed, see $eco_dir/splice.log"
    exit 1
}
if {[run_step check {*}$wires check $eco_dir/before.tsv $eco_dir/eco_route.odb $eco_nets \
         $eco_dir/after.tsv $eco_dir/comparison.txt $eco_dir/drc_area.txt]} {
    lappend failures "wire comparison or connectivity failed, see $eco_dir/comparison.txt"
}

# ============================================================================
# DRC of the routed area
# ============================================================================

# The router saw most held nets as special wires. The written database is
# checked again in a fresh session, where every net is a regular net, over
# the window and the listed wires. Only markers that the input lacks count.
# A repair round compares with the input of the round that it repairs
# (ECO_DRC_REFERENCE) over that round's area (ECO_DRC_AREA), so that a marker
# left by that round never counts as old.
set start [clock milliseconds]
set new_markers {}
set reference $eco_db
if {[info exists ::env(ECO_DRC_REFERENCE)] && $::env(ECO_DRC_REFERENCE) ne ""} {
    set reference [file normalize $::env(ECO_DRC_REFERENCE)]
}
set areas [list $drc_area]
if {[file exists $eco_dir/drc_area.txt]} {
    lappend areas [string trim [join [read_lines $eco_dir/drc_area.txt]]]
}
if {[info exists ::env(ECO_DRC_AREA)] && $::env(ECO_DRC_AREA) ne ""} {
    lappend areas $::env(ECO_DRC_AREA)
}
set wider $drc_area
foreach area $areas {
    if {[llength $area] != 4} continue
    lassign $wider x0 y0 x1 y1
    lassign $area u0 v0 u1 v1
    set wider [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
}
if {$wider ne $drc_area || $reference ne $eco_db} {
    set drc_area $wider
    if {[catch {check_drc_of $reference $eco_dir/drc_before.rpt $drc_area} message]} {
        lappend failures "DRC check of the input did not run: $message"
    }
    set old_markers [drc_markers $eco_dir/drc_before.rpt]
}
set handle [open $eco_dir/drc_area_used.txt w]
puts $handle $drc_area
close $handle
if {[catch {check_drc_of $eco_dir/eco_route.odb $eco_dir/drc_after.rpt $drc_area} message]} {
    lappend failures "DRC check of the routed database did not run: $message"
} else {
    foreach marker [drc_markers $eco_dir/drc_after.rpt] {
        if {[lsearch -exact -sorted $old_markers $marker] < 0} { lappend new_markers $marker }
    }
}
# A marker that names one net only (end-of-line keep-out, same-net spacing)
# is how the checker reads many of 1.0's own wires too, which sign-off's DRC
# passed, so such markers are listed and do not fail the run. A marker
# between two objects does.
set between {}
set single {}
foreach marker $new_markers {
    if {[llength [regexp -all -inline {\S+} [lindex [split $marker |] 1]]] > 1} {
        lappend between $marker
    } else {
        lappend single $marker
    }
}
set old_single 0
foreach marker $old_markers {
    if {[llength [regexp -all -inline {\S+} [lindex [split $marker |] 1]]] == 1} { incr old_single }
}
# The router's pin access does not see a held wire over a new cell's pin,
# so such a crossing shows only here, as a new short or spacing marker
# between the held net and a listed one. The held nets in new markers are
# named for the next round, as those of the router's last violations are.
if {[llength $between]} {
    lappend failures "[llength $between] new DRC markers between two objects in the routed area"
    set held_in_markers {}
    foreach marker $between {
        foreach source [regexp -all -inline {\S+} [lindex [split $marker |] 1]] {
            if {[string match net:* $source] && ![info exists guided([string range $source 4 end])]} {
                dict set held_in_markers [string range $source 4 end] 1
            }
        }
    }
    if {[dict size $held_in_markers]} {
        set release [open $eco_dir/release.txt a]
        foreach name [dict keys $held_in_markers] { puts $release $name }
        close $release
    }

    # Markers between listed nets alone are named for a repair round, which
    # routes those nets again with every other wire held.
    set listed_in_markers {}
    foreach marker $between {
        set names {}
        set others 0
        foreach source [regexp -all -inline {\S+} [lindex [split $marker |] 1]] {
            if {[string match net:* $source] && [info exists guided([string range $source 4 end])]} {
                lappend names [string range $source 4 end]
            } else {
                incr others
            }
        }
        if {!$others} {
            foreach name $names { dict set listed_in_markers $name 1 }
        }
    }
    if {[dict size $listed_in_markers]} {
        set repair [open $eco_dir/repair.txt w]
        foreach name [dict keys $listed_in_markers] { puts $repair $name }
        close $repair
    }
}
step_done drc_output $start

# ============================================================================
# Report
# ============================================================================

set report [open $eco_dir/eco_route_report.txt w]
puts $report "ECO route of $eco_db"
puts $report "nets list $eco_nets ([llength $listed] nets with guides)"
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
    if {[regexp {GRT-00(14|18|19)} $line]} { puts $report "  $line" }
}
puts $report ""
puts $report "scratch block"
foreach line [read_lines $eco_dir/scratch.log] {
    if {[regexp {held nets FIXED|listed net missing} $line]} { puts $report "  $line" }
}
puts $report ""
puts $report "detailed route"
foreach line [read_lines $eco_dir/detailed_route.log] {
    if {[regexp {DRT-0195|DRT-0199|DRT-0198|^Total wire length =|^Total number of vias} $line]} {
        puts $report "  [string trim $line]"
    }
}
puts $report ""
puts $report [format "%-40s %8d" "router violations at the end" $markers]
puts $report [format "%-40s %8d" "antenna violations, listed nets" $antenna_nets]
puts $report "DRC area (dbu)                           $drc_area"
puts $report [format "%-40s %8d" "DRC markers in the area, input" [llength $old_markers]]
puts $report [format "%-40s %8d" "  of them on one net only" $old_single]
puts $report [format "%-40s %8d" "new DRC markers between objects" [llength $between]]
puts $report [format "%-40s %8d" "new DRC markers on one net only" [llength $single]]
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
    puts $report "PASS: only the listed nets changed, all routed, no new violations between objects"
}
close $report
puts [exec cat $eco_dir/eco_route_report.txt]

if {[llength $failures]} {
    exit 1
}
