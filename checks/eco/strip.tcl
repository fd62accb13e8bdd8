# the late change's strip and pins, on the ECO's database against the base's
set failures 0
proc item {ok text} {
    global failures
    if {$ok} {
        puts "  ok   $text"
    } else {
        puts "  fail $text"
        incr failures
    }
}

proc outline {block} {
    set points [[$block getDieAreaPolygon] getPoints]
    set xs {}
    set ys {}
    for {set i 0} {$i < [$points size]} {incr i} {
        lappend xs [[$points get $i] getX]
        lappend ys [[$points get $i] getY]
    }
    list [lsort -integer -unique $xs] [lsort -integer -unique $ys] [expr {[$points size] - 1}]
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

proc pins {block} {
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set pins [$bterm getName] [lsort $boxes]
    }
    return $pins
}

proc um {value} {
    format %.3f [expr {$value / 1000.0}]
}

foreach name {BASE_ODB ECO_ODB NOTCH_STRIP STRIP_FILE} {
    if {![info exists ::env($name)]} {
        puts "FAIL strip: $name is not set"
        exit 1
    }
}

# both revisions in one session, the base in a second database
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_ODB)
set base [[$base_db getChip] getBlock]
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "strip: base [file normalize $::env(BASE_ODB)]"
puts "strip: eco  [file normalize $::env(ECO_ODB)]"

# outline
lassign [outline $base] base_xs base_ys base_corners
lassign [outline $block] xs ys corners
item [expr {$base_corners == 6 && $corners == 6 && [llength $xs] == 3 && [llength $ys] == 3}] \
    "outline: $corners corners, base $base_corners"
lassign $base_xs die_west base_notch_west die_east
lassign $base_ys die_south notch_south die_north
lassign $xs eco_west notch_west eco_east
lassign $ys eco_south eco_notch_south eco_north
item [expr {$eco_west == $die_west && $eco_east == $die_east && $eco_south == $die_south && $eco_north == $die_north}] \
    "outline: bounding box [um $eco_east] x [um $eco_north] um, base [um $die_east] x [um $die_north] um"
item [expr {$eco_notch_south == $notch_south}] \
    "outline: notch's south side at y [um $eco_notch_south] um, base [um $notch_south] um"
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set width [expr {$base_notch_west - $notch_west}]
set expected [expr {$::env(NOTCH_STRIP) * ($die_east - $die_west)}]
item [expr {abs($width - $expected) < $site}] \
    "strip: [um $width] um wide, [expr {$::env(NOTCH_STRIP) * 100}]% of the width is [um $expected] um, within a site ([um $site] um)"

# The strip runs from the new west side of the notch to the old one, and
# from the notch's south side to the north edge.
set strip [list $notch_west $notch_south $base_notch_west $die_north]
item [expr {$die_north - $notch_south == [lindex $base_ys 2] - [lindex $base_ys 1]}] \
    "strip: x [um $notch_west] to [um $base_notch_west] um, y [um $notch_south] to [um $die_north] um, the notch's full depth of [um [expr {$die_north - $notch_south}]] um"
set file [open $::env(STRIP_FILE) w]
puts $file [lmap value $strip {um $value}]
close $file

# contents
set rows 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$strip]} {
        incr rows
    }
}
item [expr {$rows == 0}] "strip: $rows rows"

set cells {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$strip]} {
        lappend cells [$inst getName]
    }
}
item [expr {[llength $cells] == 0}] "strip: [llength $cells] cells [lrange $cells 0 4]"

set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box {*}$strip]} {
                lappend pins [$bterm getName]
            }
        }
    }
}
item [expr {[llength $pins] == 0}] "strip: [llength $pins] pin shapes [lrange [lsort -unique $pins] 0 4]"

set supply 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box {*}$strip]} {
                incr supply
            }
        }
    }
}
item [expr {$supply == 0}] "strip: $supply supply wires and vias"

# Signal wires are decoded into their segments and vias, each widened by
# half its layer's width.
set signal {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    set hit 0
    while {!$hit} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
            continue
        }
        if {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set point $previous
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
        } else {
            continue
        }
        if {$point eq {}} continue
        if {$previous eq {}} {
            set previous $point
        }
        set half [expr {[[$decoder getLayer] getWidth] / 2}]
        lassign $previous ax ay
        lassign $point bx by
        lassign $strip x0 y0 x1 y1
        if {max($ax, $bx) + $half > $x0 && min($ax, $bx) - $half < $x1
            && max($ay, $by) + $half > $y0 && min($ay, $by) - $half < $y1} {
            set hit 1
        }
        set previous $point
    }
    if {$hit} {
        lappend signal [$net getName]
    }
}
item [expr {[llength $signal] == 0}] "strip: [llength $signal] signal nets with wires or vias [lrange $signal 0 4]"

set fill 0
foreach shape [$block getFills] {
    set box [odb::new_Rect]
    $shape getRect $box
    if {[$box xMax] > [lindex $strip 0] && [$box xMin] < [lindex $strip 2] && [$box yMax] > [lindex $strip 1]} {
        incr fill
    }
}
item [expr {$fill == 0}] "strip: $fill fill shapes"

# pins
# Every signal pin keeps its shapes and layer, except those of the notch's
# west side, which move west by the strip's width in the same order. Supply
# pins are the M7 straps, which the contents items cover.
set base_pins [pins $base]
set eco_pins [pins $block]
set moved {}
set kept 0
set wrong {}
dict for {name boxes} $base_pins {
    if {![dict exists $eco_pins $name]} {
        lappend wrong $name
        continue
    }
    set now [dict get $eco_pins $name]
    set on_side [expr {[llength $boxes] > 0}]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$x1 != $base_notch_west || $y0 < $notch_south} {
            set on_side 0
        }
    }
    if {$on_side} {
        set shifted [lsort [lmap box $boxes {
            lassign $box layer x0 y0 x1 y1
            list $layer [expr {$x0 - $width}] $y0 [expr {$x1 - $width}] $y1
        }]]
        if {$now eq $shifted} {
            lappend moved [list [lindex $boxes 0 2] $name]
        } else {
            lappend wrong $name
        }
    } elseif {$now eq $boxes} {
        incr kept
    } else {
        lappend wrong $name
    }
}
item [expr {[dict size $eco_pins] == [dict size $base_pins]}] "pins: [dict size $eco_pins] signal ports, base [dict size $base_pins]"
item [expr {[llength $wrong] == 0}] "pins: $kept unchanged, [llength $moved] moved by the strip's width, [llength $wrong] otherwise changed [lrange $wrong 0 4]"
set names [lmap pin [lsort -integer -index 0 $moved] {lindex $pin 1}]
set notch_group 1
foreach name $names {
    if {![regexp {^m_axi_(ar|rready)} $name]} {
        set notch_group 0
    }
}
item [expr {[llength $moved] > 0 && $notch_group}] "pins: the moved pins are the AR channel and m_axi_rready, south to north [lrange $names 0 2] ... [lindex $names end]"

if {$failures} {
    puts "FAIL strip: $failures items"
    exit 1
}
puts "PASS strip"
