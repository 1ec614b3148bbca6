# ----------------------------------------------------------------------------
# ir_estimate.tcl
# Static drop per rail at the specified macro power
# ----------------------------------------------------------------------------

source flow/settings.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set odb          [setting IR_ODB     $flow_dir/final.odb]
set power_table  [setting IR_POWER   build/signoff/kyoga_dbf/power/instances.tsv]
set sources_toml [setting IR_SOURCES signoff/kyoga_dbf.power.toml]
set ir_dir       [setting IR_DIR     $flow_dir/ir]
set case         [setting IR_CASE    ""]
set limits_toml  signoff/kyoga_dbf.limits.toml

# Macro power: "spec" charges each macro exactly the specified figure and
# leaves the kit view's own power out; "kit" adds the figure to the kit
# view's power, as sign-off does.
set macro_mode   [setting IR_MACROS  spec]
if {$macro_mode ni {spec kit}} {
    error "IR_MACROS must be spec or kit, not $macro_mode"
}

file mkdir $ir_dir

# ============================================================================
# Limits
# ============================================================================

set stream [open $limits_toml]
set text [read $stream]
close $stream

if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $text -> limit_pct]} {
    error "no ir_drop_pct in $limits_toml"
}
set macro_mw {}
foreach {-> master mw} [regexp -all -line -inline {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $text] {
    dict set macro_mw $master $mw
}
foreach master $macro_masters {
    if {![dict exists $macro_mw $master]} {
        error "no macro power for $master in $limits_toml"
    }
}

# TT supply, the corner of the workload power
set supply_volts 0.70

# ============================================================================
# Resistances
# ============================================================================

# Sheet resistance in ohm per square and cut resistance in ohm per cut. The
# platform's per-micron figures at each layer's minimum width, with M8 and
# M9 taken as M7 and V9 as V8; the database itself carries none.
set resistances {
    M1 1.268   V1 17.2
    M2 0.832   V2 17.2
    M3 0.654   V3 17.2
    M4 0.487   V4 11.8
    M5 0.463   V5 11.8
    M6 0.380   V6 8.2
    M7 0.401   V7 8.2
    M8 0.401   V8 6.3
    M9 0.401   V9 6.3
}

read_db $odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

dict for {layer ohms} $resistances {
    [$tech findLayer $layer] setResistance $ohms
}

# ============================================================================
# Instance power
# ============================================================================

if {![file exists $power_table]} {
    error "no instance power table $power_table"
}
set stream [open $power_table]
set header [split [gets $stream] "\t"]
set name_column  [lsearch -exact $header instance]
set total_column [lsearch -exact $header total_w]
if {$name_column < 0 || $total_column < 0} {
    close $stream
    error "$power_table has no instance and total_w columns"
}
set instance_power {}
while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    dict set instance_power [lindex $fields $name_column] [lindex $fields $total_column]
}
close $stream

# Macros at the specified figure, with or without the kit view's power
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_mw $master]} continue
    set name  [string map {\\ {}} [$inst getName]]
    set added [expr {[dict get $macro_mw $master] * 1e-3}]
    if {$macro_mode eq "kit"} {
        if {![dict exists $instance_power $name]} {
            error "macro $name has no power in $power_table"
        }
        set added [expr {$added + [dict get $instance_power $name]}]
    }
    dict set instance_power $name $added
}

# A test case may change the power or the grid here
if {$case ne ""} {
    source $case
}

set total_watts 0.0
set macro_watts 0.0
set matched 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $instance_power $name]} continue
    set watts [dict get $instance_power $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total_watts [expr {$total_watts + $watts}]
    if {[dict exists $macro_mw [[$inst getMaster] getName]]} {
        set macro_watts [expr {$macro_watts + $watts}]
    }
    incr matched
}
# Every powered instance of the table must be in the database
set missing [expr {[dict size $instance_power] - $matched}]
if {$missing} {
    error "$missing instances of $power_table are not in $odb"
}

foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}

# ============================================================================
# Feed points
# ============================================================================

# Each point of the bump model becomes a square of the strap's width on the
# M9 strap under it. The block pins themselves become plain wires, because
# the solver feeds a net over all of its pins.
set stream [open $sources_toml]
set text [read $stream]
close $stream

proc feed_boxes {net_name text} {
    global block dbu
    set points {}
    set inside 0
    foreach line [split $text "\n"] {
        if {[regexp "^sources\\.$net_name\\s*=" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $line -> layer x y]} {
            lappend points $layer $x $y
        } elseif {$inside} {
            set inside 0
        }
    }
    set net [$block findNet $net_name]
    set boxes {}
    foreach {layer x y} $points {
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set found {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
                set half [expr {[$box getDX] / 2}]
                set found [list $layer [$box xMin] [expr {$y - $half}] [$box xMax] [expr {$y + $half}]]
            }
        }
        if {$found eq ""} {
            error "feed point $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] is on no $net_name strap"
        }
        lappend boxes $found
    }
    if {![llength $boxes]} {
        error "no feed points for $net_name"
    }
    return $boxes
}

# ============================================================================
# Analysis
# ============================================================================

puts [format "power %.2f mW, %.2f mW of it in macros (%s), %d instances" \
    [expr {$total_watts * 1e3}] [expr {$macro_watts * 1e3}] $macro_mode $matched]

set failures 0
foreach net_name [list $power_net $ground_net] {
    set net   [$block findNet $net_name]
    set boxes [feed_boxes $net_name $text]

    set wire [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        set bterm [odb::dbBTerm_create $net ${net_name}_feed]
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
        odb::dbBox_create $bpin [$tech findLayer [lindex $box 0]] {*}[lrange $box 1 end]
    }
    $bpin setPlacementStatus FIRM

    set voltage_file $ir_dir/$net_name.voltage.csv
    file delete $voltage_file
    analyze_power_grid -net $net_name -voltage_file $voltage_file

    # Worst instance terminal of the rail
    set stream [open $voltage_file]
    gets $stream
    set worst -1.0
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$net_name eq $power_net ? $supply_volts - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where [list $inst $x $y]
        }
    }
    close $stream
    if {$worst < 0} {
        error "no voltages in $voltage_file"
    }

    set pct [expr {100.0 * $worst / $supply_volts}]
    set passed [expr {$pct <= $limit_pct}]
    if {!$passed} {
        incr failures
    }
    puts [format "%-4s %-4s %6.3f %% (at most %.1f), %5.2f mV at %s (%s, %s), %d feed points" \
        $net_name [expr {$passed ? "PASS" : "FAIL"}] $pct $limit_pct [expr {$worst * 1e3}] {*}$where [llength $boxes]]
}

if {$failures} {
    exit 1
}
