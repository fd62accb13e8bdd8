# clock gates in the leaf stage
# The tree builder would put the clock gates on a tree of their own and
# balance it against the registers', and the two drift apart once routed.
# Here every register hangs on a gate or on a leaf buffer of its own, and the
# builder sees one stand-in flop for each of them.

# A gate whose registers spread wider than span (half perimeter, um) is
# copied, and its registers shared out along the longer side, so that no gate
# drives a long leaf net.
proc split_spread_gates {span} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set copies 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set sinks {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $x $y $iterm]
            }
        }
        if {[llength $sinks] < 2} continue
        set xs [lmap sink $sinks {lindex $sink 0}]
        set ys [lmap sink $sinks {lindex $sink 1}]
        set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
        set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$width + $height <= $span} continue

        set parts [expr {int(ceil(($width + $height) / $span))}]
        set size [expr {int(ceil([llength $sinks] / double($parts)))}]
        set sinks [lsort -integer -index [expr {$width > $height ? 0 : 1}] $sinks]
        for {set part 1} {$part * $size < [llength $sinks]} {incr part} {
            set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$part"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_part$part"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                [lindex $sink 2] connect $net
            }
            $copy setLocation [lindex $group 0 0] [lindex $group 0 1]
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    global_connect
    puts "cts: $copies more gate copies for registers spread over more than $span um"
}

# Split a list of {x y item} at the median of its longer side until no
# group holds more than size.
proc bisect {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $items] / 2}]
    concat [bisect [lrange $items 0 [expr {$half - 1}]] $size] [bisect [lrange $items $half end] $size]
}

proc centre {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
    }
    list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

# Gates and leaf buffers are placed at the centre of their registers, and
# each gate starts at ICGx3.
proc build_leaf_stage {clock_net size buffer_name stand_in_name} {
    global leaf_drivers
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clock [$block findNet $clock_net]
    set leaf_drivers {}

    # free registers behind leaf buffers
    set registers {}
    foreach iterm [$clock getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match *DF* [[$inst getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        lappend registers [list $x $y $iterm]
    }
    set index 0
    foreach group [bisect $registers $size] {
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_name] "leaf_clkbuf_$index"]
        set net [odb::dbNet_create $block "leaf_clknet_$index"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach item $group {
            [lindex $item 2] connect $net
        }
        lassign [centre $group] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend leaf_drivers [list [$buffer getName] A]
        incr index
    }

    # clock gates
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        if {[[$gate findITerm CLK] getNet] ne $clock} {
            error "leaf_gates: [$gate getName] is not clocked from $clock_net"
        }
        set items {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend items [list $x $y $iterm]
            }
        }
        lassign [centre $items] x y
        $gate swapMaster [$db findMaster ICGx3_ASAP7_75t_R]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend leaf_drivers [list [$gate getName] CLK]
    }

    # stand-ins
    set master [$db findMaster $stand_in_name]
    set index 0
    set drivers {}
    foreach entry $leaf_drivers {
        lassign $entry name pin
        set driver [$block findInst $name]
        set stand_in [odb::dbInst_create $block $master "leaf_stand_in_$index"]
        [$stand_in findITerm CLK] connect $clock
        lassign [$driver getLocation] x y
        $stand_in setLocation $x $y
        $stand_in setPlacementStatus PLACED
        [$driver findITerm $pin] disconnect
        lappend drivers [list $name $pin [$stand_in getName]]
        incr index
    }
    set leaf_drivers $drivers
    global_connect
    puts "cts: leaf stage of $index drivers, [llength $registers] free registers behind [llength [bisect $registers $size]] leaf buffers"
}

proc max_arrival {pin} {
    clock_arrival $pin
}

proc min_arrival {pin} {
    sta::worst_slack_cmd min
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
    if {$path eq "NULL"} {
        error "leaf_gates: no arrival at [get_full_name $pin]"
    }
    return [$path arrival]
}

# mean late and early arrival of the registers' clock pins
proc register_arrivals {} {
    set late {}
    set early {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        lappend late [max_arrival $pin]
        lappend early [min_arrival $pin]
    }
    list [mean $late] [mean $early] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [llength $late]
}

