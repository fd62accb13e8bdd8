# core outline and its utilization by the synthesized netlist
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master $dbu]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master $dbu]}]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavor]
        && ![string match *meta_q* [$inst getName]]} {
        set scan [$db findMaster SDFHx${drive}_$flavor]
        set scan_growth [expr {$scan_growth + [master_area $scan $dbu] - [master_area $master $dbu]}]
    }
}

# The scan swap comes after sizing, so its growth is counted here.
set used [expr {$cell_area + $scan_growth + $macro_area}]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $::env(SLICE_CORE_SIZE) core_width core_height
set utilization [expr {100.0 * $used / $core_width / $core_height}]
if {$utilization > $::env(SLICE_UTILIZATION_MAX)} {
    error [format "core size: cells and macros fill %.1f%% of the core, over %s%%" $utilization $::env(SLICE_UTILIZATION_MAX)]
}

set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [lmap value [list 0 0 $die_width $die_height] {format %.3f $value}]
set ::env(CORE_AREA) [lmap value [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] {format %.3f $value}]

puts [format "core size: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "core size: core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um" \
    $core_width $core_height $utilization $die_width $die_height]
