# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan targets
# ----------------------------------------------------------------------------

source flow/settings.tcl

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/place.odb"}]
read_db $odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set failures 0

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc result {passed name detail} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "%-6s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc property {name} {
    global block
    foreach kind {String Double} {
        set found [odb::db${kind}Property_find $block $name]
        if {$found ne "NULL"} {
            return [$found getValue]
        }
    }
    error "$name is not recorded in the database"
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ============================================================================
# Utilization
# ============================================================================

set core_area    [expr {[um [$core dx]] * [um [$core dy]]}]
set synth_area   [property flow_synth_cell_area]
set scan_growth  [property flow_scan_growth]
set macro_area   [property flow_macro_area]
set planned      [expr {($synth_area + $scan_growth + $macro_area) / $core_area}]

set placed_area 0.0
foreach inst $cells {
    set box [$inst getBBox]
    set placed_area [expr {$placed_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set placed [expr {($placed_area + $macro_area) / $core_area}]

# Once the outline is frozen with the RTL, the core must keep the frozen
# size, which was set at the starting utilization. Changes after the freeze
# fill it further, so the utilization is then reported, not held to the
# starting target.
if {[info exists ::env(CHECK_CORE_SIZE)]} {
    set core_size $::env(CHECK_CORE_SIZE)
}
if {[llength $core_size] == 2} {
    lassign $core_size frozen_width frozen_height
    set width  [um [$core dx]]
    set height [um [$core dy]]
    result [expr {abs($width - $frozen_width) < 0.005 && abs($height - $frozen_height) < 0.005}] outline \
        [format "core %.2f x %.2f um, frozen at %.2f x %.2f um; %.3f of the core at the floorplan with scan, %.3f placed" \
            $width $height $frozen_width $frozen_height $planned $placed]
} else {
    # Rounding the height up to whole row pairs may take up to two points
    result [expr {$planned <= $core_utilization + 0.005 && $planned >= $core_utilization - 0.02}] utilization \
        [format "%.3f of the core at the floorplan with scan (target %.2f), %.3f placed" $planned $core_utilization $placed]
}

# ============================================================================
# Region density
# ============================================================================

set bounds [property flow_regions]
foreach {region x_from x_to} $bounds {
    set low  [expr {[um [$core xMin]] + $x_from}]
    set high [expr {[um [$core xMin]] + $x_to}]
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set overlap [expr {min([um [$box xMax]], $high) - max([um [$box xMin]], $low)}]
        if {$overlap > 0} {
            set rows [expr {$rows + $overlap * [um [$box dy]]}]
        }
    }
    set area 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$centre >= $low && $centre < $high} {
            set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
        }
    }
    set density [expr {$rows > 0 ? $area / $rows : 0.0}]
    result [expr {$density <= $region_density_limit}] "density $region" \
        [format "%.3f in x %.1f to %.1f um (limit %.2f)" $density $x_from $x_to $region_density_limit]
}

# ============================================================================
# Macros
# ============================================================================

# Pins lie on the master's west edge, so they face west in R0 and MX, and
# east in MY and R180.
proc pin_side {inst} {
    expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}

proc overlaps_in_y {a b} {
    expr {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
    set name   [$macro getName]
    set box    [$macro getBBox]
    set orient [$macro getOrient]

    result [expr {$orient in {R0 MY MX R180}}] "orientation" "$name $orient"

    # the channel in front of the pins, up to the next macro or the core edge
    if {[pin_side $macro] eq "west"} {
        set gap [expr {[$box xMin] - [$core xMin]}]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $macro && [overlaps_in_y $box $other_box] && [$other_box xMax] <= [$box xMin]} {
                set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
            }
        }
    } else {
        set gap [expr {[$core xMax] - [$box xMax]}]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $macro && [overlaps_in_y $box $other_box] && [$other_box xMin] >= [$box xMax]} {
                set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
            }
        }
    }
    result [expr {[um $gap] >= $channel_width - 0.01}] "pin channel" \
        [format "%s pins face %s onto %.2f um (at least %.1f)" $name [pin_side $macro] [um $gap] $channel_width]

    set to_south [um [expr {[$box yMin] - [$core yMin]}]]
    set to_north [um [expr {[$core yMax] - [$box yMax]}]]
    result [expr {$to_south >= 0 && $to_north >= 0 && min($to_south, $to_north) <= $macro_pin_grid}] "flush edge" \
        [format "%s %.3f um from the south edge, %.3f um from the north" $name $to_south $to_north]

    # keep-out: no standard cell within the halo
    set keep_out [odb::Rect x [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set intruders {}
    foreach inst $cells {
        set cell_box [$inst getBBox]
        if {[$cell_box xMin] < [$keep_out xMax] && [$keep_out xMin] < [$cell_box xMax] &&
            [$cell_box yMin] < [$keep_out yMax] && [$keep_out yMin] < [$cell_box yMax]} {
            lappend intruders [$inst getName]
        }
    }
    result [expr {![llength $intruders]}] "keep-out" \
        [format "%s: %d cells within %.1f um %s" $name [llength $intruders] $macro_halo [lrange $intruders 0 4]]
}

# ============================================================================
# Pin sides
# ============================================================================

proc edge_of {bterm} {
    global block
    set die [$block getDieArea]
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

proc base_name {name} {
    regsub {\[\d+\]$} $name {} base
    return $base
}

array set expected_edge {}
foreach {edge names} [list north $pins_north south $pins_south west $pins_west] {
    foreach name $names {
        set expected_edge($name) $edge
    }
}
array set expected_span [list north east south centre]

set misplaced {}
set outside {}
set count 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr count
    set name [$bterm getName]
    set base [base_name $name]
    set edge [edge_of $bterm]
    if {![info exists expected_edge($base)] || $expected_edge($base) ne $edge} {
        lappend misplaced "$name:$edge"
        continue
    }
    if {[info exists expected_span($edge)]} {
        set region $expected_span($edge)
        set index [lsearch $bounds $region]
        set box [$bterm getBBox]
        set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] - [um [$core xMin]]}]
        if {$x < [lindex $bounds [expr {$index + 1}]] || $x > [lindex $bounds [expr {$index + 2}]]} {
            lappend outside "$name:[format %.1f $x]"
        }
    }
}
result [expr {![llength $misplaced]}] "pin sides" \
    "$count ports, [llength $misplaced] on the wrong edge [lrange $misplaced 0 5]"
