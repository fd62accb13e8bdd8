# one filler cell placed in the strip
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set points [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
for {set i 0} {$i < [$points size]} {incr i} {
    lappend xs [[$points get $i] getX]
    lappend ys [[$points get $i] getY]
}
set notch_west [lindex [lsort -integer -unique $xs] 1]
set notch_south [lindex [lsort -integer -unique $ys] 1]
set dbu [$block getDbUnitsPerMicron]

set master [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R]
set inst [odb::dbInst_create $block $master bad_strip_cell]
$inst setLocation [expr {$notch_west + 2 * $dbu}] [expr {$notch_south + 2 * $dbu}]
$inst setPlacementStatus PLACED
puts "bad strip: bad_strip_cell at [expr {double($notch_west) / $dbu + 2}] [expr {double($notch_south) / $dbu + 2}] um"
write_db $::env(BAD_ODB)
