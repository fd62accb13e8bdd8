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

set corner [setting CORNER]
if {$corner ni {slow typical fast}} {
    error "CORNER must be slow, typical or fast"
}
set engine_netlist [need_file [setting ENGINE_NETLIST] "engine netlist"]
set slice_netlist [need_file [setting SLICE_NETLIST] "slice netlist"]
set engine_spef [need_file [setting ENGINE_SPEF] "engine SPEF"]
set slice_spef [need_file [setting SLICE_SPEF] "slice SPEF"]
set limit [setting LIMIT_PS]
if {$limit ne "" && ![string is double -strict $limit]} {
    error "LIMIT_PS is not a number: '$limit'"
}
set report_dir [setting REPORT_DIR build/timing/insertion]
file mkdir $report_dir

# libraries of the corner
set lib_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms/asap7/lib/NLDM]
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L R SL} {
    foreach group {AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz
                   SIMPLE_%s_nldm_211120.lib.gz SEQ_%s_nldm_220123.lib} {
        read_liberty [need_file [file join $lib_dir asap7sc7p5t_[format $group ${vt}VT_$process]] "Liberty file"]
    }
}
set memories {fakeregfile_128x64 fakeram_256x64}
foreach memory $memories {
    read_liberty [need_file [file join $lib_dir $memory.lib] "Liberty file"]
}
suppress_msg 1212

# both levels, flat
read_verilog $engine_netlist
read_verilog $slice_netlist
link_design yt_engine
set slices [lsort [lmap cell [get_cells -filter "ref_name == yt_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
    error "expected 8 yt_slice instances, found [llength $slices]"
}
read_spef $engine_spef
foreach slice $slices {
    read_spef -path $slice $slice_spef
}

# constraints
# Only the functional mode is read, where the core clock has its 888.8 ps
# period and scan_en is held low.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [need_file [setting SDC flow/yt_engine/yt_engine.sdc] SDC]
set_propagated_clock [all_clocks]

# port registers
# The first registers behind the stream and AXI4 inputs and the last ones
# before their outputs. The port objects are turned into their pins, since
# this OpenSTA has no all_fanin or all_fanout.
proc port_pins {patterns} {
    return [lmap port [get_ports $patterns] {sta::find_pin [get_full_name $port]}]
}
set inputs [port_pins {qry_valid qry_data[*] res_ready m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*]}]
set outputs [port_pins {qry_ready res_valid res_data[*] m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_rready}]
foreach pin [concat [sta::find_fanout_pins $inputs 1 1 0 0 0 0] [sta::find_fanin_pins $outputs 1 1 0 0 0 0]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
        set is_port([get_full_name $cell]) 1
    }
}

# clock arrival at every register
# Pin arrivals crash this OpenSTA until a search has run, so one path is
# reported first.
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 \
    > [file join $report_dir insertion_$corner.worst.rpt]

# Arrivals count from the earliest load of the clk_core port, which leaves
# out the delay of the SDC's driving cell on the port. The port's own pin
# gives no arrival in OpenSTA.
set origin {}
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
    lappend origin [get_property $pin arrival_max_rise]
}
set origin [lindex [lsort -real $origin] 0]
if {$origin eq ""} {
    error "the clk_core port has no load"
}

# SRAM clock pins are left out, since the slice clocks them early on purpose.
# Registers of clk_ahb are left out too. A register that no clock reaches
# counts as unclocked.
set registers {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $memories} {
        continue
    }
    set clocks [lmap found [get_property $pin clocks] {get_name $found}]
    if {"clk_core" in $clocks} {
        lappend registers $pin
    } elseif {![llength $clocks]} {
        incr unclocked
    }
}
if {![llength $registers]} {
    error "no register is clocked by clk_core"
}
foreach group {top slice port} {
    set count($group) 0
    set sum($group) 0.0
    set low($group) {}
    set high($group) {}
}
set inverted 0
set table [open [file join $report_dir insertion_$corner.tsv] w]
puts $table "pin\tgroup\tarrival_ps"
foreach pin $registers {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    set falling [get_property $pin arrival_max_fall]
    if {![string is double -strict $arrival] || ![string is double -strict $falling] || abs($arrival) > 1e20 || abs($falling) > 1e20} {
        incr unclocked
        continue
    }
    if {$falling < $arrival} {
        incr inverted
    }
    set arrival [expr {$arrival - $origin}]
    set cell [get_full_name [get_cells -of_objects $pin]]
    set groups [expr {[string match u_slice* $name] ? "slice" : "top"}]
    if {[info exists is_port($cell)]} {
        lappend groups port
    }
    foreach group $groups {
        incr count($group)
        set sum($group) [expr {$sum($group) + $arrival}]
        if {$low($group) eq "" || $arrival < [lindex $low($group) 0]} {
            set low($group) [list $arrival $name]
        }
        if {$high($group) eq "" || $arrival > [lindex $high($group) 0]} {
            set high($group) [list $arrival $name]
        }
    }
    puts $table [format "%s\t%s\t%.1f" $name [join $groups ,] $arrival]
}
close $table

# summary
set labels {top "top registers" slice "slice registers" port "port registers"}
foreach group {top slice port} {
    if {!$count($group)} {
        puts "insertion $corner: no [dict get $labels $group] found"
        continue
    }
    puts [format "insertion %s: %-15s %6d  min %6.1f  mean %6.1f  max %6.1f ps  (latest %s)" \
        $corner [dict get $labels $group] $count($group) [lindex $low($group) 0] \
        [expr {$sum($group) / $count($group)}] [lindex $high($group) 0] [lindex $high($group) 1]]
}

# verdict
set problems {}
if {$unclocked} {
    lappend problems "$unclocked registers without a clock arrival"
}
# On a non-inverting branch the falling clock reaches a pin half a period
# after the rising one. Where it comes first, the rising arrival belongs to
# the falling edge, which these figures do not cover.
if {$inverted} {
    lappend problems "$inverted registers behind an inverted clock branch"
}
foreach group {top slice port} {
    if {!$count($group)} {
        lappend problems "no [dict get $labels $group]"
    }
}
if {[llength $problems]} {
    puts "fail insertion $corner: not measured, [join $problems {, }]"
    exit 1
}
set latest [lindex [lsort -real -decreasing -index 0 [list $high(top) $high(slice)]] 0]
set worst [lindex $latest 0]
if {$limit eq ""} {
    puts [format "ok insertion %s: latest register %.1f ps, no limit at this corner" $corner $worst]
} elseif {$worst > $limit} {
    puts [format "fail insertion %s: latest register %.1f ps, over the limit of %s ps" $corner $worst $limit]
} else {
    puts [format "ok insertion %s: latest register %.1f ps, within the limit of %s ps" $corner $worst $limit]
}

# clock path of the latest register
report_checks -from [get_cells -of_objects [get_pins [lindex $latest 1]]] -path_delay max -format full_clock_expanded -digits 1 \
    > [file join $report_dir insertion_$corner.latest.rpt]
