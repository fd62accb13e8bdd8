source $::env(LEVEL_DIR)/../common/clock_taps.tcl
source /opt/signoff/sdc.tcl

set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# rise arrival at a pin at the slow corner, midway between early and late
proc slow_arrival {name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times clk_core slow]} {
        error "cts: no clk_core arrival at $name"
    }
    return [expr {[dict get $times clk_core slow] * 1e12}]
}

proc register_mean {} {
    lassign [::clock_arrival::measure clk_core] name pins means
    return [expr {[dict get $means slow] * 1e12}]
}

# leaf stage
global block dbu delay_master
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_master BUFx12_ASAP7_75t_L

proc gated_means {} {
    set gated {}
    set free {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getMaster]
            }
        }
        if {$driver ne "" && [string match ICG* [$driver getName]]} {
            lappend gated [clock_arrival $pin]
        } else {
            lappend free [clock_arrival $pin]
        }
    }
    list [expr {[mean $gated] * 1e12}] [expr {[mean $free] * 1e12}] [llength $gated] [llength $free]
}
set index 0
foreach entry $::leaf_drivers {
    lassign $entry name pin
    set stand_in [$block findInst "clkstandin_$index"]
    set net [[$stand_in findITerm CLK] getNet]
    odb::dbInst_destroy $stand_in
    [[$block findInst $name] findITerm $pin] connect $net
    incr index
}
estimate_parasitics -placement
puts [format "cts: %d leaf drivers in place of their stand-ins, gated registers %.1f ps, others %.1f ps (%d and %d)" \
    $index {*}[gated_means]]
orfs_write_db $::env(RESULTS_DIR)/4_1_leaf.odb

# tap trims
# Taps reached early get delay buffers in front, a round at a time, until
# each is within half a stage of its target. The register taps are first
# brought to the latest of them and the slice taps to the latest slice pin.
# Then whichever side stands early is delayed, until the slice pins stand
# ahead of the registers' mean by the slice's insertion delay.
set ::stage 23.5
proc trim {tap} {
    global block dbu delay_master
    lassign [[$block findInst $tap] getLocation] x y
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins $tap/A] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name clktrim -net_name clktrim
}

proc register_tap_arrival {entry} {
    global block
    lassign $entry tap indices
    set arrivals {}
    foreach index $indices {
        lassign [lindex $::leaf_drivers $index] name pin
        lappend arrivals [clock_arrival [sta_pin [$block findInst $name] $pin]]
    }
    expr {[mean $arrivals] * 1e12}
}

proc slice_tap_arrival {entry} {
    slow_arrival [lindex $entry 1]
}