proc report_register_arrivals {label} {
    lassign [register_arrivals] late early late_min late_max early_min early_max count
    puts [format "clock: %s, %d registers, slow %.1f to %.1f ps (mean %.1f), fast %.1f to %.1f ps (mean %.1f)" \
        $label $count [expr {$late_min * 1e12}] [expr {$late_max * 1e12}] [expr {$late * 1e12}] \
        [expr {$early_min * 1e12}] [expr {$early_max * 1e12}] [expr {$early * 1e12}]]
}

proc iterm_pin {iterm} {
    sta_pin [$iterm getInst] [[$iterm getMTerm] getName]
}

proc group_arrival {iterms} {
    set late {}
    set early {}
    foreach iterm $iterms {
        set pin [iterm_pin $iterm]
        lappend late [max_arrival $pin]
        lappend early [min_arrival $pin]
    }
    list [mean $late] [mean $early]
}

# The drivers that a size step may take, slowest first.
set ::leaf_sizes {
    {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}

proc driver_sinks {driver} {
    set output [lindex [lmap iterm [$driver getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }] 0]
    lmap iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

# Each driver takes its stand-in's place on the tree. Drivers whose
# registers arrive more than tolerance off the mean of all registers are then
# sized one step a round, within the clock slew limit. Drivers stay on the
# net they were built on, since moving them between last-level nets piled
# up to 19 drivers on one net and routing then added 68% to the insertion.
proc hang_leaf_stage {tolerance rounds slew_limit} {
    global leaf_drivers
    set block [ord::get_db_block]
    foreach entry $leaf_drivers {
        lassign $entry name pin stand_in
        set stand_in [$block findInst $stand_in]
        set net [[$stand_in findITerm CLK] getNet]
        odb::dbInst_destroy $stand_in
        [[$block findInst $name] findITerm $pin] connect $net
    }
    puts "cts: [llength $leaf_drivers] leaf drivers hung on the tree"

    size_leaf_drivers $tolerance $rounds $slew_limit
}

# One size step a round for every driver off by more than tolerance. A
# driver whose registers see a clock slew above slew_limit (in the timer's
# units, at the slowest corner loaded) steps up whatever its error, and one
# near the limit does not step down. The errors of the last round are
# returned in the order of leaf_drivers.
proc size_leaf_drivers {tolerance rounds slew_limit} {
    global leaf_drivers leaf_sizes
    set block [ord::get_db_block]
    set db [ord::get_db]
    # A driver that would step back the way it came stays where it is.
    set directions {}
    for {set round 0} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        lassign [register_arrivals] target
        set errors {}
        set steps {}
        foreach entry $leaf_drivers {
            set name [lindex $entry 0]
            set driver [$block findInst $name]
            lassign [group_arrival [driver_sinks $driver]] late early
            set error [expr {$late - $target}]
            lappend errors $error
            if {$round == $rounds} continue
            set slew 0
            foreach iterm [driver_sinks $driver] {
                set slew [expr {max($slew, [get_property [iterm_pin $iterm] slew_max])}]
            }
            if {$slew > $slew_limit} {
                set direction 1
                dict set directions $name 1
            } else {
                if {abs($error) <= $tolerance} continue
                set direction [expr {$error > 0 ? 1 : -1}]
                if {$direction < 0 && $slew > 0.8 * $slew_limit} continue
                if {[dict exists $directions $name] && [dict get $directions $name] != $direction} continue
            }
            set master [[$driver getMaster] getName]
            foreach sizes $leaf_sizes {
                set index [lsearch -exact $sizes $master]
                if {$index < 0} continue
                incr index $direction
                if {$index >= 0 && $index < [llength $sizes]} {
                    lappend steps $driver [lindex $sizes $index]
                    dict set directions $name $direction
                }
            }
        }
        foreach {driver master} $steps {
            $driver swapMaster [$db findMaster $master]
        }
        set sorted [lsort -real $errors]
        set count [llength $sorted]
        puts [format "cts: leaf round %d, mean %.1f ps, drivers' registers %.1f to %.1f ps off (10%% %.1f, 90%% %.1f), %d resized" \
            $round [expr {$target * 1e12}] [expr {[lindex $sorted 0] * 1e12}] [expr {[lindex $sorted end] * 1e12}] \
            [expr {[lindex $sorted [expr {$count / 10}]] * 1e12}] [expr {[lindex $sorted [expr {9 * $count / 10}]] * 1e12}] \
            [expr {[llength $steps] / 2}]]
        if {$steps eq {}} break
    }
    return $errors
}