result [expr {![llength $outside]}] "pin spans" \
    "[llength $outside] north or south pins outside their region [lrange $outside 0 5]"

# ============================================================================
# Routing layers
# ============================================================================

set limits [open signoff/$design.limits.toml]
set text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer]} {
    error "no routing layers in the limits"
}
result [expr {[lindex $signal_layers end] eq $top_layer && [lindex $clock_layers end] eq $top_layer}] \
    "signal layers" "flow routes signals on [join $signal_layers -] and clocks on [join $clock_layers -], limit $top_layer"

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
result [expr {![llength $high_pins]}] "pin layers" "[llength $high_pins] signal pins above $top_layer"

set supply_top ""
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && ($supply_top eq "" || [$layer getRoutingLevel] > [$supply_top getRoutingLevel])} {
                set supply_top $layer
            }
        }
    }
}
result [expr {$supply_top ne "" && [$supply_top getName] eq $top_supply_layer}] "supply layers" \
    "grid reaches [expr {$supply_top eq "" ? "nothing" : [$supply_top getName]}], limit $top_supply_layer"

# ============================================================================
# Scan chains
# ============================================================================

# The chains are traced through the netlist from each scan input to its
# scan output, across buffers and inverters, without reading the scan report.
set chain_count 8
set exempt_flops {DFFASRHQN* DFFHQN*_ASAP7_75t_SL}

proc flop_kind {master} {
    global exempt_flops
    foreach pattern $exempt_flops {
        if {[string match $pattern $master]} {
            return exempt
        }
    }
    if {[string match SDF* $master]} {
        return scan
    }
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
        return plain
    }
    return ""
}

proc link_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return inverter
    }
    return ""
}

# Scan inputs and scan output ports that a net reaches through buffers and
# inverters, each with its inversion parity
proc scan_targets {net parity} {
    set targets {}
    set queue [list $net $parity]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out\\\[*" [$bterm getName]]} {
                lappend targets [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [flop_kind [[$inst getMaster] getName]] eq "scan"} {
                lappend targets [list flop $inst $parity]
                continue
            }
            set output [$inst getFirstOutput]
            if {$output eq "NULL"} continue
            switch [link_kind $inst] {
                buffer   { lappend queue [$output getNet] $parity }
                inverter { lappend queue [$output getNet] [expr {!$parity}] }
            }
        }
    }
    return $targets
}

# Second stage of a two-flop synchronizer whose first stage is inst, or NULL
proc sync_second_stage {inst} {
    global block
    if {![regexp {^(.*)\.u_stage1$} [$inst getName] -> wrapper]} {
        return NULL
    }
    set second [$block findInst $wrapper.u_stage2]
    set output [$inst findITerm QN]
    if {$second eq "NULL" || [$output getNet] eq "NULL"} {
        return NULL
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getInst] eq $second && [[$iterm getMTerm] getName] eq "D"} {
            return $second
        }
    }
    return NULL
}

