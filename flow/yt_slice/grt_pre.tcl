# timing repair on the built tree
# It runs here, on the tree stage's database read afresh, because
# repair_design stopped with signal 11 (dbModITerm::getParent) in the tree
# stage's own session after the hooks had edited the netlist.
source $::env(LEVEL_DIR)/../common/clock_taps.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# The port budgets count from the registers' mean clock arrival, which exists
# only on the built tree, so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(YT_SDC)
estimate_parasitics -placement

# macro window
# Each macro hung in the tree stage loads the tree for those hung after it,
# so a macro that has drifted out of the 40 to 50 ps window steps its
# buffer's size again here. A size step moves a macro by up to 10 ps, so the
# buffer's Vt flavor then takes the last few.
proc try_macro_master {inst buffer master} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    macro_lead $inst
}
set sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set lead [macro_lead $inst]
    if {$lead >= 40e-12 && $lead <= 50e-12} continue
    foreach iterm [$inst getITerms] {
        if {[is_clock_pin [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            set buffer [net_buffer [$iterm getNet]]
        }
    }
    set size [lsearch -exact $sizes [regsub {_ASAP7_75t_L$} [[$buffer getMaster] getName] {}]]
    set step [expr {$lead < 40e-12 ? 1 : -1}]
    set best [list [[$buffer getMaster] getName] $lead]
    while {($step > 0 && $lead < 40e-12) || ($step < 0 && $lead > 50e-12)} {
        incr size $step
        if {$size < 0 || $size >= [llength $sizes]} break
        set master [lindex $sizes $size]_ASAP7_75t_L
        set lead [try_macro_master $inst $buffer $master]
        if {abs($lead - 45e-12) < abs([lindex $best 1] - 45e-12)} {
            set best [list $master $lead]
        }
    }
    set lead [lindex $best 1]
    if {$lead < 40e-12 || $lead > 50e-12} {
        set master [regsub {_L$} [lindex $best 0] [expr {$lead < 40e-12 ? "_SL" : "_R"}]]
        set lead [try_macro_master $inst $buffer $master]
        if {abs($lead - 45e-12) < abs([lindex $best 1] - 45e-12)} {
            set best [list $master $lead]
        }
    }
    try_macro_master $inst $buffer [lindex $best 0]
    puts [format "grt: %s trimmed to %s, %.1f ps ahead" [$inst getName] [lindex $best 0] \
        [expr {[macro_lead $inst] * 1e12}]]
}
report_macro_clocks

# The gate split leaves each enable net driving up to 25 gate copies.
repair_design

# The repair is capped, so that a path it cannot close does not hold the run.
repair_timing_helper -max_iterations 400

# scan input hold
# The repair cannot delay an SI pin alone, since the QN that drives it also
# feeds functional paths, and it stops with RSZ-0064. The chains are stitched
# by location, so neighbours in a chain can sit behind different leaf drivers.
# Each SI pin, and each D pin of an input port register, below 5 ps of hold
# slack gets delay cells of its own beside it, one a round, up to 10 ps. The
# platform bars the HB delay cells, so the delay is a chain of BUFx2, about
# 10 ps each at the fast corner, where the setup slack through the pin keeps
# room for 2.5 times that.
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. common eco_util.tcl]
set port_registers [input_port_registers $block {^BUF}]
set hold_pins [get_pins -hierarchical */SI]
foreach pin [get_pins -hierarchical */D] {
    if {[dict exists $port_registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
        lappend hold_pins $pin
    }
}
set late [lmap pin $hold_pins {
    if {[get_property $pin slack_min] >= 5.0} continue
    set pin
}]
for {set round 0} {$round < 8 && $late ne {}} {incr round} {
    set count 0
    foreach pin $late {
        if {[get_property $pin slack_max] < 25.0} continue
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_delay -net_name hold_delay_net
        incr count
    }
    puts "grt: hold round $round, [llength $late] pins below 10 ps, $count delay cells"
    if {$count == 0} break
    set late [lmap pin $late {
        if {[get_property $pin slack_min] >= 10.0} continue
        set pin
    }]
}
puts "grt: [llength $late] scan inputs and port register inputs still below 10 ps of hold slack"
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
report_macro_clocks
