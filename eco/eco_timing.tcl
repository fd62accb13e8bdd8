source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] .. flow common eco_util.tcl]

# timing on the new wires
# The base's figures came from the finish stage's extraction, and these are
# taken the same way.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
report_state "rerouted"

set file [open $::env(RESULTS_DIR)/5_4_eco_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
set drivers {}
foreach name $names {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
        puts "eco: $name is not in the timing network"
        continue
    }
    lappend drivers {*}[sta::net_driver_pins $net]
}

# setup
# Only paths through the rerouted nets are repaired, and only by swapping
# cells to their SLVT twins, which keep footprint and pins, so that no wire
# moves. Clock gates and registers keep their flavor, and the swaps stop at
# 22% SLVT.
lassign [slvt_census $block] slvt cells
set slvt_limit [expr {int(0.22 * $cells)}]
set swaps 0
set swapped {}
for {set round 0} {$round < 3} {incr round} {
    set count 0
    set failing 0
    foreach pin $drivers {
        if {[get_property $pin slack_max] >= 0} continue
        incr failing
        foreach end [find_timing_paths -path_delay max -through $pin -group_path_count 50 \
            -endpoint_path_count 1 -slack_max 0] {
            set start [get_property $end startpoint]
            # The path's pins run back from the endpoint through the startpoint
            # into the launching clock's tree, which is frozen, so the walk
            # stops at the startpoint.
            foreach path_pin [[$end path] pins] {
                if {$path_pin eq $start} break
                if {[get_property $path_pin direction] ne "output"} continue
                if {[catch {sta::sta_to_db_inst [$path_pin instance]} inst] || $inst eq "NULL"} continue
                set master [[$inst getMaster] getName]
                if {![regsub {_(R|L)$} $master {_SL} twin]} continue
                if {[string match ICG* $master] || [string match *DF* $master] || $slvt >= $slvt_limit} continue
                $inst swapMaster [$db findMaster $twin]
                lappend swapped [$inst getName] $twin
                incr slvt
                incr count
            }
        }
    }
    puts "eco: setup round $round, $failing rerouted nets on failing paths, $count cells to SLVT"
    incr swaps $count
    if {$count == 0} break
}

# slew
# A rerouted net that is longer than before can give its pins too slow a
# slew (u_fetch/_07745_/A read 350 ps against 320 ps at the slow corner on
# run e12's late change). Its driver goes to its SLVT twin, which keeps the
# footprint and every wire. A miss that the swap leaves stays in the report.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_swaps 0
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line match name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regsub {_(R|L)$} $master {_SL} twin] || [$db findMaster $twin] eq "NULL"} continue
        if {[string match ICG* $master] || [string match *DF* $master]} continue
        $inst swapMaster [$db findMaster $twin]
        lappend swapped [$inst getName] $twin
        incr slew_swaps
        puts "eco: [$inst getName] to $twin for the slew at $name"
    }
}
puts "eco: $slew_swaps drivers of slow slews to SLVT"

# what the change did
set hold_failing 0
foreach pin $drivers {
    if {[get_property $pin slack_min] < 0} {
        incr hold_failing
    }
}
puts "eco: [llength $names] nets rerouted, [llength $drivers] drivers, $swaps cells swapped to SLVT, $hold_failing drivers on paths failing hold"
report_state "after"

check_placement

# The extractor has put every net's wires in order and dropped the router's
# patches, so the layout is written from a fresh copy of the routed database,
# with the same swaps made there.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(RESULTS_DIR)/5_4_eco_route.odb
set routed_block [[$routed_db getChip] getBlock]
foreach {name twin} $swapped {
    [$routed_block findInst $name] swapMaster [$routed_db findMaster $twin]
}
odb::write_db $routed_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
