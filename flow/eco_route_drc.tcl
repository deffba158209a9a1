# ============================================================================
# eco_route_drc.tcl : router DRC over the area of the ECO nets
# ============================================================================

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(ECO_DRC_DB)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set area $::env(ECO_DRC_BOX)
puts "drc area: $area"
drt::check_drc -box $area -output_file $::env(ECO_DRC_OUT)
