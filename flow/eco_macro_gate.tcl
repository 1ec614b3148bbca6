# ----------------------------------------------------------------------------
# eco_macro_gate.tcl
# Macro clock gates to the threshold flavour that meets the macro skew target
# ----------------------------------------------------------------------------

# The SLVT clock step swaps the gates and trunk buffers above the late
# clk_core sinks, and with its floor below every sink it also speeds up the
# register tree's trunk that feeds the delay memories' gates, which the
# clock tree lifts above the leaves. On r20-f3 the delay memories' write
# clocks then came 83.5 to 88.5 ps at SS before the sub-filter registers
# that write them, over the specification's 80 ps (Section 11.4). A gate
# drives its macro alone, and the kit's threshold flavours share one
# layout, so a gate swapped to another flavour moves its macro's clock and
# nothing else, and keeps every wire. The stage runs in steps, each a
# session of its own:
#
#   MACRO_GATE_STEP=pick   at SS on extracted wires, for each macro whose
#                          skew misses the target, tries its gates'
#                          flavours, nearest first, and lists the first
#                          that meets it
#   MACRO_GATE_STEP=apply  swaps the listed gates on the routed database
#                          read afresh, without extraction
#
# Hold is then checked in each mode at FF and SS by the setup recovery's
# check step (flow/eco_setup_vt.tcl). The pick step's database is not
# written, since a database written after an extraction loses the router's
# patches (flow/eco_setup_vt.tcl). The own clock report judges the result.

source flow/common.tcl
source flow/extract.tcl
source flow/swap_list.tcl
source flow/clock_plan.tcl
source flow/macro_skew.tcl

set step      $::env(MACRO_GATE_STEP)
set stage_in  eco_setup_vt
set stage_out eco_macro_gate
set swap_list $flow_dir/reports/${stage_out}_swaps.txt

# ============================================================================
# Apply
# ============================================================================

if {$step eq "apply"} {
    read_db $flow_dir/$stage_in.odb
    set applied [apply_swap_list $swap_list]
    puts "eco_macro_gate: $applied gates swapped"
    write_db $flow_dir/$stage_out.odb
    exit
}
if {$step ne "pick"} {
    error "MACRO_GATE_STEP must be pick or apply, not $step"
}

# ============================================================================
# Pick
# ============================================================================

set corner $setup_corner
read_db $flow_dir/$stage_in.odb
read_kit_libs [list $corner]
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]
extract_rc $flow_dir/${stage_out}_$corner.spef

# The clock of a macro and the gates in front of its clock pins
proc macro_clock {macro} {
    global macro_clock_pins
    find_timing_paths -group_path_count 1
    foreach name $macro_clock_pins {
        set pin [get_pins -quiet [$macro getName]/$name]
        if {![llength $pin]} continue
        dict for {clock latency} [clock_pin_latency $pin max] {
            return $clock
        }
    }
    return {}
}

proc macro_gates {macro} {
    global macro_clock_pins
    set gates {}
    foreach name $macro_clock_pins {
        set pin [get_pins -quiet [$macro getName]/$name]
        if {![llength $pin]} continue
        set gate [gate_of_pin $pin]
        if {$gate ne "-" && $gate ni $gates} {
            lappend gates $gate
        }
    }
    return $gates
}

# Worst skew of a macro, in ps, as {low high worst}
proc skew_span {macro clock} {
    set skews [macro_skews $macro $clock]
    if {![llength $skews]} {
        return {}
    }
    set low  [tcl::mathfunc::min {*}$skews]
    set high [tcl::mathfunc::max {*}$skews]
    list $low $high [expr {max(abs($low), abs($high))}]
}

# A gate's flavours, nearest to its own first; {} if it has no flavour twin
proc flavour_order {master} {
    global macro_gate_flavours
    if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> base flavour]} {
        return {}
    }
    set own [lsearch -exact $macro_gate_flavours $flavour]
    if {$own < 0} {
        return {}
    }
    set order {}
    for {set distance 1} {$distance < [llength $macro_gate_flavours]} {incr distance} {
        foreach index [list [expr {$own - $distance}] [expr {$own + $distance}]] {
            if {$index < 0 || $index >= [llength $macro_gate_flavours]} continue
            set twin [get_lib_cells -quiet */${base}_ASAP7_75t_[lindex $macro_gate_flavours $index]]
            if {[llength $twin]} {
                lappend order [lindex $macro_gate_flavours $index]
            }
        }
    }
    return $order
}

proc set_flavour {gates flavour} {
    foreach gate $gates {
        set inst [get_cells $gate]
        regexp {^(.*)_ASAP7_75t_[A-Z]+$} [get_property $inst ref_name] -> base
        replace_cell $inst [get_lib_cells */${base}_ASAP7_75t_$flavour]
    }
}

set report [open $flow_dir/reports/$stage_out.txt w]
puts $report "corner $corner, database $stage_in.odb, target $macro_skew_target_ps ps"
puts $report [format "%-36s %-8s %18s %-6s %18s  %s" macro clock "skew before" flavour "skew after" gates]
set swaps [open $swap_list w]
set swapped 0
foreach macro [macro_insts] {
    set name  [$macro getName]
    set clock [macro_clock $macro]
    if {$clock eq ""} {
        error "macro $name has no clock arrival"
    }
    set before [skew_span $macro $clock]
    if {![llength $before]} {
        error "macro $name has no timed paths"
    }
    lassign $before low high worst
    set span_before [format "%.1f to %.1f" $low $high]
    set gates [macro_gates $macro]
    if {$worst <= $macro_skew_target_ps || ![llength $gates]} {
        puts $report [format "%-36s %-8s %18s %-6s %18s  %s" $name $clock $span_before - - [join $gates]]
        continue
    }
    set master [get_property [get_cells [lindex $gates 0]] ref_name]
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> own
    set picked {}
    foreach flavour [flavour_order $master] {
        set_flavour $gates $flavour
        lassign [skew_span $macro $clock] low high worst
        if {$worst <= $macro_skew_target_ps} {
            set picked $flavour
            break
        }
    }
    if {$picked eq ""} {
        set_flavour $gates $own
        lassign [skew_span $macro $clock] low high worst
        puts $report [format "%-36s %-8s %18s %-6s %18s  %s" $name $clock $span_before "none" \
                          [format "%.1f to %.1f" $low $high] [join $gates]]
        continue
    }
    foreach gate $gates {
        puts $swaps [list $gate [get_property [get_cells $gate] ref_name]]
        incr swapped
    }
    puts $report [format "%-36s %-8s %18s %-6s %18s  %s" $name $clock $span_before "$own>$picked" \
                      [format "%.1f to %.1f" $low $high] [join $gates]]
}
close $swaps
puts $report "\ngates swapped $swapped"

# The worst macro skew with every swap in place
puts $report "\nafter every swap"
foreach macro [macro_insts] {
    lassign [skew_span $macro [macro_clock $macro]] low high worst
    puts $report [format "  %-36s %8.1f to %8.1f ps" [$macro getName] $low $high]
}
close $report
