# Procedures shared by the timing ECO (flow/common/eco.tcl), the late
# change's scripts (eco/) and the slice's global route hook.

# setup and hold slack and the electrical misses, with a label
proc report_state {label} {
    puts "eco: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# SLVT cells and all standard cells of the block, as a list of two counts
proc slvt_census {block} {
    set slvt 0
    set cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            incr cells
            if {[string match *_SL [[$inst getMaster] getName]]} {
                incr slvt
            }
        }
    }
    list $slvt $cells
}

# Names of the scan flops whose D pin an input port reaches through buffers
# alone, as a dict. A buffer is a cell whose master matches the pattern.
proc input_port_registers {block buffer_pattern} {
    set registers {}
    foreach port [all_inputs -no_clocks] {
        set net [$block findNet [get_full_name $port]]
        if {$net eq "NULL"} continue
        set nets [list $net]
        while {$nets ne {}} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    dict set registers [$inst getName] 1
                } elseif {[regexp $buffer_pattern $master]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
    }
    return $registers
}
