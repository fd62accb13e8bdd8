# scan chains by location
# All pins are placed by script, so the flow skips its placement without
# pins. A quick placement here gives the flops their places, and the full
# placement that follows starts afresh with the chains connected.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_placement -density $::env(PLACE_DENSITY)

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
}

# Chain 0 takes the western half of the flops and chain 1 the eastern half.
# Each half is cut into an even number of strips about 5 um wide, walked
# north to south and back, so that every chain starts and ends at the north
# edge next to its scan pins.
set flops [lsort -real -index 0 $flops]
set half [expr {[llength $flops] / 2}]
set halves [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

proc strip_order {flops} {
    set west [lindex $flops 0 0]
    set east [lindex $flops end 0]
    set strips [expr {max(2, 2 * round(($east - $west) / 10.0))}]
    set width [expr {($east - $west) / $strips + 1e-6}]
    set order {}
    for {set s 0} {$s < $strips} {incr s} {
        set strip {}
        foreach flop $flops {
            if {min(int(([lindex $flop 0] - $west) / $width), $strips - 1) == $s} {
                lappend strip $flop
            }
        }
        lappend order {*}[lsort -real [expr {$s % 2 ? "-increasing" : "-decreasing"}] -index 1 $strip]
    }
    return $order
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    return [$iterm getNet]
}

proc connect_port {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm connect $net

    # The RTL ties the output low through a buffer. Once the port leaves that
    # net, the buffer and tie cell behind it go too, as long as nothing else
    # reads them.
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set terms [$old getITerms]
        if {[llength $terms] != 1} break
        set driver [[lindex $terms 0] getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^(TIE|BUF)} $master]} break
        set next NULL
        if {[string match BUF* $master]} {
            set next [[$driver findITerm A] getNet]
        }
        puts "scan chain: [$driver getName] ($master) removed from [$old getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $next
    }
}

for {set chain 0} {$chain < 2} {incr chain} {
    set order [strip_order [lindex $halves $chain]]
    set first [lindex $order 0 2]
    [$first findITerm SI] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set i 1} {$i < [llength $order]} {incr i} {
        set previous [lindex $order [expr {$i - 1}] 2]
        [[lindex $order $i 2] findITerm SI] connect [output_net $block $previous]
    }
    set last [lindex $order end 2]
    connect_port $block "scan_out\[$chain\]" [output_net $block $last]
    puts [format "scan chain %d: %d flops, from %s to %s" $chain [llength $order] [$first getName] [$last getName]]
}
