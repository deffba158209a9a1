# ============================================================================
# eco_route_detail.tcl : detailed route of the scratch block of an ECO route
# ============================================================================

# Run by eco_route.tcl with ECO_DIR set. Routes the listed nets of
# ECO_DIR/scratch.def along their guides, checks their antennas and writes
# ECO_DIR/scratch_routed.odb, ECO_DIR/detailed_route.log, the router's last
# violations in ECO_DIR/detailed_route_drc.rpt and the two counts
# (violations, nets over the antenna rules) in ECO_DIR/detail_result.txt.

source flow/settings.tcl
set_thread_count $::env(THREADS)
set eco_dir [file normalize $::env(ECO_DIR)]
file delete -force $eco_dir/detail_result.txt
source flow/eco_route_scratch.tcl

utl::teeFileBegin $eco_dir/detailed_route.log
set route_failed [catch {
    detailed_route -output_drc $eco_dir/detailed_route_drc.rpt \
        -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
} route_message]
utl::teeFileEnd
if {$route_failed} {
    puts "ERROR: detailed_route stopped: $route_message"
    exit 1
}
set markers [detailed_route_num_drvs]

# The platform has no antenna rules, so every check must come out empty.
set antenna_nets 0
foreach net $listed {
    incr antenna_nets [check_antennas -net [$net getName]]
}
write_db $eco_dir/scratch_routed.odb

set handle [open $eco_dir/detail_result.txt w]
puts $handle $markers
puts $handle $antenna_nets
close $handle