set on_chain {}
set lengths  {}
set chain_ends {}
set sync_breaks {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_name "scan_out\[$chain\]"
    if {$in_port eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
        result 0 "scan chain $chain" "no port scan_in\[$chain\] or $out_name"
        continue
    }
    set net    [$in_port getNet]
    set parity 0
    set flops  {}
    set fault  ""
    while 1 {
        set targets [scan_targets $net $parity]
        if {[llength $targets] != 1} {
            set from [expr {[llength $flops] ? "[[lindex $flops end] getName]/QN" : "scan_in\[$chain\]"}]
            set fault "$from reaches [llength $targets] scan inputs or ports, not one"
            break
        }
        lassign [lindex $targets 0] kind target parity
        if {$kind eq "port"} {
            if {$target ne $out_name} {
                set fault "ends on port $target"
            } elseif {![llength $flops]} {
                set fault "holds no flop"
            }
            break
        }
        if {[dict exists $on_chain $target]} {
            set fault "reaches [$target getName] a second time"
            break
        }
        dict set on_chain $target $chain
        lappend flops $target
        # SI to QN inverts
        set parity [expr {!$parity}]
        set net [[$target findITerm QN] getNet]
    }
    if {$fault ne ""} {
        result 0 "scan chain $chain" "broken after [llength $flops] flops: $fault"
        continue
    }
    lappend lengths [llength $flops]
    result 1 "scan chain $chain" [format "%d flops, parity %s, %s to %s" [llength $flops] \
        [expr {$parity ? "odd" : "even"}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]

    if {[sync_second_stage [lindex $flops end]] ne "NULL"} {
        lappend chain_ends [[lindex $flops end] getName]
    }
    for {set position 0} {$position < [llength $flops] - 1} {incr position} {
        set second [sync_second_stage [lindex $flops $position]]
        if {$second ne "NULL" && [lindex $flops [expr {$position + 1}]] ne $second} {
            lappend sync_breaks [[lindex $flops $position] getName]
        }
    }
}

result [expr {[llength $lengths] == $chain_count}] "scan chains" \
    "[llength $lengths] of $chain_count chains traced from scan_in to scan_out"
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
result [expr {[llength $lengths] == $chain_count && $spread <= 1}] "scan balance" \
    "lengths [join $lengths /], spread $spread (at most 1)"

set off_chain {}
set exempt {}
foreach inst $cells {
    switch [flop_kind [[$inst getMaster] getName]] {
        exempt { lappend exempt [$inst getName] }
        scan   -
        plain  {
            if {![dict exists $on_chain $inst]} {
                lappend off_chain [$inst getName]
            }
        }
    }
}
result [expr {![llength $off_chain] && [dict size $on_chain]}] "scan coverage" \
    "[dict size $on_chain] flops on chains, [llength $off_chain] off [lrange $off_chain 0 4],\
     [llength $exempt] exempt ($exempt_flops)"

# A first stage at a chain's end drives the scan output, and one followed by
# another flop than its own second stage feeds two flops: sign-off's
# synchronizer rule allows neither.
result [expr {![llength $chain_ends] && [llength $lengths]}] "scan chain ends" \
    "[llength $chain_ends] chains end on a synchronizer first stage [lrange $chain_ends 0 4]"
result [expr {![llength $sync_breaks] && [llength $lengths]}] "scan synchronizers" \
    "[llength $sync_breaks] first stages not followed by their second stage [lrange $sync_breaks 0 4]"

# Every scan flop and clock gate takes SE from scan_en, without inversion
proc enable_source {net} {
    global enable_source
    if {[info exists enable_source($net)]} {
        return $enable_source($net)
    }
    set answer ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set answer [expr {[$bterm getName] eq "scan_en" ? "scan_en" : "port [$bterm getName]"}]
        }
    }
    if {$answer eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set answer "no driver"
        } else {
            set inst  [$driver getInst]
            set input [$inst getFirstInput]
            set kind  [link_kind $inst]
            if {$kind eq "buffer" && $input ne "NULL" && [$input getNet] ne "NULL"} {
                set answer [enable_source [$input getNet]]
            } elseif {$kind eq "inverter"} {
                set answer "inverter [$inst getName]"
            } else {
                set answer [$inst getName]
            }
        }
    }
    set enable_source($net) $answer
}

set enable_total 0
set enable_wrong {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[flop_kind $master] ne "scan" && ![string match ICG* $master]} continue
    incr enable_total
    set net [[$inst findITerm SE] getNet]
    set source [expr {$net eq "NULL" ? "nothing" : [enable_source $net]}]
    if {$source ne "scan_en"} {
        lappend enable_wrong "[$inst getName]:$source"
    }
}
result [expr {$enable_total && ![llength $enable_wrong]}] "scan enable" \
    "[expr {$enable_total - [llength $enable_wrong]}] of $enable_total SE pins on scan_en [lrange $enable_wrong 0 2]"

puts "[expr {$failures ? "FLOORPLAN CHECK FAILED" : "FLOORPLAN CHECK PASSED"}]: $failures failures in $odb"
exit [expr {$failures ? 1 : 0}]
