# die from the slice's size
# Five slices stand south of the spine and three north of it, with channels
# between them. The five southern slices set the width and the 1.6:1 ratio
# the height, and the spine takes what the two slice rows leave. The
# north-east corner is notched for the HBM controller, a quarter of the width
# by a third of the height.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [$db findMaster yt_slice]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
proc snap {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
}

set channel $::env(SLICE_CHANNEL)
set side_margin [expr {$channel / 2.0}]
set core_margin [expr {4 * $row_height}]
set width [snap [expr {5 * $slice_width + 4 * $channel + 2 * $side_margin}] $site_width]
set height [snap [expr {$width / $::env(DIE_ASPECT)}] $row_height]
set spine [expr {$height - 2 * $slice_height - 2 * $core_margin}]
if {$spine < $::env(SPINE_MIN_HEIGHT)} {
    error [format "die: spine of %.3f um under %s um" $spine $::env(SPINE_MIN_HEIGHT)]
}
set notch_width [snap [expr {$width / 4}] $site_width]
set notch_height [snap [expr {$height / 3}] $row_height]

set ::env(DIE_AREA) [lmap value [list 0 0 $width 0 $width [expr {$height - $notch_height}] \
    [expr {$width - $notch_width}] [expr {$height - $notch_height}] \
    [expr {$width - $notch_width}] $height 0 $height] {format %.3f $value}]

# The strip that the notch takes later has no rows, so that neither taps
# nor cells can land in it.
set strip_west [expr {floor(($width - $notch_width - $::env(NOTCH_STRIP) * $width) / $site_width) * $site_width}]
set m $core_margin
set ::env(CORE_AREA) [lmap value [list $m $m [expr {$width - $m}] $m \
    [expr {$width - $m}] [expr {$height - $notch_height - $m}] \
    $strip_west [expr {$height - $notch_height - $m}] \
    $strip_west [expr {$height - $m}] $m [expr {$height - $m}]] {format %.3f $value}]

puts [format "die: %.3f x %.3f um (%.3f:1), spine %.3f um, notch %.3f x %.3f um, strip from x %.3f, slices %.3f x %.3f um" \
    $width $height [expr {$width / $height}] $spine $notch_width $notch_height $strip_west $slice_width $slice_height]
