# Timing ECO on a routed database, between the route and finish stages
# Both levels run it. The settings below default to the slice's ECO; the
# engine's flow/Makefile entry sets its own.
#   ECO_SLVT_SHARE   the share of cells up to which setup swaps go to SLVT
#                    (the specification allows 25%)
#   ECO_SETUP_REPAIR 1: setup misses that the swaps leave are repaired by
#                    sizing and buffering (repair_timing), 0: swaps alone
#   ECO_HOLD_ALL     1: every endpoint that misses hold gets delay cells,
#                    0: only scan inputs and input port registers
#   ECO_CLOCK_SIZE   1: a leaf driver whose registers still see too slow a
#                    clock slew after its swap is sized up
#   ECO_REROUTE_AT   x y pairs in um: nets with a via or wire within 0.5 um
#                    of a point are routed again (a DRC marker that the
#                    router does not see)
#   ECO_MOVE_AT      x y pairs in um: a standard cell under a point moves one
#                    site east, so that the vertical tracks meet its pins
#                    half a pitch away from before, and its nets are routed
#                    again (a DRC marker against the cell's own cuts)
#   ECO_PLACE        name x y triples in um: a cell is moved near a point
#                    (a repeater that a repair left far from its long wire's
#                    path), and its nets are routed again
#   ECO_SETUP_MARGIN setup slack in ps below which an endpoint's path is
#                    swapped and repaired (default 5)
#   ECO_HOLD_TRIGGER hold slack in ps below which a pin gets delay cells,
#                    up to 10 ps of slack (default 0)
#   ECO_SETUP_BUFFERS 0: the setup repair sizes and swaps cells, and
#                    neither inserts nor removes buffers (default 1)
#   ECO_BUFFER_STOP  a file that stands while the setup repair runs with
#                    buffer moves, so that a run which ends there leaves it
#                    and the caller can run the round again with
#                    ECO_SETUP_BUFFERS=0 (default: none written)
#   ECO_SLEW_TARGET  slew in ps at the slow corner: the buffer or inverter
#                    driving a net whose pins see more is sized up a step at
#                    a time in its flavor (default: no sizing)
#   ECO_SLICE_SLEW_TARGET  the same for a slice's input pins, with
#                    ECO_SLEW_TARGET set (default: slice pins left out)
#   ECO_SLEW_SPLIT   1: a net that its largest driver leaves over the target
#                    gives its farther half of loads a buffer of their own
#                    (default 0)
#   ECO_EARLY_CLOCK  pattern and advance pairs: the registers that match a
#                    pattern get a leaf buffer of their own, fed from a stage
#                    of their tree early enough to clock them about that
#                    many ps sooner at the slow corner (useful skew for
#                    registers whose inputs have the slack and whose outputs
#                    do not)
#   ECO_PORT_WINDOW  ps: the registers on paths from and to the ports that
#                    ECO_PORT_NAMES lists are moved toward the mean clock
#                    arrival of ECO_PORT_CLOCK (default clk_core) at the
#                    slow corner, a leaf net at a time, where their mean
#                    lies further from it than this (default: left as built)
#   ECO_PORT_CORNERS all: the port window is judged at every corner against
#                    that corner's mean, and a group takes the upstream stage
#                    or the delay cells that leave it nearest at its worst
#                    corner (needs ECO_SDC; default slow: the slow corner)
#   ECO_CLOCK_DELAY  instance and count pairs: a clock buffer gets that many
#                    delay cells in front of its input
#   ECO_HOLD_POINT   room: hold delay goes where the short path has the most
#                    setup slack (default endpoint: at the endpoint)
#   ECO_HOLD_COUNT   once: each pin's hold delay cells are counted from the
#                    slacks read before any goes in and inserted in one step
#                    (default rounds: a cell a pin each round, slack read
#                    again after each)
#   ECO_HOLD_UNDO    register patterns: delay cells that an earlier round put
#                    in front of their D pins are taken out
#   ECO_SWAP         instance and master pairs: a cell (a clock buffer, a
#                    data buffer) is swapped to that master
#   ECO_REMOVE       buffer instance names taken out before the edits (a
#                    hold buffer on a path that now misses setup)
#   ECO_SDC          the level's SDC, read after the routed parasitics with
#                    the tree taken as built, in place of 5_route.sdc, so that
#                    port budgets count from the present mean clock arrival
#                    (default: 5_route.sdc as the route stage wrote it)
proc eco_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set slvt_share [eco_setting ECO_SLVT_SHARE 0.22]
set setup_repair [eco_setting ECO_SETUP_REPAIR 0]
set hold_all [eco_setting ECO_HOLD_ALL 0]
set clock_size [eco_setting ECO_CLOCK_SIZE 0]
set reroute_at [eco_setting ECO_REROUTE_AT {}]
set early_clock [eco_setting ECO_EARLY_CLOCK {}]
set move_at [eco_setting ECO_MOVE_AT {}]
set place [eco_setting ECO_PLACE {}]
set setup_margin [eco_setting ECO_SETUP_MARGIN 5.0]
set hold_trigger [eco_setting ECO_HOLD_TRIGGER 0.0]
set slew_target [eco_setting ECO_SLEW_TARGET {}]
set setup_buffers [eco_setting ECO_SETUP_BUFFERS 1]

# constraints against the present tree
# 5_route.sdc holds the port delays that the route stage wrote, each against
# the one register that sat nearest the mean clock arrival then. Three ECO
# rounds later that register (u_merger/g_list[9].key on run p11e) sat 34 ps
# before the mean at the slow corner and 11 ps before it at the fast one,
# while sign-off counts from the register nearest the mean at each corner:
# round 4's predecessor read the query port's setup 34 ps better than
# sign-off did (-37.4 ps at sign-off on run p11f) and over-repaired its hold.
# With ECO_SDC set to the level's SDC, the design is loaded with no
# constraints, and the SDC is read once the routed parasitics are in, with
# the tree taken as built, so that its port budgets count from the register
# nearest the present mean at both corners. (OpenSTA cannot replace an input
# delay that has a reference pin, so the SDC cannot simply be read again.)
set eco_sdc [eco_setting ECO_SDC {}]
set sdc_file 5_route.sdc
if {$eco_sdc ne {}} {
    set sdc_file eco_none.sdc
    set stub [open $::env(RESULTS_DIR)/$sdc_file w]
    puts $stub "# written by flow/common/eco.tcl: no constraints until the parasitics are read"
    close $stub
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb $sdc_file
# The flow's stages bar these cells in their own scripts, and loading a
# database does not: without this, repair_design in run e9 buffered a long
# net with the delay cell HB1xp67 (516 ps of slew once routed).
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# net names as the finish stage writes them
# The finish stage renames each net that shares its name with an instance,
# and the extraction read below names them so. Read under the old names, the
# clock trim nets had no parasitics here, and on run e12 the ECO saw 4.7 ps
# of setup slack where sign-off read -1.75 ps.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
    }
}

