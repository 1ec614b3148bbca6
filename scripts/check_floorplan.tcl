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

# Rounding the height up to whole row pairs may take up to two points
result [expr {$planned <= $core_utilization + 0.005 && $planned >= $core_utilization - 0.02}] utilization \
    [format "%.3f of the core at the floorplan with scan (target %.2f), %.3f placed" $planned $core_utilization $placed]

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

set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops} {
    result 0 "scan chains" "$scan_flops scan flops, but the chain check is not written yet"
} else {
    puts [format "%-6s %-22s %s" "NONE" "scan chains" "not checked: the design has no scan flops yet"]
}

puts "[expr {$failures ? "FLOORPLAN CHECK FAILED" : "FLOORPLAN CHECK PASSED"}]: $failures failures in $odb"
exit [expr {$failures ? 1 : 0}]
