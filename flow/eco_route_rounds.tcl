# ============================================================================
# eco_route_rounds.tcl : ECO route in rounds, releasing held nets that block
# ============================================================================

# Run from the repository root:
#   ECO_DB=placed.odb ECO_NETS=nets.txt ECO_DIR=folder THREADS=12 \
#       openroad -no_init -exit flow/eco_route_rounds.tcl
# Each round runs eco_route.tcl in ECO_DIR/roundN. When a round fails and
# names held nets that block the listed ones (ECO_DIR/roundN/release.txt),
# those nets lose their wires in a copy of ECO_DB and join the list, and the
# next round routes the whole list again. A held wire that crosses a new
# cell's pins is found so, by the router's own DRC, and no other held net is
# routed again. When the only new markers lie between listed nets, a repair
# round routes just those nets again on the failed round's result. The run
# stops after ECO_ROUNDS rounds (default 6), or when a failed round names no
# net. ECO_DIR then takes eco_route.odb and eco_route.def of the passing
# round, eco_nets.txt (every net routed), released.txt, a comparison of every
# net with ECO_DB and eco_route_report.txt.

foreach name {ECO_DB ECO_NETS ECO_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 2
    }
}
set eco_db   [file normalize $::env(ECO_DB)]
set eco_dir  [file normalize $::env(ECO_DIR)]
set rounds   [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 6}]
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
file delete -force $eco_dir
file mkdir $eco_dir

proc read_names {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return [regexp -all -inline {\S+} [regsub -all -line {#.*$} $text ""]]
}

proc write_names {file names} {
    set handle [open $file w]
    foreach name $names { puts $handle $name }
    close $handle
}

set listed [read_names $::env(ECO_NETS)]
set released {}
set repaired {}
set history {}
set input $eco_db
set round_nets $eco_dir/eco_nets.txt
set repair_base ""
set passed 0
set start [clock milliseconds]
for {set round 1} {$round <= $rounds} {incr round} {
    set dir $eco_dir/round$round
    write_names $eco_dir/eco_nets.txt [concat $listed [dict keys $released]]
    set ::env(ECO_DB)   $input
    set ::env(ECO_NETS) $round_nets
    set ::env(ECO_DIR)  $dir
    set round_input $input
    set round_start [clock milliseconds]
    set failed [catch {exec $openroad -no_init -exit flow/eco_route.tcl >& $eco_dir/round$round.log}]
    set seconds [expr {([clock milliseconds] - $round_start) / 1000.0}]
    if {[file exists $dir/eco_route_report.txt]} {
        puts [exec cat $dir/eco_route_report.txt]
    } else {
        puts [exec tail -n 30 $eco_dir/round$round.log]
    }
    set kind [expr {$repair_base eq "" ? "route" : "repair"}]
    if {!$failed} {
        lappend history [format "round %d (%s): %d nets, passed, %.0f s" $round $kind \
                             [llength [read_names $round_nets]] $seconds]
        set passed 1
        break
    }

    # held nets in the way: route everything again with them released
    set new {}
    set again {}
    if {[file exists $dir/release.txt]} {
        foreach name [read_names $dir/release.txt] {
            if {[lsearch -exact $listed $name] >= 0 || [dict exists $released $name]} {
                lappend again $name
            } elseif {[lsearch -exact $new $name] < 0} {
                lappend new $name
                dict set released $name $round
            }
        }
    }
    if {[file exists $dir/repair.txt]} {
        set again [concat $again [read_names $dir/repair.txt]]
    }
    lappend history [format "round %d (%s): %d nets, failed, %.0f s, %d held nets released, %d listed nets to repair" \
                         $round $kind [llength [read_names $round_nets]] $seconds [llength $new] [llength $again]]
    if {[llength $new]} {
        set repair_base ""
        set ::env(ECO_DRC_REFERENCE) ""
        set ::env(ECO_DRC_AREA) ""
        set round_nets $eco_dir/eco_nets.txt
        set names_file $eco_dir/released_names.txt
        write_names $names_file [dict keys $released]
        set source $eco_db
    } elseif {[llength $again] && [file exists $dir/eco_route.odb]} {
        # Nets of this round that only meet each other in new markers are
        # routed again on this round's result, every other wire held.
        if {$repair_base eq ""} {
            set repair_base $dir/eco_route.odb
            set ::env(ECO_DRC_REFERENCE) $round_input
            set ::env(ECO_DRC_AREA) [string trim [exec cat $dir/drc_area_used.txt]]
            set repair {}
        }
        foreach name $again {
            if {[lsearch -exact $repair $name] < 0} { lappend repair $name }
            dict set repaired $name $round
        }
        set round_nets $eco_dir/repair_nets.txt
        write_names $round_nets $repair
        set names_file $round_nets
        set source $repair_base
    } else {
        break
    }
    set input $eco_dir/input[expr {$round + 1}].odb
    if {[catch {exec $openroad -python -exit flow/eco_route_wires.py release $source $names_file $input \
                    >& $eco_dir/release$round.log}]} {
        puts [exec cat $eco_dir/release$round.log]
        lappend history "release after round $round failed"
        break
    }
}

# every net against the database before the first round
if {$passed} {
    write_names $eco_dir/eco_nets.txt [concat $listed [dict keys $released]]
    if {[catch {exec $openroad -python -exit flow/eco_route_wires.py check $eco_dir/round1/before.tsv \
                    $dir/eco_route.odb $eco_dir/eco_nets.txt $eco_dir/after.tsv $eco_dir/comparison.txt \
                    $eco_dir/drc_area.txt >& $eco_dir/check.log}]} {
        lappend history "comparison with the input failed, see $eco_dir/comparison.txt"
        set passed 0
    }
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set handle [open $eco_dir/released.txt w]
puts $handle "# held nets released and routed again, with the round that named them"
dict for {name round} $released { puts $handle "$name $round" }
close $handle

set report [open $eco_dir/eco_route_report.txt w]
puts $report "ECO route in rounds of $eco_db"
puts $report [format "nets whose pins changed %6d" [llength $listed]]
puts $report [format "held nets released      %6d" [dict size $released]]
puts $report [format "nets routed             %6d" [expr {[llength $listed] + [dict size $released]}]]
puts $report [format "time                    %6.0f s" $seconds]
puts $report ""
foreach line $history { puts $report $line }
dict for {name round} $released { puts $report "  released in round $round: $name" }
dict for {name round} $repaired { puts $report "  repaired after round $round: $name" }
puts $report ""
if {[file exists $eco_dir/comparison.txt]} {
    puts $report "comparison with the input ($eco_dir/comparison.txt):"
    puts $report [exec cat $eco_dir/comparison.txt]
}
if {$passed} {
    file copy -force $dir/eco_route.odb $eco_dir/eco_route.odb
    file copy -force $dir/eco_route.def $eco_dir/eco_route.def
    puts $report "last round's report ($dir/eco_route_report.txt):"
    puts $report [exec cat $dir/eco_route_report.txt]
} else {
    puts $report "FAIL: no round passed"
}
close $report
puts [exec cat $eco_dir/eco_route_report.txt]
exit [expr {$passed ? 0 : 1}]