# routed parasitics
# Sign-off's extraction of the finished layout is read where there is one,
# else the finish stage's own. Both must come from this 5_route.odb.
set final $::env(RESULTS_DIR)/6_final.odb
if {![file exists $final] || [file mtime $final] < [file mtime $::env(RESULTS_DIR)/5_route.odb]} {
    error "eco: 6_final.odb is older than 5_route.odb, run the finish stage first"
}
foreach {corner name} {slow SS fast FF} {
    set spef $::env(ECO_PARASITICS)/$name.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $final]} {
        set spef $::env(RESULTS_DIR)/6_final.spef
    }
    puts "eco: $corner corner parasitics from $spef"
    read_spef -corner $corner $spef
}
if {$eco_sdc ne {}} {
    set ::clock_tree_built 1
    source $eco_sdc
    set_propagated_clock [all_clocks]
    puts "eco: constraints from $eco_sdc against the present tree"
}

source [file join [file dirname [info script]] eco_util.tcl]
report_state "before"


# Every cell that stays as it is keeps its place and its wires. Vt flavors
# share one footprint, so a swap between them counts as unchanged.
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [footprint [[$inst getMaster] getName]] [$inst getLocation]]
}

# hold delay taken back
# The delay cells that an earlier round put right in front of the listed
# registers' D pins come out, so that the hold repair below can place the
# delay where the short path has room (ECO_HOLD_POINT room). This comes
# before the incremental global route, which stops on a net that the
# resizer joins (GRT-0703).
set early_nets {}
set undone 0
foreach pattern [eco_setting ECO_HOLD_UNDO {}] {
    foreach cell [get_cells -hierarchical $pattern] {
        set pin [[sta::sta_to_db_inst $cell] findITerm D]
        if {$pin eq "NULL"} continue
        # the resizer's own removal, which keeps the timer's parasitics in step
        set chain {}
        set net [$pin getNet]
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$driver eq "" || ![string match eco_hold* [$driver getName]] || $loads != 1} break
            lappend chain [$driver getName]
            set net [[$driver findITerm A] getNet]
        }
        if {$chain ne {}} {
            remove_buffers {*}$chain
            lappend early_nets [$pin getNet]
            incr undone [llength $chain]
        }
    }
}
puts "eco: $undone hold cells taken back"

