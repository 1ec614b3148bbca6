# ----------------------------------------------------------------------------
# rotated_macro.tcl
# Placed database with one delay macro turned round
# ----------------------------------------------------------------------------

# Turning the east macro of a facing pair by 180 degrees keeps its outline
# but points its pins at the back of the next pair, so the floorplan check
# must fail on its pin channel.

source flow/settings.tcl

set macro  u_delay_mem.u_ram_i1.u_macro
set output $flow_dir/tests/rotated_macro.odb

read_db $flow_dir/place.odb
set inst [[ord::get_db_block] findInst $macro]
if {$inst eq "NULL"} {
    error "$macro is not in the database"
}
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setLocation $x $y
$inst setPlacementStatus FIRM
set moved [$inst getBBox]
if {[$moved xMin] != $x || [$moved yMin] != $y} {
    error "$macro moved while turning"
}

file mkdir [file dirname $output]
write_db $output
