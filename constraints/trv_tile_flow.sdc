# ============================================================================
# trv_tile_flow.sdc : functional constraints for the flow, scan_en free
# ============================================================================

set ::scan_en_free 1
source [file join [file dirname [info script]] trv_tile_func.sdc]
