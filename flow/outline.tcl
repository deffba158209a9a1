# ============================================================================
# outline.tcl : die and core from the cell and macro area
# ============================================================================

source flow/load.tcl
read_design_db 2_2_scan.odb

# ============================================================================
# Area
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ============================================================================
# Outline
# ============================================================================

# The die is 4k by 3k with k a multiple of 0.27 um, which keeps both sides on
# the site and row grid. The core is the die less the margin on every side.
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set m $core_margin
set a [expr {double($aspect_width) * $aspect_height}]
set b [expr {-2.0 * $m * ($aspect_width + $aspect_height)}]
set c [expr {4.0 * $m * $m - $core_target}]
set k [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set k [expr {0.27 * round($k / 0.27)}]
set die_width  [expr {$aspect_width * $k}]
set die_height [expr {$aspect_height * $k}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $tracks_tcl

set core_area   [expr {($die_width - 2 * $m) * ($die_height - 2 * $m)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set report [open $reports_dir/floorplan_area.txt w]
puts $report [format "%-22s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-22s %10.1f um2" "macros" $macro_area]
puts $report [format "%-22s %10.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-22s %10.1f um2" "core" $core_area]
puts $report [format "%-22s %10.2f %%" "utilization" [expr {100.0 * $utilization}]]
close $report
puts [exec cat $reports_dir/floorplan_area.txt]

write_db $build_dir/2_3_outline.odb
