# Buffers that repair puts on long nets over a slice, a blocked channel or
# the strip land up to 93 um from the nearest row, beyond the legalizer's
# default reach of 500 sites and 100 rows (DPL-0036), so legalization may
# move a cell up to 100 um.
if {[info commands ::detailed_placement_stock] eq ""} {
    rename ::detailed_placement ::detailed_placement_stock
    proc ::detailed_placement {args} {
        ::detailed_placement_stock -max_displacement {100 100} {*}$args
    }
}

# The read data registers held for global placement are legalized with the
# rest.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match u_spine/slice_beat_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