# listed buffers taken out
# A hold buffer of the flow's own repair can stand on a path that an ECO's
# clock move has since made the setup-critical one: on run p11e
# u_query/hold36675 put 25.7 ps into the query port's qry_valid path to
# u_query/port_left, which missed setup by 15.0 ps. The hold repair below
# puts back what the short paths through it need, where they have room.
set listed_removed {}
set removed_drivers {}
foreach name [eco_setting ECO_REMOVE {}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
        error "eco: $name is no buffer of this layout"
    }
    lappend listed_removed $name
    # the pin that drives the buffer, whose net takes the buffer's loads
    # by name, since a listed buffer can drive the next one in a chain
    set found 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend removed_drivers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            set found 1
        }
    }
    if {!$found} {
        error "eco: $name has no driver"
    }
}
if {$listed_removed ne {}} {
    # never empty here: with no argument remove_buffers strips every buffer
    remove_buffers {*}$listed_removed
    # the joined nets lose their wires below and are routed again
    foreach entry $removed_drivers {
        lassign $entry driver_name pin_name
        set driver [$block findInst $driver_name]
        if {$driver eq "NULL"} continue
        set net [[$driver findITerm $pin_name] getNet]
        if {$net ne "NULL"} {
            lappend early_nets $net
        }
    }
    puts "eco: [llength $listed_removed] listed buffers taken out: $listed_removed"
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# slew and capacitance
# A driver whose load sees too slow a slew first goes to its SLVT twin, which
# keeps every wire. The gate split left each enable net driving up to 25
# gate copies, and what the swap does not fix is buffered.
# The engine's flow marks its clock cells dont_touch until the finish stage,
# so that timing repair leaves the tree alone. A swap by this script lifts
# the mark for the swap alone.
proc swap_master {inst master} {
    set held [$inst isDoNotTouch]
    if {$held} {
        $inst setDoNotTouch 0
    }
    $inst swapMaster $master
    if {$held} {
        $inst setDoNotTouch 1
    }
}
proc swap_faster {inst} {
    set master [[$inst getMaster] getName]
    if {![regsub {_(R|L)$} $master {_SL} twin] || [[ord::get_db] findMaster $twin] eq "NULL"} {
        return 0
    }
    swap_master $inst [[ord::get_db] findMaster $twin]
    return 1
}
proc net_driver {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_swaps 0
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line match name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set driver [net_driver $pin]
    if {$driver ne "" && [swap_faster $driver]} {
        incr slew_swaps
    }
}
puts "eco: $slew_swaps drivers of slow slews to SLVT"
repair_design

# slew by sizing
# Once sign-off's extraction is read, repair_design judges the nets that it
# would repair from wire-load models (EST-0027): on run e12 it reported a
# BUFx3 repaired and left it at 337.5 ps against 320 ps. With a target set,
# each net whose pins see a slower slew at the slow corner has its driver
# moved to its SLVT twin and then, for a buffer or inverter, sized up a step
# at a time in its flavor. The net keeps its extracted wires, so the slew
# read after each step is the one that the layout will have, less the small
# change of the reroute after legalization.
set slew_sized 0
set slew_nets 0
set slew_splits 0
set slew_split [eco_setting ECO_SLEW_SPLIT 0]
set slew_split_cell BUFx12f_ASAP7_75t_SL
if {$slew_target ne {}} {
    set sizes {
        BUF {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
        INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    }
    # A slice's input pins are judged against ECO_SLICE_SLEW_TARGET, below
    # the budget that the slice's views set as their max_transition. Without
    # it they are left out, as for views that set no limit.
    set ::slice_slew_target [eco_setting ECO_SLICE_SLEW_TARGET {}]
    set ::cell_slew_target $slew_target
    # An input that nothing inside the slice loads has no capacitance and no
    # limit in the views, so it is left out.
    proc slice_pin_loaded {iterm} {
        set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {![info exists ::slice_pin_load($name)]} {
            set ::slice_pin_load($name) [get_property [lindex [get_lib_pins $name] 0] capacitance]
        }
        return [expr {$::slice_pin_load($name) > 0}]
    }
    # the largest excess of a net's pins over their targets, in ps
    proc net_worst_excess {net} {
        set worst -1e9
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                if {$::slice_slew_target eq {} || ![$iterm isInputSignal] || ![slice_pin_loaded $iterm]} continue
                set target $::slice_slew_target
            } else {
                set target $::cell_slew_target
            }
            set pin [sta::find_pin [$iterm getName /]]
            if {$pin eq "NULL" || $pin eq ""} {
                error "eco: no timing pin for [$iterm getName /]"
            }
            set worst [expr {max($worst, [get_property $pin slew_max] - $target)}]
        }
        return $worst
    }
    set slow_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} continue
        if {[net_worst_excess $net] > 0} {
            lappend slow_nets $net $driver
        }
    }
    foreach {net driver} $slow_nets {
        incr slew_nets
        swap_faster $driver
        while {[net_worst_excess $net] > 0} {
            set master [[$driver getMaster] getName]
            if {![regexp {^((BUF|INV)x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master match size kind flavor]} break
            set list [dict get $sizes $kind]
            set next [lsearch -exact $list $size]
            if {$next < 0 || $next + 1 >= [llength $list]} break
            set bigger [$db findMaster [lindex $list [expr {$next + 1}]]_ASAP7_75t_$flavor]
            if {$bigger eq "NULL"} break
            swap_master $driver $bigger
            incr slew_sized
        }
        puts "eco: [$net getName] driven by [$driver getName] ([[$driver getMaster] getName]), [format %.1f [net_worst_excess $net]] ps over its target"
        # With ECO_SLEW_SPLIT set, a net that the largest size leaves over
        # its target gives its farther half of loads (a single load: itself)
        # a buffer of their own. On run p11e the BUFx12f on net30273 left 20
        # merger pins at 326 ps against 320 at sign-off: the slew there
        # comes from the wire, which no size of driver shortens.
        if {$slew_split && [net_worst_excess $net] > 0} {
            lassign [$driver getLocation] dx dy
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y [sta::find_pin [$iterm getName /]]]
            }
            set loads [lsort -real -decreasing -index 0 $loads]
            set far [lrange $loads 0 [expr {max(1, [llength $loads] / 2) - 1}]]
            if {[llength $far] == 1} {
                lassign [lindex $far 0] - x y
                set x [expr {$dx + 0.7 * ($x - $dx)}]
                set y [expr {$dy + 0.7 * ($y - $dy)}]
            } else {
                set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far])}]
                set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])}]
            }
            set dbu [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell $slew_split_cell -load_pins [lmap load $far {lindex $load 3}] \
                -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco_slew -net_name eco_slew_net
            incr slew_splits
            puts "eco: [$net getName] splits [llength $far] of [llength $loads] loads onto a buffer of their own, [format %.1f [net_worst_excess $net]] ps over its target"
        }
    }
    puts "eco: $slew_nets nets over $slew_target ps of slew (slice inputs: [expr {$::slice_slew_target eq {} ? {left out} : "$::slice_slew_target ps"}]), $slew_sized size steps, $slew_splits nets split"
}

# An index after the last one that earlier rounds used, so that the cells
# and nets that a round adds never take an existing name. Each pattern holds
# %d where the index goes.
proc free_index {patterns index} {
    set block [ord::get_db_block]
    while {1} {
        set taken 0
        foreach pattern $patterns {
            set name [format $pattern $index]
            if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
                set taken 1
            }
        }
        if {!$taken} {
            return $index
        }
        incr index
    }
}

