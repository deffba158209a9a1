# ============================================================================
# implementation_report.tcl : clock, cell and hold figures of a database
# ============================================================================

# Run from the project root with BUILD_DIR, THREADS and REPORT_DB set. With
# REPORT_SPEF set to a file name holding CORNER, each corner reads its own
# extracted parasitics; without it, wires are estimated from placement.
# REPORT_HOLD=1 counts the hold misses by class, for a database before its
# hold repair.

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
