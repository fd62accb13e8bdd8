foreach name {ODB GRID} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
if {![file readable $::env(ODB)]} {
    error "no readable database '$::env(ODB)'"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out [open $::env(GRID) w]
set nets {VDD VSS}

# units and resistances
puts $out "dbu [$block getDbUnitsPerMicron]"
foreach name {M6 M7 V6} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "the technology has no layer $name"
    }
    puts $out "resistance $name [$layer getResistance]"
}

# top straps on M6 and M7, and the vias between them
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "the database has no net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} {
                    continue
                }
                set cuts 0
                foreach shape [$via getBoxes] {
                    if {[[$shape getTechLayer] getType] eq "CUT"} {
                        incr cuts
                    }
                }
                puts $out "via $net_name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $cuts"
            } else {
                set layer [[$box getTechLayer] getName]
                if {$layer in {M6 M7}} {
                    puts $out "wire $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
    }
}

# hardened blocks and their M6 supply pins
set mirror {R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}}
set blocks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    incr blocks
    set orient [$inst getOrient]
    if {![dict exists $mirror $orient]} {
        error "[$inst getName] is placed in $orient, and only unrotated orientations are handled"
    }
    lassign [$inst getOrigin] origin_x origin_y
    set box [$inst getBBox]
    puts $out "block [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $orient $origin_x $origin_y"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $nets} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M6"} {
                    continue
                }
                lassign [dict get $mirror $orient] sign_x sign_y
                set x0 [expr {$origin_x + $sign_x * [$shape xMin]}]
                set x1 [expr {$origin_x + $sign_x * [$shape xMax]}]
                set y0 [expr {$origin_y + $sign_y * [$shape yMin]}]
                set y1 [expr {$origin_y + $sign_y * [$shape yMax]}]
                puts $out [format "pin %s %s %d %d %d %d" [$net getName] [$inst getName] \
                    [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            }
        }
    }
}
if {!$blocks} {
    error "the database holds no hardened block"
}

# standard cells of the top
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $out "cell [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
}
close $out
puts "grid written to $::env(GRID)"