# useful skew
# Each leaf net that clocks registers of a listed group gives those
# registers a new leaf buffer beside them. Its input is the net of the
# latest stage upstream of the old leaf whose driver's output arrives early
# enough that the old leaf's own delay after it gives the advance asked for.
# The wires of the new nets are unknown until they are routed, which makes
# the advance that is reached smaller, never larger, than the estimate.
proc pin_arrival {pin} {
    get_property $pin arrival_max_rise
}
set early_buffers {}
set early_index 0
foreach {pattern advance} $early_clock {
    set leaves {}
    foreach cell [get_cells -hierarchical $pattern] {
        set inst [sta::sta_to_db_inst $cell]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        dict lappend leaves [[$clock getNet] getName] $clock
    }
    if {[dict size $leaves] == 0} {
        error "eco: no register matches $pattern"
    }
    dict for {name clocks} $leaves {
        set net [$block findNet $name]
        set leaf [net_driver [sta::find_pin [[lindex $clocks 0] getName /]]]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
            puts "eco: $name is not driven by a buffer, its registers keep their clock"
            continue
        }
        set leaf_delay [expr {[pin_arrival [sta::find_pin [$leaf getName]/Y]] - [pin_arrival [sta::find_pin [$leaf getName]/A]]}]
        set now 0.0
        foreach clock $clocks {
            set now [expr {max($now, [pin_arrival [sta::find_pin [$clock getName /]]])}]
        }
        # upstream through buffers only, never through a clock gate
        set source ""
        set stage $leaf
        while {1} {
            set input [[$stage findITerm A] getNet]
            if {$input eq "NULL"} break
            set driver ""
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set at [pin_arrival [sta::find_pin [$driver getName]/Y]]
            if {$at + $leaf_delay <= $now - $advance} {
                set source $input
                break
            }
            set stage $driver
        }
        if {$source eq ""} {
            puts "eco: no stage upstream of [$leaf getName] is early enough for $pattern"
            continue
        }
        set x 0
        set y 0
        foreach clock $clocks {
            lassign [[$clock getInst] getLocation] cx cy
            incr x $cx
            incr y $cy
        }
        set x [expr {$x / [llength $clocks]}]
        set y [expr {$y / [llength $clocks]}]
        set early_index [free_index {eco_early_%d eco_early_net_%d} $early_index]
        set buffer [odb::dbInst_create $block [$leaf getMaster] eco_early_$early_index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block eco_early_net_$early_index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $output
        foreach clock $clocks {
            $clock disconnect
            $clock connect $output
        }
        lappend early_nets $net
        incr early_index
        lappend early_buffers $buffer
        puts "eco: [llength $clocks] registers of $pattern from $name to [$buffer getName], fed by [$source getName] (arrival [format %.1f $now] ps, [format %.1f $leaf_delay] ps leaf)"
    }
}
# port register clocks
# Sign-off holds the registers on port paths within 5% of the period of the
# mean clock arrival at the registers, at every corner. Once routed, whole
# leaves of them sat 50 to 65 ps early (the AXI4 read data) or late (the
# query and result streams) on run p10. Each leaf net whose port registers
# lie further than the window from that mean at the slow corner gets them
# back toward it. A late group is fed from the stage upstream that brings it
# nearest the mean, an early one from its leaf's own input through delay
# cells. Where the group is all that the leaf drives, the leaf itself moves
# to the new feed, else the group gets a leaf buffer of its own. A register
# behind a clock gate moves with its gate.
set port_window [eco_setting ECO_PORT_WINDOW {}]
set port_delay_cell BUFx2_ASAP7_75t_R
set port_cell_delay 22.0
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc clock_cell {block master name location} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}
proc clock_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}
# The flow marks clock cells dont_touch, which bars moving their pins.
proc attach {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}
# delay cells from a net, placed at a point; returns the last output net
proc delay_chain {block source count location prefix} {
    set net $source
    for {set i 0} {$i < $count} {incr i} {
        set cell [clock_cell $block $::port_delay_cell ${prefix}_$i $location]
        set output [clock_net $block ${prefix}_net_$i]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $output
        lappend ::early_buffers $cell
        set net $output
    }
    return $net
}
# the delay of a port delay cell at each corner, in ps
set port_corner_delay {slow 22.0 fast 10.0}
# {corner ps}: a pin's clock arrival midway between early and late, as the
# port budgets count it
proc corner_times {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set found {}
    dict for {clock corners} $times {
        dict for {corner time} $corners {
            dict set found $corner [expr {$time * 1e12}]
        }
    }
    return $found
}
# {corner ps}: a group of register clock pins' mean offset from each
# corner's mean arrival
proc group_offsets {clocks} {
    set sums {}
    foreach clock $clocks {
        dict for {corner time} [corner_times [sta::find_pin [$clock getName /]]] {
            set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
            dict set sums $corner [expr {$sum + $time}]
        }
    }
    dict map {corner sum} $sums {
        expr {$sum / [llength $clocks] - [dict get $::corner_means $corner]}
    }
}
# the largest distance from the mean over the corners, after the shifts
proc worst_offset {offsets shifts} {
    set worst 0.0
    dict for {corner offset} $offsets {
        set shift [expr {[dict exists $shifts $corner] ? [dict get $shifts $corner] : 0.0}]
        set worst [expr {max($worst, abs($offset + $shift))}]
    }
    return $worst
}
proc format_offsets {offsets} {
    join [lmap {corner offset} $offsets {format "%s %+.1f ps" $corner $offset}] ", "
}
set port_moves 0
if {$port_window ne {}} {
    set port_names [eco_setting ECO_PORT_NAMES {}]
    set port_clock [get_clocks [eco_setting ECO_PORT_CLOCK clk_core]]
    set arrivals {}
    foreach pin [all_registers -clock $port_clock -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        lappend arrivals [pin_arrival $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    puts "eco: mean clock arrival [format %.1f $mean] ps over [llength $arrivals] registers"
    # With ECO_PORT_CORNERS set to all, a group is judged at every corner
    # against that corner's mean, as sign-off judges it. On run p11e, moved
    # on the slow corner alone, the query and result registers sat 20 to 30
    # ps later against the mean at the fast corner than at the slow one, and
    # the AXI4 read registers 30 ps earlier: the branch to the spine's west
    # end climbs two trunk stages of 150 um whose wire delay shrinks less
    # from the slow to the fast corner than the buffers' does.
    set port_corners [eco_setting ECO_PORT_CORNERS slow]
    if {$port_corners eq "all"} {
        if {[info commands ::clock_arrival::measure] eq ""} {
            error "eco: ECO_PORT_CORNERS all needs the clock arrival procedures of the SDC (set ECO_SDC)"
        }
        lassign [::clock_arrival::measure $port_clock] - - corner_means
        set corner_means [dict map {corner value} $corner_means {expr {$value * 1e12}}]
        dict for {corner value} $corner_means {
            puts "eco: mean clock arrival at the $corner corner [format %.1f $value] ps"
        }
    }

    # registers on paths from and to the ports
    # The cones are walked on the netlist, through every cell that is neither
    # a register, a clock gate nor a slice.
    set registers {}
    foreach port [get_ports $port_names] {
        set input [expr {[get_property $port direction] eq "input"}]
        set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
        set seen {}
        while {$nets ne {}} {
            set nets [lassign $nets net]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$inst findITerm CLK] ne "NULL"} {
                    if {![string match ICG* [$master getName]]} {
                        dict set registers [$inst getName] $inst
                    }
                    continue
                }
                foreach next [$inst getITerms] {
                    if {$input ? [$next isOutputSignal] : [$next isInputSignal]} {
                        lappend nets [$next getNet]
                    }
                }
            }
        }
    }

    # port registers by clock net
    set groups {}
    dict for {name inst} $registers {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} {
            dict lappend groups [$net getName] [$inst findITerm CLK]
        }
    }
    puts "eco: [dict size $registers] port registers on [dict size $groups] clock nets"

    set index 0
    dict for {name clocks} $groups {
        set sum 0.0
        foreach clock $clocks {
            set sum [expr {$sum + [pin_arrival [sta::find_pin [$clock getName /]]]}]
        }
        set offset [expr {$sum / [llength $clocks] - $mean}]
        if {$port_corners eq "all"} {
            set offsets [group_offsets $clocks]
            if {[worst_offset $offsets {}] <= $port_window} continue
        } elseif {abs($offset) <= $port_window} continue
        set moved $clocks
        set leaf [net_driver [sta::find_pin [[lindex $clocks 0] getName /]]]
        if {$leaf ne "" && [string match ICG* [[$leaf getMaster] getName]]} {
            set moved [list [$leaf findITerm CLK]]
            set leaf [net_driver [sta::find_pin [$leaf getName]/CLK]]
        }
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
            puts "eco: $name is not driven by a buffer, its port registers keep their clock"
            continue
        }
        set leaf_net [[lindex $moved 0] getNet]
        set whole [expr {[llength [clock_loads $leaf_net]] == [llength $moved]}]
        set leaf_input [[$leaf findITerm A] getNet]
        set input_arrival [pin_arrival [sta::find_pin [$leaf getName]/A]]

        # the new feed
        if {$port_corners eq "all"} {
            # Each stage upstream of the leaf, and one to four delay cells
            # ahead of it, is a candidate; the one that leaves the group
            # nearest the mean at its worst corner is taken.
            set leaf_times [corner_times [sta::find_pin [$leaf getName]/A]]
            set best [worst_offset $offsets {}]
            set source ""
            set count 0
            set stage $leaf
            while {1} {
                set driver [net_driver [sta::find_pin [$stage getName]/A]]
                if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
                set shifts [dict map {corner time} [corner_times [sta::find_pin [$driver getName]/A]] {
                    expr {$time - [dict get $leaf_times $corner]}
                }]
                set worst [worst_offset $offsets $shifts]
                if {$worst < $best - 2.0} {
                    set best $worst
                    set source [[$driver findITerm A] getNet]
                    set count 0
                }
                set stage $driver
            }
            for {set cells 1} {$cells <= 4} {incr cells} {
                set shifts [dict map {corner time} $leaf_times {
                    expr {$cells * [dict get $::port_corner_delay $corner]}
                }]
                set worst [worst_offset $offsets $shifts]
                if {$worst < $best - 2.0} {
                    set best $worst
                    set source ""
                    set count $cells
                }
            }
            if {$source eq "" && $count == 0} {
                puts "eco: no feed brings $name nearer the mean at every corner ([format_offsets $offsets])"
                continue
            }
            if {$count > 0} {
                set index [free_index {eco_port_leaf_%d eco_port_delay_%d_0} $index]
                set source [delay_chain $block $leaf_input $count [$leaf getLocation] eco_port_delay_$index]
            }
            puts "eco: $name at [format_offsets $offsets], expected worst [format %.1f $best] ps"
        } elseif {$offset > 0} {
            set source ""
            set best [expr {abs($offset)}]
            set stage $leaf
            while {1} {
                set driver [net_driver [sta::find_pin [$stage getName]/A]]
                if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
                set input [[$driver findITerm A] getNet]
                set shift [expr {[pin_arrival [sta::find_pin [$driver getName]/A]] - $input_arrival}]
                if {abs($offset + $shift) < $best} {
                    set best [expr {abs($offset + $shift)}]
                    set source $input
                }
                set stage $driver
            }
            if {$source eq ""} {
                puts "eco: no stage upstream of [$leaf getName] brings $name nearer the mean"
                continue
            }
            set count 0
        } else {
            set count [expr {max(1, round(-$offset / $port_cell_delay))}]
            set index [free_index {eco_port_leaf_%d eco_port_delay_%d_0} $index]
            set source [delay_chain $block $leaf_input $count [$leaf getLocation] eco_port_delay_$index]
        }

        if {$whole} {
            attach [$leaf findITerm A] $source
            lappend early_nets $leaf_input
            if {$count == 0} {
                lappend early_nets $source
            }
            set feed [$leaf getName]
        } else {
            set x 0
            set y 0
            foreach pin $moved {
                lassign [[$pin getInst] getLocation] px py
                incr x $px
                incr y $py
            }
            set location [list [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]]
            set index [free_index {eco_port_leaf_%d eco_port_delay_%d_0} $index]
            set buffer [clock_cell $block [[$leaf getMaster] getName] eco_port_leaf_$index $location]
            set output [clock_net $block eco_port_leaf_net_$index]
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $output
            foreach pin $moved {
                attach $pin $output
            }
            lappend early_buffers $buffer
            lappend early_nets $leaf_net
            set feed [$buffer getName]
        }
        set after 0.0
        foreach clock $clocks {
            set after [expr {$after + [pin_arrival [sta::find_pin [$clock getName /]]]}]
        }
        set after [expr {$after / [llength $clocks] - $mean}]
        puts "eco: [llength $clocks] port registers on $name, [format %+.1f $offset] ps from the mean, now [format %+.1f $after] ps before routing ($feed fed from [$source getName], $count delay cells)"
        if {$port_corners eq "all"} {
            puts "eco: $name now at [format_offsets [group_offsets $clocks]] before routing"
        }
        incr index
        incr port_moves
    }
}
puts "eco: $port_moves groups of port registers moved toward the mean clock arrival"

