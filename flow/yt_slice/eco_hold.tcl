# scan input hold, on the routed slice
# The repair after the tree cannot delay an SI pin alone, since the QN that
# drives it also feeds functional paths with no setup slack to spare. Each SI
# pin that still misses hold at the fast corner gets a chain of buffers of its
# own beside it, and only the nets that changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set margin 10.0
set step 5.0
set cell BUFx2_ASAP7_75t_R

# Extraction would drop the router's patches from the database, so the
# choice is made on placement parasitics.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc late_scan_inputs {margin} {
    set late {}
    foreach pin [get_pins -hierarchical */SI] {
        set slack [get_property $pin slack_min]
        if {$slack < $margin} {
            lappend late [list $pin $slack [[[sta::sta_to_db_pin $pin] getNet] getName]]
        }
    }
    return $late
}

set late [late_scan_inputs $margin]
puts "eco: [llength $late] SI pins below $margin ps of hold slack"
if {$late eq {}} {
    exit
}

remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# A buffer's delay varies with its load, so the pins are timed again after
# each round.
set count 0
set changed {}
for {set round 0} {$round < 4 && $late ne {}} {incr round} {
    foreach entry $late {
        lassign $entry pin slack net
        lappend changed $net
        set buffers [expr {int(ceil(($margin - $slack) / $step))}]
        set target $pin
        for {set i 0} {$i < $buffers} {incr i} {
            insert_buffer -buffer_cell $cell -load_pins $target \
                -buffer_name eco_hold_$count -net_name eco_hold_net_$count
            set target [get_pins eco_hold_$count/A]
            incr count
        }
    }
    estimate_parasitics -placement
    set late [late_scan_inputs $margin]
    puts "eco: round $round, $count buffers, [llength $late] SI pins still below $margin ps"
}
puts "eco: $count hold buffers inserted"

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# the nets whose pins moved lose their wires and are routed again
foreach net [$block getNets] {
    if {[string match eco_hold_net_* [$net getName]]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
foreach name [lsort -unique $changed] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
