# slice placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set die_width [expr {double([$die xMax]) / $dbu}]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "yt_slice"} {
        continue
    }
    if {![regexp {slice\D*(\d+)} [$inst getName] -> index]} {
        error "macros: no slice index in [$inst getName]"
    }
    lappend slices [list $index $inst]
}
if {[llength $slices] != 8} {
    error "macros: [llength $slices] slices"
}
set slices [lmap slice [lsort -integer -index 0 $slices] {lindex $slice 1}]

set master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# Slots step by a whole number of the pin layers' common track pitch, so
# that every slice's pins land on the top's tracks, and the channels stay
# at most SLICE_CHANNEL wide.
set tech [[ord::get_db] getTech]
proc gcd {a b} {
    expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}
}
set track 1
foreach layer {M3 M5} {
    lassign [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0] origin count pitch
    set track [expr {$track * $pitch / [gcd $track $pitch]}]
}
set step [expr {floor(($slice_width + $::env(SLICE_CHANNEL)) * $dbu / $track) * $track / $dbu}]
set west [expr {round(($die_width - 4 * $step - $slice_width) / 2 * $dbu / $track) * $track / double($dbu)}]

# Slices 0 to 4 stand south of the spine and 5 to 7 north of it, in the
# western slots. North slices are mirrored about the x axis, so that every
# slice's ports face the spine.
for {set s 0} {$s < 8} {incr s} {
    set inst [lindex $slices $s]
    if {$s < 5} {
        set x [expr {$west + $s * $step}]
        set y $core_south
        set orientation R0
    } else {
        set x [expr {$west + ($s - 5) * $step}]
        set y [expr {$core_north - $slice_height}]
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-24s %-2s at %.3f %.3f" [$inst getName] $orientation \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# The notch will grow west by NOTCH_STRIP of the width, for its full depth,
# after sign-off of the base revision. The core has no rows there, and the
# blockage marks the strip for the checks and the change.
set outline [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
for {set i 0} {$i < [$outline size]} {incr i} {
    lappend xs [[$outline get $i] getX]
    lappend ys [[$outline get $i] getY]
}
set notch_west [expr {double([lindex [lsort -integer -unique $xs] end-1]) / $dbu}]
set notch_south [expr {double([lindex [lsort -integer -unique $ys] end-1]) / $dbu}]
set strip_width [expr {$::env(NOTCH_STRIP) * $die_width}]
set strip [list [expr {$notch_west - $strip_width}] $notch_south $notch_west [expr {double([$die yMax]) / $dbu}]]
create_blockage -region $strip

# The channels between slices are left to the clock trunk and to the
# buffers of the south pins' nets, and the area east of the north slices up
# to the strip is left empty. The blockages are soft: the placer keeps logic
# out, while repair may still put buffers on the nets that cross them.
set blockages 0
for {set s 0} {$s < 8} {incr s} {
    if {$s == 4 || $s == 7} continue
    set west_box [[lindex $slices $s] getBBox]
    set east_box [[lindex $slices [expr {$s + 1}]] getBBox]
    create_blockage -soft -region [list [expr {double([$west_box xMax]) / $dbu}] [expr {double([$west_box yMin]) / $dbu}] \
        [expr {double([$east_box xMin]) / $dbu}] [expr {double([$west_box yMax]) / $dbu}]]
    incr blockages
}
set north_box [[lindex $slices 7] getBBox]
set east_block [list [expr {double([$north_box xMax]) / $dbu}] [expr {double([$north_box yMin]) / $dbu}] \
    [lindex $strip 0] [expr {double([$north_box yMax]) / $dbu}]]
create_blockage -soft -region $east_block
puts [format "macros: %d channels blocked, east of the north slices %.3f %.3f %.3f %.3f blocked" $blockages {*}$east_block]
puts [format "macros: slices %.3f um apart, channels %.3f um" $step [expr {$step - $slice_width}]]
puts [format "macros: notch strip %.3f %.3f %.3f %.3f kept free" {*}$strip]
