set root [file normalize [file join [file dirname [info script]] ../..]]
cd $root

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_file {path what} {
    if {$path eq "" || ![file readable $path]} {
        error "no readable $what: '$path'"
    }
    return $path
}

set mode [setting SIGNOFF_MODE]
set corner [setting CORNER]
set report_dir [setting REPORT_DIR build/timing]
if {$mode ni {func shift} || $corner ni {slow fast}} {
    error "SIGNOFF_MODE must be func or shift and CORNER slow or fast"
}
set engine_netlist [need_file [setting ENGINE_NETLIST] "engine netlist"]
set slice_netlist [need_file [setting SLICE_NETLIST] "slice netlist"]
set engine_spef [setting ENGINE_SPEF]
set slice_spef [setting SLICE_SPEF]
file mkdir $report_dir

# libraries of the corner
set lib_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms/asap7/lib/NLDM]
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {L R SL} {
    foreach group {AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz
                   SIMPLE_%s_nldm_211120.lib.gz SEQ_%s_nldm_220123.lib} {
        lappend libraries [file join $lib_dir asap7sc7p5t_[format $group ${vt}VT_$process]]
    }
}
lappend libraries [file join $lib_dir fakeregfile_128x64.lib] [file join $lib_dir fakeram_256x64.lib]
suppress_msg 1212
foreach library $libraries {
    read_liberty [need_file $library "Liberty file"]
}

# both levels, the slices as their netlist
read_verilog $engine_netlist
read_verilog $slice_netlist
link_design yt_engine
set slices [lsort [lmap cell [get_cells -filter "ref_name == yt_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
    error "expected 8 yt_slice instances, found [llength $slices]"
}

# parasitics
# Without SPEF the nets have no wire capacitance, since the ASAP7 Liberty
# files define no wire load model.
set parasitics none
if {$engine_spef ne "" || $slice_spef ne ""} {
    read_spef [need_file $engine_spef "engine SPEF"]
    foreach slice $slices {
        read_spef -path $slice [need_file $slice_spef "slice SPEF"]
    }
    set parasitics "SPEF of the engine and of the eight slices"
}

# constraints
# A placed layout has no tree yet, and CLOCK_TREE_BUILT=0 keeps its clocks ideal.
set sdc [need_file [setting SDC flow/yt_engine/yt_engine.sdc] SDC]
set ::clock_tree_built [setting CLOCK_TREE_BUILT 1]
read_sdc $sdc
# The engine's SDC sees each slice as a block, so the derate of the macros'
# typical-only views, which the slice's SDC sets, is repeated here.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# annotation
# Drivers of unloaded nets (unused macro outputs, tie cells, reserved inputs)
# have no parasitics and are not counted. Counting stops at 1000.
set unannotated 0
if {$parasitics ne "none"} {
    set annotation [file join $report_dir flat_${mode}_$corner.annotation.rpt]
    report_parasitic_annotation -report_unannotated > $annotation
    set handle [open $annotation]
    set names [lrange [split [string trim [read $handle]] \n] 1 end]
    close $handle
    foreach name $names {
        set name [string trim $name]
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            if {[incr unannotated] >= 1000} {
                break
            }
        }
    }
}

# checks
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set base [file join $report_dir flat_${mode}_$corner]
report_checks -path_delay $side -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 > $base.end.rpt
report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -format full_clock_expanded -digits 1 > $base.paths.rpt

# paths that cross a slice's edge
set edge_pins [get_pins -of_objects [get_cells $slices]]
set edge_ends [find_timing_paths -path_delay $side -through $edge_pins -group_path_count 5 -sort_by_slack]
if {![llength $edge_ends]} {
    error "no timed path crosses a slice's edge"
}
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
sta::redirect_file_begin $base.edge.rpt
foreach end $edge_ends {
    sta::report_path_end $end
}
sta::redirect_file_end
set edge_slack [sta::time_sta_ui [[lindex $edge_ends 0] slack]]

# scan enable
# In shift scan_en is free, so its paths into the top's SE pins and clock
# gates and through each slice's scan_en pin into the slice must be timed.
# A search frees the path ends of the one before, so each is read at once.
set enable_ok 1
if {$mode eq "shift"} {
    set enable [get_ports scan_en]
    set top_loads {}
    foreach pin [get_pins -hierarchical -quiet */SE] {
        if {[lindex [split [get_full_name $pin] /] 0] ni $slices} {
            lappend top_loads $pin
        }
    }
    sta::redirect_file_begin $base.enable.rpt
    set top_slack none
    if {[llength $top_loads]} {
        set ends [find_timing_paths -path_delay $side -from $enable -to $top_loads -sort_by_slack]
        if {[llength $ends]} {
            sta::report_path_end [lindex $ends 0]
            set top_slack [format "%.1f ps" [sta::time_sta_ui [[lindex $ends 0] slack]]]
        }
    }
    set slice_slacks {}
    foreach slice $slices {
        set ends [find_timing_paths -path_delay $side -from $enable -through [get_pins $slice/scan_en] -sort_by_slack]
        if {[llength $ends]} {
            sta::report_path_end [lindex $ends 0]
            lappend slice_slacks [sta::time_sta_ui [[lindex $ends 0] slack]]
        }
    }
    sta::redirect_file_end
    set slice_slack none
    if {[llength $slice_slacks]} {
        set slice_slack [format "%.1f ps" [tcl::mathfunc::min {*}$slice_slacks]]
    }
    if {$top_slack eq "none" || [llength $slice_slacks] != [llength $slices]} {
        set enable_ok 0
    }
    puts [format "flat %s %s: scan_en %s slack %s into the top's SE pins, %s through %d of %d slice pins" \
        $mode $corner $check $top_slack $slice_slack [llength $slice_slacks] [llength $slices]]
}

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $base.unconstrained.rpt
set handle [open $base.unconstrained.rpt]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} [read $handle] -> unconstrained
close $handle

