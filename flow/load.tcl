# ============================================================================
# load.tcl : libraries, corners and checks for OpenROAD stages
# ============================================================================

source flow/settings.tcl

set build_dir   $::env(BUILD_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir
set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# A standard-cell library is read first so that the session works in ps and fF.
define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libs [dict get $corner_names $corner] $place_vts] {
        read_liberty -corner $corner $lib
    }
    foreach lib $macro_libs {
        read_liberty -corner $corner $lib
    }
}

proc read_design_db {name} {
    read_db $::build_dir/$name
    set_dont_use $::dont_use
    # SLVT is kept for timing repair after the clock tree.
    set_dont_use *_ASAP7_75t_SL
    source $::rc_tcl
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
    }
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
}

# ============================================================================
# Checks that stop a stage
# ============================================================================

# Reads an SDC and stops on any object that it names and that does not exist.
proc read_checked_sdc {file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "reading $file failed: $message"
    }
    set missing [regexp -all -line {not found} $log]
    if {$missing} {
        error "$file names $missing objects that do not exist"
    }
}

proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {[string trim $log] ne ""} {
        error "timing constraints are incomplete, see the lines above"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach other $macros {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    if {[llength $macros] != 6} {
        error "expected 6 macros, found [llength $macros]"
    }
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
}
