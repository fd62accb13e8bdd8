source $::env(SCRIPTS_DIR)/load.tcl
set base_variant $::env(ECO_BASE_VARIANT)
load_design ../$base_variant/6_final.odb ../$base_variant/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set base [file normalize $::env(RESULTS_DIR)/../$base_variant]

proc um {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# base timing
# The finish stage's extraction of the base is read for every corner, and the
# ECO's own extraction later in the same way, so that the two compare.
read_spef $base/6_final.spef
source [file join [file dirname [info script]] .. flow common eco_util.tcl]
report_state "base"

# outline
set points [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
for {set i 0} {$i < [$points size]} {incr i} {
    lappend xs [[$points get $i] getX]
    lappend ys [[$points get $i] getY]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
if {[llength $xs] != 3 || [llength $ys] != 3} {
    error "eco: the die is not a rectangle with one notched corner"
}
lassign $xs die_west notch_west die_east
lassign $ys die_south notch_south die_north
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# The strip's west edge is rounded down to a site, as the base floorplan
# rounded the end of its rows there.
set strip_width [expr {$::env(NOTCH_STRIP) * ($die_east - $die_west)}]
set strip_west [expr {int(floor(($notch_west - $strip_width) / $site)) * $site}]
set strip [list $strip_west $notch_south $notch_west $die_north]
puts "eco: die [um $die_east] x [um $die_north] um, notch from x [um $notch_west] and y [um $notch_south]"
puts "eco: strip [um $strip_west] [um $notch_south] [um $notch_west] [um $die_north], [um [expr {$notch_west - $strip_west}]] um wide"

# The base must have kept the strip clear of rows and cells. A database
# that the ECO has already cut fails here too.
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$strip]} {
        error "eco: row [$row getName] reaches into the strip"
    }
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$strip]} {
        error "eco: [$inst getName] lies in the strip"
    }
}

# supply straps
# Straps that only cross the strip are cut back to where the base grid ends
# at the notch: a vertical strap to the end of its layer's straps east of the
# notch, a horizontal one to the east edge of the last vertical strap below
# it that stays. Vias in the strip go.
set ends {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box xMin] < $notch_west || [$box yMax] > $notch_south} continue
            set layer [[$box getTechLayer] getName]
            if {![dict exists $ends $layer] || [$box yMax] > [dict get $ends $layer]} {
                dict set ends $layer [$box yMax]
            }
        }
    }
}
set kept_vertical {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getDirection] ne "VERTICAL"} continue
            if {[$box xMax] <= $strip_west} {
                dict lappend kept_vertical [[$box getTechLayer] getRoutingLevel] [list [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
}
proc cut_box {box x0 y0 x1 y1} {
    upvar ends ends kept_vertical kept_vertical strip_west strip_west notch_south notch_south
    set layer [$box getTechLayer]
    if {[$layer getDirection] eq "VERTICAL"} {
        if {[$box yMin] >= $notch_south} {
            return {}
        }
        if {![dict exists $ends [$layer getName]]} {
            error "eco: no $layer strap ends at the notch"
        }
        return [list [$box xMin] [$box yMin] [$box xMax] [dict get $ends [$layer getName]]]
    }
    if {[$box xMin] >= $strip_west} {
        return {}
    }
    set east {}
    set below [expr {[$layer getRoutingLevel] - 1}]
    if {[dict exists $kept_vertical $below]} {
        foreach strap [dict get $kept_vertical $below] {
            lassign $strap x strap_south strap_north
            if {$strap_south <= [$box yMin] && $strap_north >= [$box yMax] && ($east eq {} || $x > $east)} {
                set east $x
            }
        }
    }
    if {$east eq {}} {
        set east $strip_west
    }
    return [list [$box xMin] [$box yMin] $east [$box yMax]]
}
set straps_cut 0
set straps_removed 0
set vias_removed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![overlaps $box {*}$strip]} continue
            if {[$box isVia]} {
                odb::dbSBox_destroy $box
                incr vias_removed
                continue
            }
            set layer [$box getTechLayer]
            set type [$box getWireShapeType]
            set rect [cut_box $box {*}$strip]
            odb::dbSBox_destroy $box
            if {$rect eq {}} {
                incr straps_removed
                continue
            }
            odb::dbSBox_create $swire $layer {*}$rect $type
            incr straps_cut
        }
    }
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {![overlaps $box {*}$strip]} continue
                set layer [$box getTechLayer]
                set rect [cut_box $box {*}$strip]
                odb::dbBox_destroy $box
                if {$rect ne {}} {
                    odb::dbBox_create $bpin $layer {*}$rect
                }
            }
        }
    }
}
puts "eco: supply straps, $straps_cut cut at the notch, $straps_removed removed, $vias_removed vias removed"

