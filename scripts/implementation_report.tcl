# ============================================================================
# implementation_report.tcl : clock, cell and hold figures of a database
# ============================================================================

# Run from the project root with BUILD_DIR, THREADS and REPORT_DB set. With
# REPORT_SPEF set to a file name holding CORNER, each corner reads its own
# extracted parasitics; without it, wires are estimated from placement.
# REPORT_HOLD=1 counts the hold misses by class, for a database before its
# hold repair. REPORT_PATHS=1 adds the worst paths (see the end).

source flow/load.tcl
source flow/stage_report.tcl
read_design_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_checked_sdc constraints/trv_tile_flow.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner [string map [list CORNER $corner] $::env(REPORT_SPEF)]
    }
} else {
    estimate_parasitics -placement
}

set stem [file rootname [file tail $::env(REPORT_DB)]]
write_clock_report $reports_dir/${stem}_clock.txt
puts [exec cat $reports_dir/${stem}_clock.txt]
if {[info exists ::env(REPORT_HOLD)] && $::env(REPORT_HOLD)} {
    write_hold_classes $reports_dir/${stem}_hold_classes.txt
    puts [exec cat $reports_dir/${stem}_hold_classes.txt]
}
write_cell_kinds $reports_dir/${stem}_cell_kinds.txt
puts [exec cat $reports_dir/${stem}_cell_kinds.txt]

# REPORT_PATHS=1 writes the worst setup path at SS and FF and the worst hold
# path at SS and FF, with the clock paths expanded.
if {[info exists ::env(REPORT_PATHS)] && $::env(REPORT_PATHS)} {
    set handle [open $reports_dir/${stem}_paths.txt w]
    foreach {kind corner} {max ss max ff min ss min ff} {
        sta::redirect_string_begin
        report_checks -path_delay $kind -corner $corner -group_path_count 1 \
            -format full_clock_expanded -fields {cap slew} -digits 1
        puts $handle "==== [expr {$kind eq "max" ? "setup" : "hold"}] at $corner"
        puts $handle [sta::redirect_string_end]
    }
    close $handle
    puts "worst paths in $reports_dir/${stem}_paths.txt"
}