# delay cells in front of listed clock buffers
foreach {name count} [eco_setting ECO_CLOCK_DELAY {}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no clock buffer $name"
    }
    set input [[$inst findITerm A] getNet]
    set before_arrival [pin_arrival [sta::find_pin $name/Y]]
    set prefix eco_clock_delay_[string map {/ _} $name]
    set round [free_index [list ${prefix}_%d_0] 0]
    set source [delay_chain $block $input $count [$inst getLocation] ${prefix}_$round]
    attach [$inst findITerm A] $source
    lappend early_nets $input
    puts "eco: $name delayed by $count cells, output [format %.1f $before_arrival] to [format %.1f [pin_arrival [sta::find_pin $name/Y]]] ps before routing"
}

# listed cells to another master
# A swap within a footprint (a flavor) keeps every wire. On run p11e the
# result stream's spare_word registers sat up to 45.3 ps after the mean at
# the fast corner (window 44.4 ps) and 13 to 22 ps after it at the slow one,
# so their leaf buffers go to SLVT, which takes a few ps at both. On run
# p12c the input buffer of qry_data[29] goes to RVT for 2.0 ps of hold at
# the fast corner, where its setup has 24.0 ps at the slow one.
set listed_swaps 0
foreach {name master} [eco_setting ECO_SWAP {}] {
    set inst [$block findInst $name]
    set target [$db findMaster $master]
    if {$inst eq "NULL" || $target eq "NULL"} {
        error "eco: no cell $name or no master $master"
    }
    set before_arrival [pin_arrival [sta::find_pin $name/Y]]
    swap_master $inst $target
    incr listed_swaps
    puts "eco: $name to $master, output [format %.1f $before_arrival] to [format %.1f [pin_arrival [sta::find_pin $name/Y]]] ps before routing"
}

