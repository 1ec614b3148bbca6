# ----------------------------------------------------------------------------
# swap_list.tcl
# Threshold flavour swaps from a list, on the database that is read
# ----------------------------------------------------------------------------

# The setup recovery and the macro gate stage choose their swaps on
# extracted wires and apply them to the routed database read afresh,
# without extraction, since a database written after an extraction loses
# the router's patches. Each line of the list is {instance master}. Returns
# the number of cells swapped.

# The instance of a listed name. The timer writes names without escapes,
# while the database keeps the escaped brackets of a name that the clock
# tree builder made from a net (clkbuf_0_u_mac_lane.g_pending\[2\]...), so
# the name is tried plain, as listed, and with its brackets escaped.
proc find_listed_inst {block name} {
    set plain [string map {\\ {}} $name]
    foreach candidate [list $plain $name [string map {[ \\[ ] \\]} $plain]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

proc apply_swap_list {swap_list} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set applied 0
    set stream [open $swap_list]
    foreach line [split [read $stream] \n] {
        if {![llength $line]} continue
        lassign $line name master
        set inst [find_listed_inst $block $name]
        set twin [$db findMaster $master]
        if {$inst eq "NULL" || $twin eq "NULL"} {
            error "no instance $name or master $master"
        }
        if {![$inst swapMaster $twin]} {
            error "$name could not take $master"
        }
        incr applied
    }
    close $stream
    return $applied
}
