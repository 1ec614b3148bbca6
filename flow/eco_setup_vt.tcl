# ----------------------------------------------------------------------------
# eco_setup_vt.tcl
# Setup-critical data cells to SLVT on the routed database
# ----------------------------------------------------------------------------

# The reroute after the hold repair leaves a few setup paths below the
# release's goal. The kit's threshold flavours share one layout, so a data
# cell swapped to its SLVT twin keeps its place and wires, and no routing
# follows. A faster cell also takes hold slack from every short path
# through it, so the stage runs in steps, each a session of one mode and
# corner (SETUP_VT_CORNER, FF by default, for the hold and check steps):
#
#   SETUP_VT_STEP=hold   lists the cells with little hold slack
#   SETUP_VT_STEP=swap   at SS, swaps cells on the paths below the target
#                        and lists them
#   SETUP_VT_STEP=apply  swaps the listed cells on the routed database
#   SETUP_VT_STEP=check  stops on hold below the floor
#
# The swap step's database is not written: the extraction orders each
# net's wires and drops the router's patches, so a database written after
# it breaks the minimum area and corner spacing rules (r20-f1: 17,240 M2
# minimum area faults). The apply step reads the routed database afresh,
# without extraction, and swaps the listed cells alone.
#
# Hold is listed and checked at SS as well as at FF: a path whose clock
# skew grows with the slow corner can have less hold slack there.

source flow/common.tcl
source flow/extract.tcl
source flow/swap_list.tcl

set step   $::env(SETUP_VT_STEP)
set swap_list $flow_dir/reports/eco_setup_vt_swaps.txt

# ============================================================================
# Apply
# ============================================================================

if {$step eq "apply"} {
    read_db $flow_dir/eco.odb
    set applied [apply_swap_list $swap_list]
    puts "eco_setup_vt: $applied cells swapped"
    write_db $flow_dir/eco_setup_vt.odb
    exit
}
set mode   $::env(SETUP_VT_MODE)
if {$step eq "swap"} {
    set corner $setup_corner
} elseif {[info exists ::env(SETUP_VT_CORNER)]} {
    set corner $::env(SETUP_VT_CORNER)
} else {
    set corner ff
}
set stage_in [expr {$step eq "check" ? "eco_setup_vt" : "eco"}]
if {$step eq "check" && [info exists ::env(SETUP_VT_DB)]} {
    set stage_in $::env(SETUP_VT_DB)
}

read_db $flow_dir/$stage_in.odb
read_kit_libs [list $corner]
set ::clock_tree_built 1
read_constraints [expr {$mode eq "scan" ? $sdc_scan : $sdc_func}]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]
extract_rc $flow_dir/${stage_in}_${step}_${mode}_$corner.spef

proc vt_twin {master} {
    if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour]} {
        set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        if {[llength $twin]} {
            return $twin
        }
    }
    return {}
}

proc is_data_cell {master} {
    expr {![regexp {DFF|^SDF|^DHL|^DLL|^ICG|^fake} $master]}
}

# ============================================================================
# Hold-critical cells
# ============================================================================

if {$step eq "hold"} {
    set report [open $flow_dir/reports/eco_setup_vt_hold_${mode}_$corner.txt w]
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![is_data_cell $master] || ![llength [vt_twin $master]]} continue
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < $eco_setup_hold_keep_ps} {
                puts $report [format "%-60s %8.1f" [get_full_name $inst] $slack]
                break
            }
        }
    }
    close $report
    exit
}

# ============================================================================
# Check
# ============================================================================

# Each search frees the paths of the one before, so the worst is read at once
if {$step eq "check"} {
    set worst_slack {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1] {
        set slack [$path slack]
        if {$worst_slack eq {} || $slack < $worst_slack} {
            set worst_slack $slack
            set worst_pin   [get_full_name [$path pin]]
        }
    }
    report_checks -path_delay min -group_path_count 5 -digits 1 > $flow_dir/reports/[file tail $stage_in]_check_${mode}_$corner.txt
    if {$worst_slack eq {}} {
        error "$mode mode at $corner has no hold path"
    }
    if {$worst_slack * 1e12 < $eco_setup_hold_floor_ps} {
        error [format "%s mode at %s has %.1f ps of hold at %s, below the floor of %.1f ps" \
                   $mode $corner [expr {$worst_slack * 1e12}] $worst_pin $eco_setup_hold_floor_ps]
    }
    exit
}

# ============================================================================
# Swap rounds
# ============================================================================

set keep [dict create]
foreach held [glob $flow_dir/reports/eco_setup_vt_hold_*_*.txt] {
    set stream [open $held]
    foreach line [split [read $stream] \n] {
        if {[llength $line]} {
            dict set keep [lindex $line 0] 1
        }
    }
    close $stream
}

proc pin_arrival {pin} {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL"} {
        return 0.0
    }
    return [$path arrival]
}

# The data cells of a path that may be swapped, as {delay cell}, from the
# endpoint back to the launching register, macro or port
proc path_cells {path_end} {
    global keep
    set cells {}
    set pins [[$path_end path] pins]
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
        set pin [lindex $pins $index]
        if {[get_property $pin direction] ne "output"} continue
        set cell   [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![is_data_cell $master]} break
        set input [lindex $pins [expr {$index + 1}]]
        if {![llength [vt_twin $master]] || [dict exists $keep [get_full_name $cell]]} continue
        lappend cells [list [expr {[pin_arrival $pin] - [pin_arrival $input]}] [get_full_name $cell]]
    }
    return $cells
}

set report [open $flow_dir/reports/eco_setup_vt.txt w]
puts $report "corner $corner, database $stage_in.odb, target $eco_setup_target_ps ps"
puts $report "cells kept for hold [dict size $keep]"

set swapped [dict create]
set swaps [open $swap_list w]
for {set round 0} {$round <= $eco_setup_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $eco_setup_target_ps \
                  -group_path_count 1000 -endpoint_path_count 1]
    puts $report "\nround $round"
    puts $report [format "  endpoints below the target %d, worst slack %s" [llength $ends] \
                      [expr {[llength $ends] ? [format "%.1f ps" [expr {[[lindex $ends 0] slack] * 1e12}]] : "-"}]]
    if {$round == $eco_setup_rounds || ![llength $ends]} break

    set picks [dict create]
    foreach path_end $ends {
        set taken 0
        foreach entry [lsort -real -decreasing -index 0 [path_cells $path_end]] {
            set cell [lindex $entry 1]
            if {[dict exists $swapped $cell] || [dict exists $picks $cell]} continue
            dict set picks $cell 1
            if {[incr taken] == $eco_setup_cells_per_path} break
        }
    }
    if {![dict size $picks]} break

    foreach cell [dict keys $picks] {
        set inst   [get_cells $cell]
        set master [get_property $inst ref_name]
        set twin   [vt_twin $master]
        replace_cell $inst $twin
        dict set swapped $cell "$master -> [get_name $twin]"
        puts $swaps [list [get_full_name $inst] [get_name $twin]]
        puts $report [format "    %-60s %s" $cell [dict get $swapped $cell]]
    }
}
puts $report "\ncells swapped to SLVT [dict size $swapped]"
close $report
close $swaps
report_slack_table $flow_dir/reports/eco_setup_vt_timing.txt $corner [list $corner]