if {$early_buffers ne {}} {
    global_connect
    foreach buffer $early_buffers {
        set pin [sta::find_pin [$buffer getName]/Y]
        puts "eco: [$buffer getName] output arrives at [format %.1f [pin_arrival $pin]] ps before routing"
    }
    report_state "after the early clocks"
}

# clock pin slew
# Sign-off allows 60 ps at the typical corner. The routed slice read 84.1 ps
# at the slow corner where it read 61.4 ps at the typical one, so a leaf
# driver whose registers see more than 75 ps at the slow corner goes to its
# SLVT twin.
set clock_swaps 0
set swapped {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 75.0} continue
    set driver [net_driver $pin]
    if {$driver eq "" || [dict exists $swapped [$driver getName]]} continue
    dict set swapped [$driver getName] 1
    if {[swap_faster $driver]} {
        incr clock_swaps
    }
}
puts "eco: $clock_swaps leaf drivers to SLVT for clock pin slew"

# A driver that the swap leaves too slow for its registers is sized up a
# buffer at a time, in its own flavor.
set buffer_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set clock_resized 0
if {$clock_size} {
    set slow {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= 75.0} continue
        set driver [net_driver $pin]
        if {$driver ne ""} {
            dict set slow [$driver getName] $driver
        }
    }
    dict for {name driver} $slow {
        set net [[$driver findITerm Y] getNet]
        while {1} {
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [sta::find_pin [$iterm getName /]]
                if {$pin eq "NULL" || $pin eq ""} {
                    error "eco: no timing pin for [$iterm getName /]"
                }
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst <= 75.0} break
            set master [[$driver getMaster] getName]
            if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master match size flavor]} break
            set next [lsearch -exact $buffer_sizes $size]
            if {$next < 0 || $next + 1 >= [llength $buffer_sizes]} break
            set bigger [$db findMaster [lindex $buffer_sizes [expr {$next + 1}]]_ASAP7_75t_$flavor]
            if {$bigger eq "NULL"} break
            swap_master $driver $bigger
            incr clock_resized
        }
        puts "eco: clock driver $name is [[$driver getMaster] getName], worst register clock slew [format %.1f $worst] ps"
    }

    # A register that the largest driver still leaves too slow gets a leaf
    # buffer of its own beside it, on the same net.
    set clock_buffers 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= 75.0} continue
        set name [get_full_name $pin]
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_clock_leaf -net_name eco_clock_leaf_net
        incr clock_buffers
        puts "eco: $name gets a leaf buffer of its own, clock slew now [format %.1f [get_property $pin slew_max]] ps"
    }
}

# setup
# Every R and L cell on a failing path goes to its SLVT twin, which has the
# same footprint and pins, so neither placement nor routing changes. Clock
# cells and registers keep their flavor. The swaps stop at 22% SLVT, below the
# specification's 25%.
lassign [slvt_census $block] slvt cells
set slvt_limit [expr {int($slvt_share * $cells)}]
set swaps 0
for {set round 0} {$round < 3} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $setup_margin]
    set count 0
    foreach end $ends {
        set start [get_property $end startpoint]
        foreach pin [[$end path] pins] {
            if {$pin eq $start} break
            if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [[$inst getMaster] getName]
            if {![regsub {_(R|L)$} $master {_SL} twin]} continue
            if {[string match ICG* $master] || $slvt >= $slvt_limit} continue
            swap_master $inst [$db findMaster $twin]
            incr slvt
            incr count
        }
    }
    puts "eco: setup round $round, [llength $ends] endpoints below $setup_margin ps, $count cells to SLVT"
    incr swaps $count
    if {$count == 0} break
}
puts "eco: $slvt of $cells cells SLVT"

# What the swaps leave is sized and buffered. Clock nets are not touched.
# The resizer's buffer moves (rebuffering, load splitting and buffer
# removal) build each net's tree from its global route, which the global
# router rebuilds on a routed database from its saved guides. On such a
# database the moves can stop the run (RSZ-0074, a route that reaches fewer
# pins than its net has) or end the process (a crash in the buffer removal's
# slew estimate); sizing and Vt swaps build no tree. With ECO_BUFFER_STOP
# set, that file stands while the repair runs with buffer moves, so a run
# that ends there leaves it, and the caller may run the round again from its
# start with ECO_SETUP_BUFFERS=0.
set buffer_stop [eco_setting ECO_BUFFER_STOP {}]
if {$buffer_stop ne {}} {
    file delete -force $buffer_stop
}
# The router rebuilds its routes from the guides only where every net of
# two or more pins has guides; the count says which case a run is in.
proc nets_without_guides {block} {
    set count 0
    set first {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getTermCount] < 2 || [llength [$net getGuides]] > 0} continue
        if {$count < 5} {
            lappend first [$net getName]
        }
        incr count
    }
    return [list $count $first]
}
if {$setup_repair && [sta::worst_slack_cmd max] < $setup_margin} {
    report_state "before setup repair"
    lassign [nets_without_guides $block] unguided first
    puts "eco: $unguided nets of two or more pins without guides[expr {$unguided ? " (first: $first)" : {}}]"
    set skip [expr {$setup_buffers ? {} : {-skip_buffering -skip_buffer_removal}}]
    puts "eco: setup repair [expr {$setup_buffers ? {with} : {without}}] buffer moves"
    if {$setup_buffers && $buffer_stop ne {}} {
        set mark [open $buffer_stop w]
        puts $mark "written by flow/common/eco.tcl: setup repair with buffer moves running"
        close $mark
    }
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_pin_swap -max_passes 10 {*}$skip
    if {$buffer_stop ne {}} {
        file delete -force $buffer_stop
    }
}

