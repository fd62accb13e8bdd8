# read data register at the spine's middle
# The register's 512 bits come from the fetch's head at the east end and go
# to every slice. Wire length is the same wherever it stands on that line, so
# the placer left it by the fetch and slice 5 at the west end was 600 um
# away. It is held here, halfway between the read data pins and the farthest
# slice pin, for global placement, and legalized with the rest afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^u_spine/slice_beat_(data|first|final|error|post|desc)\M} [$inst getName]]} continue
    if {![[$inst getMaster] isSequential]} continue
    lappend registers $inst
}
if {[llength $registers] < 512} {
    error "gpl_pre: [llength $registers] read data registers found, at least 512 expected"
}

set pin_x {}
foreach bterm [$block getBTerms] {
    if {![string match m_axi_rdata* [$bterm getName]]} continue
    lappend pin_x [lindex [$bterm getFirstPinLocation] 1]
}
set slice_x {}
set slice_y {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match beat_data* [[$iterm getMTerm] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        lappend slice_x $x
        lappend slice_y $y
    }
}
if {$pin_x eq {} || $slice_x eq {}} {
    error "gpl_pre: no read data pins or slice read data pins"
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set x [expr {([mean $pin_x] + [tcl::mathfunc::min {*}$slice_x]) / 2}]
set y [mean $slice_y]

# Registers stand in rows, every other site column free for the buffers
# that repair puts on their nets, in a block about four times as wide as
# high.
set row [lindex [$block getRows] 0]
set site [$row getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set cell_width [[[lindex $registers 0] getMaster] getWidth]
set pitch [expr {2 * $cell_width}]
set per_row [expr {int(ceil(sqrt([llength $registers] * 4.0 * $row_height / $pitch)))}]
set rows [expr {int(ceil([llength $registers] / double($per_row)))}]
set x0 [expr {int(($x - $per_row * $pitch / 2.0) / $site_width) * $site_width}]
set y0 [expr {int(($y - $rows * $row_height / 2.0) / $row_height) * $row_height}]
set core [$block getCoreArea]
set y0 [expr {$y0 + ([$core yMin] % $row_height)}]
set index 0
foreach inst $registers {
    set column [expr {$index % $per_row}]
    set line [expr {$index / $per_row}]
    $inst setLocation [expr {$x0 + $column * $pitch}] [expr {$y0 + $line * $row_height}]
    $inst setPlacementStatus FIRM
    incr index
}
puts [format "gpl_pre: %d read data registers held at (%.1f, %.1f) um, %d rows of %d" \
    [llength $registers] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $rows $per_row]