# signal wires
# A net loses its wires if any of its segments or vias reaches into the
# strip. Wires are taken as a path's points on each layer, widened by half
# the layer's width.
proc wire_in_strip {wire x0 y0 x1 y1} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
            || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
            set previous {}
            continue
        }
        if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT
            && $opcode != $odb::dbWireDecoder_VIA && $opcode != $odb::dbWireDecoder_TECH_VIA} continue
        if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set point $previous
        } else {
            set point [lrange [$decoder getPoint] 0 1]
        }
        if {$point eq {}} continue
        set half [expr {[[$decoder getLayer] getWidth] / 2 + 1}]
        if {$previous eq {}} {
            set previous $point
        }
        lassign $previous ax ay
        lassign $point bx by
        if {max($ax, $bx) + $half > $x0 && min($ax, $bx) - $half < $x1
            && max($ay, $by) + $half > $y0 && min($ay, $by) - $half < $y1} {
            return 1
        }
        set previous $point
    }
    return 0
}
set dirty {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_in_strip $wire {*}$strip]} {
        dict set dirty [$net getName] $net
    }
}
puts "eco: [dict size $dirty] nets with wires in the strip"

# pins on the notch's west side
# They move west with the side by the strip's width, each at its height and
# on its layer, so that their order stays.
set shift [expr {$notch_west - $strip_west}]
set moved {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMax] != $notch_west || [$box yMin] < $notch_south} continue
        foreach shape [$bpin getBoxes] {
            set layer [$shape getTechLayer]
            set rect [list [expr {[$shape xMin] - $shift}] [$shape yMin] [expr {[$shape xMax] - $shift}] [$shape yMax]]
            odb::dbBox_destroy $shape
            odb::dbBox_create $bpin $layer {*}$rect
        }
        lappend moved [$bterm getName]
        dict set dirty [[$bterm getNet] getName] [$bterm getNet]
    }
}
foreach name $moved {
    if {![string match m_axi_* $name]} {
        error "eco: $name is on the notch's west side"
    }
}
puts "eco: [llength $moved] pins moved [um $shift] um west"

# new outline
# Setting the polygon also moves the system obstruction that covers the notch.
set corners [odb::new_Points]
foreach {x y} [list $die_west $die_south $die_west $die_north $strip_west $die_north \
    $strip_west $notch_south $die_east $notch_south $die_east $die_south] {
    $corners push [odb::new_Point $x $y]
}
$block setDieArea [odb::new_Polygon $corners]

# the strip's own blockage, now outside the die
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $strip_west && [$box xMax] <= $notch_west && [$box yMin] >= $notch_south} {
        odb::dbBlockage_destroy $blockage
    }
}

# A blockage that reaches into the strip from the west is cut back to the
# strip's edge. The one east of the north slices ends 13 nm inside it, since
# the base's floorplan rounds only the strip to a site.
set cut_blockages 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $strip_west || [$box xMax] <= $strip_west || [$box yMax] <= $notch_south} continue
    set soft [$blockage isSoft]
    set density [$blockage getMaxDensity]
    set rect [list [$box xMin] [$box yMin] $strip_west [$box yMax]]
    odb::dbBlockage_destroy $blockage
    set blockage [odb::dbBlockage_create $block {*}$rect]
    if {$soft} {
        $blockage setSoft
    }
    $blockage setMaxDensity $density
    incr cut_blockages
}
puts "eco: $cut_blockages placement blockages cut back to the strip's edge"

# Each net that crossed the strip loses its wires. The routing step takes
# the nets and the strip from the two lists written here.
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set file [open $::env(RESULTS_DIR)/5_4_eco_nets.txt w]
puts $file [join [lsort [dict keys $dirty]] \n]
close $file
set file [open $::env(RESULTS_DIR)/5_4_eco_strip.txt w]
puts $file $strip
close $file
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