# hold
# The repair after the tree cannot delay an SI pin alone, since the QN that
# drives it also feeds functional paths with no setup slack to spare. The
# input port registers sit on the register tree, after the mean arrival that
# the port budgets count from. Each such pin that misses hold gets delay cells
# of its own beside it.
set hold_target 10.0
set port_registers [input_port_registers $block {^(BUF|HB)}]
set hold_pins [get_pins -hierarchical */SI]
foreach pin [get_pins -hierarchical */D] {
    if {[dict exists $port_registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
        lappend hold_pins $pin
    }
}
# Any other endpoint below the trigger joins them.
if {$hold_all} {
    set listed {}
    foreach pin $hold_pins {
        dict set listed [get_full_name $pin] 1
    }
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_trigger]
    set names [lmap end $ends {get_full_name [get_property $end endpoint]}]
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin ne "" && ![dict exists $listed $name]} {
            lappend hold_pins $pin
            dict set listed $name 1
        }
    }
}
puts "eco: [llength $hold_pins] scan inputs and input port register D pins"

# A pin that misses hold first has its driver moved to a slower flavor
# (SLVT to LVT, LVT to RVT), which keeps every wire, where the setup through
# it keeps its margin.
set slower_swaps 0
foreach pin $hold_pins {
    if {[get_property $pin slack_min] >= 0} continue
    set driver [net_driver $pin]
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[regsub {_SL$} $master {_L} twin] == 0 && [regsub {_L$} $master {_R} twin] == 0} continue
    if {[$db findMaster $twin] eq "NULL"} continue
    swap_master $driver [$db findMaster $twin]
    if {[get_property $pin slack_max] < $setup_margin} {
        swap_master $driver [$db findMaster $master]
        continue
    }
    incr slower_swaps
}
puts "eco: $slower_swaps drivers of hold misses to a slower flavor"

# The platform bars the HB delay cells, so the delay is built from chains of
# the flow's own hold buffer, one cell a pin each round. A BUFx2 adds about
# 10 ps at the fast corner, and a setup path through the pin must keep room
# for about 2.5 times that at the slow corner.
set delay_cell BUFx2_ASAP7_75t_R
set cell_delay 10.0
set inserted 0
set late {}
foreach pin $hold_pins {
    if {[get_property $pin slack_min] < $hold_trigger} {
        lappend late $pin
    }
}
# With ECO_HOLD_POINT set to room, the delay goes to the input pin of the
# short path that has the most setup slack, not to the endpoint. On run
# p10e the delay at u_spine/reg_rdata's D pins, which a short path from a
# slice shares with the long one from the register select, cost the long
# one 40 ps of setup.
set hold_point [eco_setting ECO_HOLD_POINT endpoint]
proc hold_site {pin} {
    set site $pin
    if {$::hold_point ne "room"} {
        return $site
    }
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if {$ends eq ""} {
        return $site
    }
    # The path's pins are read before any slack, since a slack query can
    # free the path.
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    set steps [[$end path] pins]
    set room [get_property $pin slack_max]
    foreach step $steps {
        if {$step eq $start} break
        if {[get_property $step direction] ne "input" || [$step is_top_level_port]} continue
        set slack [get_property $step slack_max]
        if {$slack > $room + 1.0} {
            set room $slack
            set site $step
        }
    }
    return $site
}
# With ECO_HOLD_COUNT set to once, each pin gets the whole chain that it
# needs in one step, counted from the slacks read before any cell goes in:
# a net that a buffer splits loses the extraction that was read for it, so
# a slack read after the first cell misses that net's wire. On run p12a the
# rounds below put five cells (152 ps at the slow corner) in front of
# u_query/in_data[41], whose hold slack at the fast corner had been -17.0 ps
# at sign-off, and its setup went from +116.9 to -41.6 ps. A BUFx2 there
# took 11.5 to 12.7 ps at the fast corner and 28 to 30 ps at the slow one.
set hold_count [eco_setting ECO_HOLD_COUNT rounds]
if {$hold_count eq "once"} {
    set fast_cell 11.0
    set slow_cell 30.0
    set plan {}
    foreach pin $late {
        set site [hold_site $pin]
        set need [expr {int(ceil(($hold_target - [get_property $pin slack_min]) / $fast_cell))}]
        set room [expr {int(floor(([get_property $site slack_max] - $setup_margin) / $slow_cell))}]
        set count [expr {min($need, $room)}]
        set name [get_full_name $site]
        if {$count > 0 && (![dict exists $plan $name] || [lindex [dict get $plan $name] 1] < $count)} {
            dict set plan $name [list $site $count]
        }
    }
    dict for {name entry} $plan {
        lassign $entry site count
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $delay_cell -load_pins $site -buffer_name eco_hold -net_name eco_hold_net
            incr inserted
        }
    }
    puts "eco: [llength $late] pins below the target, $inserted delay cells on [dict size $plan] pins at once"
    set late [lmap pin $late {
        if {[get_property $pin slack_min] >= $hold_target} continue
        set pin
    }]
}
for {set round 0} {$hold_count ne "once" && $round < 8 && $late ne {}} {incr round} {
    set count 0
    foreach pin $late {
        set site [hold_site $pin]
        if {[get_property $site slack_max] - $setup_margin < 2.5 * $cell_delay} continue
        insert_buffer -buffer_cell $delay_cell -load_pins $site -buffer_name eco_hold -net_name eco_hold_net
        incr count
    }
    puts "eco: hold round $round, [llength $late] pins below the target, $count delay cells"
    incr inserted $count
    if {$count == 0} break
    set late [lmap pin $late {
        if {[get_property $pin slack_min] >= $hold_target} continue
        set pin
    }]
}
puts "eco: [llength $late] pins still below $hold_target ps of hold slack"

# nothing to do
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [lindex [dict get $before $name] 0] ne [footprint [[$inst getMaster] getName]]} {
        dict set changed $name 1
    }
}
puts "eco: [dict size $changed] cells added or resized ($clock_resized clock drivers), $swaps swapped to SLVT, $inserted hold cells"