# clock slew
# Where the SDC limits the slew on clock paths, the smallest such limit is
# held at every pin of every clock network, from the clock ports through
# buffers, gates and muxes to the clock pins of registers and macros.
set clock_limit {}
set handle [open $sdc]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
        if {![regexp {\s(\d+(?:\.\d+)?)(?:\s|$)} $line -> value]} {
            error "no figure in the clock slew limit: $line"
        }
        if {$clock_limit eq "" || $value < $clock_limit} {
            set clock_limit $value
        }
    }
}
close $handle
set clock_over 0
if {$clock_limit ne ""} {
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend queue {*}[$source vertices]
        }
    }
    set clock_pins 0
    set worst_slew 0.0
    set worst_pin ""
    for {set at 0} {$at < [llength $queue]} {incr at} {
        set vertex [lindex $queue $at]
        set pin [$vertex pin]
        if {[info exists seen($pin)] || ![sta::is_clock $pin]} {
            continue
        }
        set seen($pin) 1
        incr clock_pins
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $clock_limit} {
            incr clock_over
        }
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            lappend queue [[$edges next] to]
        }
        $edges finish
    }
    array unset seen
    puts [format "flat %s %s: clock slew %.1f ps at %s, %d of %d clock pins over the limit of %s ps" \
        $mode $corner $worst_slew $worst_pin $clock_over $clock_pins $clock_limit]
}

# data slew
# The slices' timing views set no slew limit on their input pins, so a slow
# edge that the top delivers to a slice shows only here, at the cells inside
# the slice that the pin drives.
set slew_over [sta::max_slew_violation_count]
report_check_types -max_slew -violators -digits 1 > $base.slew.rpt
puts [format "flat %s %s: %d pins over their slew limit" $mode $corner $slew_over]

# summary
set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set violations [sta::endpoint_violation_count $side]
set reference {}
foreach {key pin} [array get ::clock_arrival::chosen] {
    lappend reference "[lindex [split $key ,] 0] from [get_full_name $pin]"
}
puts "flat $mode $corner: clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}], parasitics $parasitics"
if {[llength $reference]} {
    puts "flat $mode $corner: port budgets count from [join $reference {, }]"
}
set ok [expr {$slack >= 0.0 && $unconstrained == 0 && $unannotated == 0 && $clock_over == 0 && $slew_over == 0 && $enable_ok}]
puts [format "%s flat %s %s %s: worst slack %.1f ps, across slice edges %.1f ps, TNS %.1f ps, %d violating, %d unconstrained endpoints, %d loaded nets without parasitics, %d slew misses" \
    [expr {$ok ? "ok" : "fail"}] $mode $corner $check $slack $edge_slack $tns $violations $unconstrained $unannotated $slew_over]
