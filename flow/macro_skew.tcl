# ----------------------------------------------------------------------------
# macro_skew.tcl
# Clock skew between each macro and the registers it exchanges data with
# ----------------------------------------------------------------------------

# Shared by the own clock report (scripts/clock_report.tcl) and the macro
# gate stage (flow/eco_macro_gate.tcl), so that the stage repairs the figure
# that the report judges.

# The clock gate in front of a macro clock pin, or "-"
proc gate_of_pin {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
        return [get_full_name [get_cells -of_objects $driver]]
    }
    return -
}

# Clock skew, in ps, of every setup path of the macro's own clock into its
# data inputs and out of its clock pins, one per endpoint, as the timer
# counts it: launching less capturing arrival, with the clock uncertainty,
# less the reconvergence pessimism. On the write side a macro clocked early
# gives a positive skew; on the read side, one clocked late.
proc macro_skews {macro clock} {
    global macro_clock_pins
    set inputs {}
    set clocks {}
    foreach pin [get_pins [$macro getName]/*] {
        set name [get_property $pin name]
        if {$name in $macro_clock_pins} {
            lappend clocks $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        }
    }
    set skews {}
    set clock [get_clocks $clock]
    foreach {option pins other} [list -to $inputs -from -from $clocks -to] {
        if {![llength $pins]} continue
        foreach path [find_timing_paths $option $pins $other $clock -path_delay max \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            if {![$path is_check]} continue
            # a clock gate's enable check is timed against the gate's own,
            # earlier, clock and is no register that captures from the macro
            set end_cell [get_cells -of_objects [$path pin]]
            if {[string match ICG* [get_property $end_cell ref_name]]} continue
            lappend skews [expr {[$path clk_skew] * 1e12}]
        }
    }
    return $skews
}