# cells at the listed points
# A site is 1.5 pitches of the vertical tracks, so a move of one site puts
# every pin access of the cell on the other half of the track grid.
set dbu [$block getDbUnitsPerMicron]
set moved {}
foreach {x y} $move_at {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set site [[$master getSite] getWidth]
        lassign [$inst getLocation] cell_x cell_y
        $inst setLocation [expr {$cell_x + $site}] $cell_y
        dict set changed [$inst getName] 1
        puts "eco: [$inst getName] ([$master getName]) moves one site east"
        incr found
        lappend moved [$inst getName]
    }
    if {$found == 0} {
        error "eco: no cell at the point $x $y"
    }
}
foreach {name x y} $place {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        # the database keeps the escapes of a bus index in a generate name
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no cell $name to place"
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    dict set changed $name 1
    lappend moved $name
    puts "eco: $name ([[$inst getMaster] getName]) moves to $x $y"
}
report_state "after the edits, on the parasitics read"
if {[dict size $changed] == 0 && $swaps + $slew_swaps + $clock_swaps + $slower_swaps + $listed_swaps == 0 && $reroute_at eq {}} {
    puts "eco: nothing to do, 5_route.odb is left as it is"
    exit
}

# Swaps alone keep every wire, so only cells that were added or resized,
# or nets at a listed point, send the layout through routing again.
if {[dict size $changed] > 0 || $reroute_at ne {}} {
    # legalization
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name $moved {
        set inst [$block findInst $name]
        puts "eco: $name placed at [$inst getLocation], was [lindex [dict get $before $name] 1]"
    }

    # Nets of cells that were added, resized or moved lose their wires.
    set dirty {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $changed $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set dirty [$net getName] $net
            }
        }
    }
    dict for {name net} $dirty {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    # The old leaf nets of registers clocked early keep branches to pins
    # that left them.
    foreach net $early_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set dirty [$net getName] $net
    }
    puts "eco: [dict size $dirty] nets to route again"

    # nets at the listed points
    set dbu [$block getDbUnitsPerMicron]
    set near [expr {round(0.5 * $dbu)}]
    set boxes {}
    foreach {x y} $reroute_at {
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        lappend boxes [list [expr {$x - $near}] [expr {$y - $near}] [expr {$x + $near}] [expr {$y + $near}]]
    }
    set marked 0
    if {$boxes ne {}} {
        foreach net [$block getNets] {
            if {[$net isSpecial] || [dict exists $dirty [$net getName]] || [$net getWire] eq "NULL"} continue
            set hit 0
            set decoder [odb::dbWireDecoder]
            $decoder begin [$net getWire]
            while {!$hit} {
                set opcode [$decoder next]
                if {$opcode == $odb::dbWireDecoder_END_DECODE} break
                if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
                lassign [$decoder getPoint] px py
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                        set hit 1
                    }
                }
            }
            if {$hit} {
                puts "eco: net [$net getName] at a listed point is routed again"
                odb::dbWire_destroy [$net getWire]
                dict set dirty [$net getName] $net
                incr marked
            }
        }
        if {$marked == 0} {
            error "eco: no net at the points $reroute_at"
        }
    }

    # wires that touch an M2 pin away from its access point
    # An M2 pin can be joined anywhere along its shape, and the route kept
    # some joins whose wire ends in another gcell than the pin's access
    # point. A rip-up pass whose work area holds that wire end but not the
    # access point stops (DRT-1231), so these nets are routed again as well.
    # Work areas are whole gcells, and a point on a gcell edge lies in
    # both.
    set step [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
    set m2_shapes {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach shape [$mpin getGeometry] {
                        if {[[$shape getTechLayer] getName] eq "M2"} {
                            dict lappend m2_shapes [$master getName]/[$mterm getName] \
                                [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                        }
                    }
                }
            }
        }
    }
    set exposed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $dirty [$net getName]] || [$net getWire] eq "NULL"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set key [$master getName]/[[$iterm getMTerm] getName]
            if {![dict exists $m2_shapes $key]} continue
            lassign [$inst getLocation] x y
            set width [$master getWidth]
            set height [$master getHeight]
            set orient [$inst getOrient]
            set cells {}
            foreach point [$iterm getPrefAccessPoints] {
                lassign [$point getPoint] px py
                set px [expr {$x + $px}]
                set py [expr {$y + $py}]
                foreach i [lsort -unique [list [expr {$px / $step}] [expr {($px - 1) / $step}]]] {
                    foreach j [lsort -unique [list [expr {$py / $step}] [expr {($py - 1) / $step}]]] {
                        lappend cells $i,$j
                    }
                }
            }
            foreach rect [dict get $m2_shapes $key] {
                lassign $rect x0 y0 x1 y1
                switch $orient {
                    MX { lassign [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] x0 y0 x1 y1 }
                    MY { lassign [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] x0 y0 x1 y1 }
                    R180 { lassign [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] x0 y0 x1 y1 }
                }
                lappend pins [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $cells]
            }
        }
        if {$pins eq {}} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set hit 0
        while {!$hit} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} break
            if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
            if {[[$decoder getLayer] getName] ne "M2"} continue
            lassign [$decoder getPoint] px py
            foreach pin $pins {
                lassign $pin x0 y0 x1 y1 cells
                if {$px < $x0 || $px > $x1 || $py < $y0 || $py > $y1} continue
                foreach i [lsort -unique [list [expr {$px / $step}] [expr {($px - 1) / $step}]]] {
                    foreach j [lsort -unique [list [expr {$py / $step}] [expr {($py - 1) / $step}]]] {
                        if {"$i,$j" ni $cells} {
                            set hit 1
                        }
                    }
                }
            }
        }
        if {$hit} {
            odb::dbWire_destroy [$net getWire]
            dict set dirty [$net getName] $net
            incr exposed
        }
    }
    puts "eco: $exposed more nets touch an M2 pin away from its access point, routed again"

    global_route -end_incremental

    # The router can still stop on a pin with no access point (DRT-1231). The
    # nets of the pins that it names lose their wires too, and routing starts
    # again. The router's messages are copied to a file to find the pins.
    set messages $::env(REPORTS_DIR)/5_eco_route.log
    for {set attempt 0} {1} {incr attempt} {
        utl::teeFileBegin $messages
        set failed [catch {
            detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
        } message]
        utl::teeFileEnd
        if {!$failed} break
        set file [open $messages]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
        close $file
        if {$attempt >= 2 || $pins eq {}} {
            error $message
        }
        foreach {line pin} $pins {
            set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
            puts "eco: DRT-1231 on $pin, net [$net getName] is routed again"
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    if {![design_is_routed]} {
        error "eco: nets left unrouted"
    }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
