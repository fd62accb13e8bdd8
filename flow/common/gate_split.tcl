# clock gate split
# The tree builder clocks a gate early by the depth of the branch below it,
# and the gate's enable path loses that time. A gate that drives more than
# split_size registers is copied, and its registers are shared out among the
# copies by location, so that each copy drives one leaf net directly.
proc split_clock_gates {split_size master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set dbu [$block getDbUnitsPerMicron]
    set copies 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set output [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $x $y $iterm]
            }
        }
        set count [llength $sinks]
        if {$count <= $split_size} continue

        # columns by x, then groups by y within each column
        set groups [expr {($count + $split_size - 1) / $split_size}]
        set columns [expr {int(ceil(sqrt($groups)))}]
        set per_column [expr {($count + $columns - 1) / $columns}]
        set sinks [lsort -integer -index 0 $sinks]
        set index 0
        for {set c 0} {$c < $count} {incr c $per_column} {
            set column [lsort -integer -index 1 [lrange $sinks $c [expr {$c + $per_column - 1}]]]
            for {set g 0} {$g < [llength $column]} {incr g $split_size} {
                set group [lrange $column $g [expr {$g + $split_size - 1}]]
                if {$index == 0} {
                    incr index
                    continue
                }
                set name "[$gate getName]_split$index"
                set copy [odb::dbInst_create $block $master $name]
                foreach pin {CLK ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[$output getName]_split$index"]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                set sum_x 0
                set sum_y 0
                foreach sink $group {
                    [lindex $sink 2] connect $net
                    incr sum_x [lindex $sink 0]
                    incr sum_y [lindex $sink 1]
                }
                $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
                $copy setPlacementStatus PLACED
                incr index
                incr copies
            }
        }
        $gate swapMaster $master
        puts "cts: [$gate getName] split into $index gates for $count registers"
    }
    global_connect
    puts "cts: $copies clock gate copies added"
}
