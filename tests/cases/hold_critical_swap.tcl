# ----------------------------------------------------------------------------
# hold_critical_swap.tcl
# Setup recovery copy with its hold-critical cells in SLVT
# ----------------------------------------------------------------------------

# The swap takes exactly the cells that the setup recovery keeps for hold,
# so the stage's hold check at FF must then stop below its floor.

source flow/settings.tcl
source flow/swap_list.tcl

set output $flow_dir/tests/hold_critical_swap.odb

read_db $flow_dir/eco_setup_vt.odb
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set stream [open $flow_dir/reports/eco_setup_vt_hold_func_ff.txt]
foreach line [split [read $stream] \n] {
    if {![llength $line]} continue
    set inst [find_listed_inst $block [lindex $line 0]]
    if {$inst eq "NULL"} {
        error "no instance [lindex $line 0]"
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> stem]} continue
    set twin [$db findMaster ${stem}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
    }
}
close $stream
if {!$swapped} {
    error "no cell was swapped"
}
puts "hold_critical_swap: $swapped cells now SLVT"
file mkdir $flow_dir/tests
write_db $output
