# clock arrivals and tree taps, shared by the clock-tree hooks
# Timing objects are found from the database objects, since escaped names
# do not survive a round trip through get_pins.

proc sta_pin {inst name} {
    global sta_instances
    if {![info exists sta_instances] || ![dict exists $sta_instances [$inst getName]]} {
        set sta_instances {}
        foreach cell [get_cells *] {
            dict set sta_instances [[sta::sta_to_db_inst $cell] getName] $cell
        }
    }
    foreach pin [get_pins -of_objects [dict get $sta_instances [$inst getName]]] {
        if {[[[sta::sta_to_db_pin $pin] getMTerm] getName] eq $name} {
            return $pin
        }
    }
    error "clock_taps: no pin $name on [$inst getName]"
}

proc clock_arrival {pin} {
    # brings the arrivals up to date after a netlist change
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        error "clock_taps: no arrival at [get_full_name $pin]"
    }
    return [$path arrival]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc is_clock_pin {name} {
    expr {$name in {clk rclk wclk CLK}}
}

# mean clock arrival of the registers that launch into a macro's inputs
proc launch_arrival {inst} {
    set data {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ![is_clock_pin $name] && [$iterm getNet] ne "NULL"} {
            lappend data [sta_pin $inst $name]
        }
    }
    set arrivals {}
    foreach start [get_fanin -to $data -startpoints_only -flat] {
        if {[catch {sta::sta_to_db_pin $start} iterm] || $iterm eq "NULL"} continue
        set register [$iterm getInst]
        if {[string match *DF* [[$register getMaster] getName]]} {
            lappend arrivals [clock_arrival [sta_pin $register CLK]]
        }
    }
    if {$arrivals eq {}} {
        error "clock_taps: no register launches into [$inst getName]"
    }
    return [mean $arrivals]
}

proc macro_arrival {inst} {
    set arrivals {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[is_clock_pin $name] && [$iterm getNet] ne "NULL"} {
            lappend arrivals [clock_arrival [sta_pin $inst $name]]
        }
    }
    return [mean $arrivals]
}

proc macro_lead {inst} {
    expr {[launch_arrival $inst] - [macro_arrival $inst]}
}

# The buffer that drives a net, or nothing for a port or another cell.
proc net_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                return [$iterm getInst]
            }
            return ""
        }
    }
    return ""
}

# whether a net hangs below root through buffers alone
proc below {net root} {
    while {1} {
        if {[$net getName] eq $root} {
            return 1
        }
        set buffer [net_buffer $net]
        if {$buffer eq ""} {
            return 0
        }
        set net [[$buffer findITerm A] getNet]
    }
}

# The tree net whose driver reaches the macro closest to the middle of the
# window ahead of its launching registers, chosen among the nets below its
# former clock net whose drivers stand within 60 um.
proc early_tap {inst root low high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set target [expr {[launch_arrival $inst] - ($low + $high) / 2}]
    set box [$inst getBBox]
    set best ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [string match macro_clknet_* [$net getName]]} continue
        set buffer [net_buffer $net]
        if {$buffer eq "" || ![below $net $root]} continue
        lassign [$buffer getLocation] x y
        set distance [expr {(abs($x - [$box xMin]) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
        if {$distance > 60} continue
        # about 0.1 ps a micron of M5 wire to the macro pin
        set arrival [expr {[clock_arrival [sta_pin $buffer Y]] + $distance * 0.1e-12}]
        set error [expr {abs($arrival - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} {
        error "clock_taps: no tree net near [$inst getName]"
    }
    return $best
}

proc report_macro_clocks {} {
    set registers {}
    foreach pin [all_registers -clock_pins] {
        lappend registers [clock_arrival $pin]
    }
    puts [format "clock: %d register clock pins, arrival %.1f to %.1f ps, mean %.1f ps" \
        [llength $registers] [expr {[tcl::mathfunc::min {*}$registers] * 1e12}] \
        [expr {[tcl::mathfunc::max {*}$registers] * 1e12}] [expr {[mean $registers] * 1e12}]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        puts [format "clock: %-44s arrival %.1f ps, %.1f ps ahead of its launching registers" \
            [$inst getName] [expr {[macro_arrival $inst] * 1e12}] [expr {[macro_lead $inst] * 1e12}]]
    }
}
