# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at about 19.
set_wire_rc -clock -layer M5
source $::env(LEVEL_DIR)/dpl_reach.tcl

global block dbu trunk_master
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# slice clock pins
# They leave the port net here and are hung on the trunk's slice branch.
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set ::slice_clock_pins {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lappend ::slice_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
}
puts "cts: [llength $::slice_clock_pins] slice clock pins taken off the port net"

# clock gates
# Each copy drives its registers directly and becomes one stage of the leaf
# tree, so it must be strong enough for its group without a buffer below.
source $::env(LEVEL_DIR)/../common/gate_split.tcl
split_clock_gates $::env(GATE_SPLIT_SIZE) $::env(GATE_MASTER)
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $::env(GATE_MASTER)]
    }
}

# trunk
proc trunk_buffer {name x y input} {
    global block dbu trunk_master
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# buffers from (x0, y0) to (x1, y1), at most spacing apart, the last at the end
proc trunk_line {name x0 y0 x1 y1 spacing input} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $spacing)))}]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
        set net [trunk_buffer "${name}_$i" $x $y $net]
    }
    return $net
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set spacing $::env(TRUNK_SPACING)
set columns {}
foreach entry $::slice_clock_pins {
    lassign $entry inst_name pin_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    lassign [center [$pin getBBox]] x y
    dict lappend columns [format %.3f $x] [list $pin $y]
}
set pin_ys [lmap entry [concat {*}[dict values $columns]] {lindex $entry 1}]
set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set xs [lsort -real [dict keys $columns]]
set middle_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]

lassign [center [[lindex [$port getBPins] 0] getBBox]] port_x port_y
set net [trunk_buffer clktrunk_pin $port_x [expr {$port_y + 2}] $port_net]
set net [trunk_line clktrunk_channel $port_x [expr {$port_y + 2}] $port_x $spine_y $spacing $net]
set root_net [trunk_line clktrunk_spine $port_x $spine_y $middle_x $spine_y $spacing $net]

# register sinks
# Every other sink of the port net moves to a holding net here, and later to
# the register taps.
set register_net [odb::dbNet_create $block clkreg_sinks]
$register_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clktrunk_pin"} continue
    $iterm disconnect
    $iterm connect $register_net
}

# slice branch
# Nodes west and east of the root at each column of slice pins, and a tap
# buffer beside each slice pin on the spine's side.
set nodes {}
foreach side {west east} {
    set previous $root_net
    set previous_x $middle_x
    set side_xs [lmap x $xs {
        if {$side eq "west" ? $x >= $middle_x - 1 : $x <= $middle_x + 1} continue
        set x
    }]
    if {$side eq "west"} {
        set side_xs [lreverse $side_xs]
    }
    foreach x $side_xs {
        set previous [trunk_line clktrunk_[format %.0f $x] $previous_x [expr {$spine_y + 3}] $x [expr {$spine_y + 3}] $spacing $previous]
        set previous_x $x
        dict set nodes $x $previous
    }
}
foreach x $xs {
    if {abs($x - $middle_x) <= 1} {
        dict set nodes $x [trunk_buffer clktrunk_middle $middle_x [expr {$spine_y + 3}] $root_net]
    }
}
set ::slice_taps {}
dict for {x pins} $columns {
    foreach entry $pins {
        lassign $entry pin y
        set inst_name [[$pin getInst] getName]
        set y [expr {$y < $spine_y ? $y + 2 : $y - 3}]
        set net [trunk_buffer clktap_$inst_name $x $y [dict get $nodes $x]]
        $pin connect $net
        lappend ::slice_taps "$inst_name/[[$pin getMTerm] getName]"
    }
}
global_connect
set trunk_buffers [llength [lmap inst [$block getInsts] {
    if {![string match clktrunk_* [$inst getName]] && ![string match clktap_* [$inst getName]]} continue
    set inst
}]]
puts [format "cts: trunk of %d buffers, spine at y %.3f, root at x %.3f, %d slice taps" \
    $trunk_buffers $spine_y $middle_x [llength $::slice_taps]]

