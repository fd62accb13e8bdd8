source $::env(LEVEL_DIR)/../common/clock_taps.tcl

set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro clock pins
# Each macro hangs on the tree 40 to 50 ps ahead of the registers that launch
# into it, so that its 50 ps input hold is met by skew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pins_by_inst {}
set root_by_inst {}
foreach entry $::macro_clock_pins {
    lassign $entry inst pin net
    dict lappend pins_by_inst $inst $pin
    dict set root_by_inst $inst $net
}

# Each macro gets a buffer of its own beside its clock pins, so that its pin
# load stays off the register tree. The buffer's input hangs on the tree net
# whose arrival, plus the buffer, comes nearest the middle of the window. The
# buffer's own delay is taken from the macros already hung.
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set buffer_delay 25e-12
set index 0
dict for {name pins} $pins_by_inst {
    set inst [$block findInst $name]
    set root [dict get $root_by_inst $name]
    set target [expr {[launch_arrival $inst] - 45e-12}]

    set best ""
    set net [early_tap $inst $root 40e-12 50e-12]
    while {[set driver [net_buffer $net]] ne ""} {
        set arrival [expr {[clock_arrival [sta_pin $driver Y]] + $buffer_delay}]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
            set best [list $net $arrival]
        }
        if {$arrival < $target} break
        set net [[$driver findITerm A] getNet]
    }
    lassign $best net estimate

    set buffer [odb::dbInst_create $block $master "macro_clkbuf_$index"]
    set output [odb::dbNet_create $block "macro_clknet_$index"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
    set box [$inst getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        $buffer setLocation [expr {$x - 2 * $dbu}] $y
    } else {
        $buffer setLocation [expr {$x + 2 * $dbu}] $y
    }
    $buffer setPlacementStatus PLACED
    foreach pin $pins {
        [$inst findITerm $pin] connect $output
    }
    incr index
    estimate_parasitics -placement

    set arrival [macro_arrival $inst]
    set buffer_delay [expr {$arrival - [clock_arrival [sta_pin [net_buffer $net] Y]]}]
    puts [format "cts: %-44s on %s through %s, %.1f ps ahead of its launching registers" \
        $name [$net getName] [$buffer getName] [expr {($target + 45e-12 - $arrival) * 1e12}]]
}
global_connect
estimate_parasitics -placement

report_macro_clocks
orfs_write_db $::env(RESULTS_DIR)/4_1_taps.odb

# timing repair
# The port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(YT_SDC)
estimate_parasitics -placement
# The repair is capped, so that a path it cannot close does not hold the run.
repair_timing_helper -max_iterations 400
detailed_placement
check_placement -verbose
report_macro_clocks
