source $::env(LEVEL_DIR)/../common/clock_taps.tcl
source $::env(LEVEL_DIR)/../common/leaf_gates.tcl

set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# leaf stage
# Sign-off allows 60 ps of clock pin slew at the typical corner. Sizing on
# placement parasitics to 75 ps at the slow corner routed to 84 ps, so the
# limit is 60 ps.
hang_leaf_stage 5e-12 4 60
report_register_arrivals "leaf stage"

# macro clock pins
# Each macro hangs on the tree 40 to 50 ps ahead of the registers that launch
# into it, so that its 50 ps input hold is met by skew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pins_by_inst {}
foreach entry $::macro_clock_pins {
    lassign $entry inst pin net
    dict lappend pins_by_inst $inst $pin
}

# Each macro gets a buffer of its own beside its clock pins, so that its pin
# load stays off the register tree and its pin slew stays low. Its input
# hangs on the net of the tree, within 90 um, that brings the macro nearest
# 45 ps ahead of the registers that launch into it, judged with the buffer
# delay measured on the macro before. The tree's levels lie about 30 ps
# apart, so the buffer's size then moves the macro into the 40 to 50 ps
# window. Where one net cannot reach the window, the next best is tried, up
# to four.
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
set buffer_delay 20e-12
set index 0
proc try_macro_buffer {inst buffer size} {
    $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    estimate_parasitics -placement
    macro_lead $inst
}
dict for {name pins} $pins_by_inst {
    set inst [$block findInst $name]
    set target [expr {[launch_arrival $inst] - 45e-12}]

    set buffer [odb::dbInst_create $block $master "macro_clkbuf_$index"]
    set output [odb::dbNet_create $block "macro_clknet_$index"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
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

    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [string match macro_clknet_* [$net getName]]} continue
        set driver [net_buffer $net]
        if {$driver eq ""} continue
        lassign [$driver getLocation] bx by
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
        if {$distance > 90} continue
        dict set candidates [$net getName] [expr {[clock_arrival [sta_pin $driver Y]] + $distance * 0.1e-12}]
    }
    set best ""
    for {set attempt 0} {$attempt < 4 && [dict size $candidates] > 0} {incr attempt} {
        set choice ""
        dict for {candidate arrival} $candidates {
            set gap [expr {abs($arrival + $buffer_delay - $target)}]
            if {$choice eq "" || $gap < $choice_gap} {
                set choice $candidate
                set choice_gap $gap
            }
        }
        set arrival [dict get $candidates $choice]
        dict unset candidates $choice
        [$buffer findITerm A] connect [$block findNet $choice]
        set size [lsearch -exact $sizes BUFx12]
        set lead [try_macro_buffer $inst $buffer BUFx12]
        set buffer_delay [expr {[macro_arrival $inst] - $arrival}]
        set step [expr {$lead < 40e-12 ? 1 : -1}]
        while {1} {
            if {$best eq "" || abs($lead - 45e-12) < abs([lindex $best 2] - 45e-12)} {
                set best [list $choice [lindex $sizes $size] $lead]
            }
            if {($step > 0 && $lead >= 40e-12) || ($step < 0 && $lead <= 50e-12)} break
            incr size $step
            if {$size < 0 || $size >= [llength $sizes]} break
            set lead [try_macro_buffer $inst $buffer [lindex $sizes $size]]
        }
        if {[lindex $best 2] >= 40e-12 && [lindex $best 2] <= 50e-12} break
    }
    lassign $best net size
    [$buffer findITerm A] connect [$block findNet $net]
    try_macro_buffer $inst $buffer $size
    puts [format "cts: %-44s on %s through %s (%s), %.1f ps ahead of its launching registers" \
        $name $net [$buffer getName] [[$buffer getMaster] getName] [expr {[macro_lead $inst] * 1e12}]]
    incr index
}
global_connect
estimate_parasitics -placement

report_register_arrivals "macros hung"
report_macro_clocks