# leaf stage
# The ungated registers are grouped by location under leaf buffers, and the
# gate copies stand beside theirs, so that gates and leaf buffers form one
# level. A stand-in register at each leaf driver takes its place while the
# tree is built, and gives the driver back afterwards.
proc bisect {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    set half [expr {max(1, round([llength $items] / (2.0 * $size))) * $size}]
    concat [bisect [lrange $items 0 [expr {$half - 1}]] $size] [bisect [lrange $items $half end] $size]
}

proc centre {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc sinks_of {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend items [list $x $y $iterm]
        }
    }
    return $items
}

set db [ord::get_db]
set leaf_master [$db findMaster $::env(LEAF_BUFFER)]
set registers {}
set gates {}
foreach item [sinks_of $register_net] {
    set inst [[lindex $item 2] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend registers $item
    }
}
set ::leaf_drivers {}
set index 0
foreach group [bisect $registers $::env(LEAF_GROUP_SIZE)] {
    set buffer [odb::dbInst_create $block $leaf_master "clkleaf_$index"]
    set net [odb::dbNet_create $block "clkleaf_${index}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach item $group {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $net
    }
    lassign [centre $group] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $register_net
    lappend ::leaf_drivers [list [$buffer getName] A]
    incr index
}
foreach gate $gates {
    lassign [centre [sinks_of [[$gate findITerm GCLK] getNet]]] x y
    $gate setLocation $x $y
    lappend ::leaf_drivers [list [$gate getName] CLK]
}

# register taps
# The leaf drivers are shared out by x into groups of equal count, and each
# group gets a tap buffer at its centre, hung on the trunk node nearest it.
# The tree builder grows one small tree below each tap.
set stand_in_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set drivers {}
set index 0
foreach entry $::leaf_drivers {
    lassign [[$block findInst [lindex $entry 0]] getLocation] x y
    lappend drivers [list $x $y $index]
    incr index
}
set drivers [lsort -integer -index 0 $drivers]
set taps $::env(REGISTER_TAPS)
set per_tap [expr {int(ceil([llength $drivers] / double($taps)))}]
set node_xs [lsort -real [dict keys $nodes]]
set ::register_taps {}
for {set t 0} {$t < $taps} {incr t} {
    set group [lrange $drivers [expr {$t * $per_tap}] [expr {($t + 1) * $per_tap - 1}]]
    if {$group eq {}} continue
    lassign [centre $group] x y
    set x [expr {$x / double($dbu)}]
    set nearest [lindex $node_xs 0]
    foreach node_x $node_xs {
        if {abs($node_x - $x) < abs($nearest - $x)} {
            set nearest $node_x
        }
    }
    set tap_net [trunk_buffer clkregtap_$t $x [expr {$spine_y - 3}] [dict get $nodes $nearest]]
    foreach item $group {
        set index [lindex $item 2]
        lassign [lindex $::leaf_drivers $index] name pin
        set driver [$block findInst $name]
        set stand_in [odb::dbInst_create $block $stand_in_master "clkstandin_$index"]
        lassign [$driver getLocation] dx dy
        $stand_in setLocation $dx $dy
        $stand_in setPlacementStatus PLACED
        [$driver findITerm $pin] disconnect
        [$stand_in findITerm CLK] connect $tap_net
    }
    lappend ::register_taps [list clkregtap_$t [lmap item $group {lindex $item 2}]]
}
odb::dbNet_destroy $register_net
global_connect
puts [format "cts: %d leaf buffers for %d ungated registers and %d gates, under %d register taps" \
    [expr {[llength $::leaf_drivers] - [llength $gates]}] [llength $registers] [llength $gates] [llength $::register_taps]]

# The builder grows trees below the register taps and the AHB clock only.
# The gate copies' outputs are left as they are, each a leaf net.
set clock_nets [lmap entry $::register_taps {string cat [lindex $entry 0] _net}]
lappend clock_nets [[[$block findBTerm clk_ahb] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -buf_list $::env(CTS_BUF_LIST) \
    -root_buf BUFx24_ASAP7_75t_L -no_insertion_delay -repair_clock_nets -clk_nets $clock_nets]
puts "cts: tree builder arguments $::env(CTS_ARGS)"