# taps: list of {tap_name key}, arrival: proc on an entry, target: proc
# giving the wanted arrival from the first arrivals. Each round puts in
# front of a tap as many stages as it still needs. The target stays fixed,
# since a tap trimmed to within half a stage may end up to half a stage
# past it.
proc trim_taps {taps arrival target} {
    global stage
    set count 0
    set wanted [$target [lmap entry $taps {$arrival $entry}]]
    for {set round 0} {$round < 8} {incr round} {
        set times [lmap entry $taps {$arrival $entry}]
        set early 0
        foreach entry $taps time $times {
            set stages [expr {int(floor(($wanted - $time) / $stage + 0.5))}]
            for {set i 0} {$i < $stages} {incr i} {
                trim [lindex $entry 0]
                incr count
            }
            if {$stages > 0} {
                incr early
            }
        }
        puts [format "cts: trim round %d, %.1f to %.1f ps against %.1f ps, %d taps early" \
            $round [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $wanted $early]
        if {$early == 0} {
            return $count
        }
        estimate_parasitics -placement
    }
    puts "cts: tap trims stopped after 8 rounds"
    return $count
}

proc latest {times} {
    tcl::mathfunc::max {*}$times
}

set register_entries $::register_taps
set slice_entries [lmap pin $::slice_taps {list clktap_[lindex [split $pin /] 0] $pin}]
set register_trims [trim_taps $register_entries register_tap_arrival latest]
set slice_trims [trim_taps $slice_entries slice_tap_arrival latest]
proc latest_tap {} {
    tcl::mathfunc::max {*}[lmap pin $::slice_taps {slow_arrival $pin}]
}
proc slice_target {times} {
    expr {[register_mean] - $::env(SLICE_INSERTION)}
}
proc register_target {times} {
    set shift [expr {[latest_tap] + $::env(SLICE_INSERTION) - [register_mean]}]
    expr {[tcl::mathfunc::max {*}$times] + max(0, $shift - $::stage / 2)}
}
if {[latest_tap] < [register_mean] - $::env(SLICE_INSERTION)} {
    incr slice_trims [trim_taps $slice_entries slice_tap_arrival slice_target]
} else {
    incr register_trims [trim_taps $register_entries register_tap_arrival register_target]
}
puts [format "cts: %d register tap trims, %d slice tap trims, slice pins %.1f to %.1f ps, register mean %.1f ps, %.1f ps apart against %s ps" \
    $register_trims $slice_trims [tcl::mathfunc::min {*}[lmap pin $::slice_taps {slow_arrival $pin}]] [latest_tap] \
    [register_mean] [expr {[register_mean] - [latest_tap]}] $::env(SLICE_INSERTION)]
foreach entry $register_entries {
    puts [format "cts: %-14s %3d leaf drivers, %.1f ps" [lindex $entry 0] [llength [lindex $entry 1]] [register_tap_arrival $entry]]
}
orfs_write_db $::env(RESULTS_DIR)/4_1_taps.odb

# timing repair
# The port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
# The platform's *xp* pattern bars the kit's delay cells. Hold repair may use
# them, since one takes the place of about three buffers.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# The tree's buffers are kept out of the repair, which swapped trunk and
# trim buffers to SLVT and so moved their registers against the mean
# differently at each corner. The gates stay open to it, since repair cannot
# buffer an enable net whose loads it may not touch (RSZ-3006).
# global_connect passes over do-not-touch cells, so their supply pins are
# tied first.
global_connect
set kept 0
foreach inst [$block getInsts] {
    if {[string match clk* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "cts: $kept clock cells kept out of the repair"

# The gate split leaves each enable and scan-enable net driving up to 32
# gate copies along the spine, unbuffered until repair_design runs. The
# parasitics are estimated again first: with the slew views, repair_design
# otherwise stopped on the tree's new nets (EST-0104, run p9).
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# clock report
set hold_buffers 0
set delay_cells 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
        if {[string match HB* [[$inst getMaster] getName]]} {
            incr delay_cells
        }
    }
}
lassign [::clock_arrival::measure clk_core] name pins means
set arrivals {}
dict for {pin corners} $pins {
    lappend arrivals [expr {[dict get $corners slow] * 1e12}]
}
set mean_arrival [mean $arrivals]
puts [format "cts: clk_core registers %d, slow arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    $mean_arrival [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
foreach pin $::slice_taps {
    puts [format "cts: %-18s %.1f ps, %.1f ps ahead of the register mean" $pin \
        [slow_arrival $pin] [expr {$mean_arrival - [slow_arrival $pin]}]]
}
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the repair, $hold_buffers hold buffers, $delay_cells of them delay cells"

# port registers
# They capture from or launch to the stream and AXI4 ports. Sign-off holds
# them to 44.4 ps of the mean.
proc is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}
}

proc capture_registers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found [$inst getName]
        } elseif {$depth > 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[capture_registers [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

proc launch_registers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found [$inst getName]
        } elseif {$depth > 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[launch_registers [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

set port_registers {}
foreach port [get_ports {qry_* res_* m_axi_*}] {
    if {[get_property $port direction] eq "input"} {
        set bterm [$block findBTerm [get_full_name $port]]
        foreach name [capture_registers [$bterm getNet] 4] {
            dict set port_registers $name 1
        }
    } else {
        set bterm [$block findBTerm [get_full_name $port]]
        foreach name [launch_registers [$bterm getNet] 4] {
            dict set port_registers $name 1
        }
    }
}
set port_arrivals [lmap register [dict keys $port_registers] {slow_arrival "$register/CLK"}]
set outside [llength [lmap arrival $port_arrivals {
    if {abs($arrival - $mean_arrival) <= 44.4} continue
    set arrival
}]]
puts [format "cts: %d port registers, slow arrival %.1f to %.1f ps, %d more than 44.4 ps from the mean" \
    [llength $port_arrivals] [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] $outside]
