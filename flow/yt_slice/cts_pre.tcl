# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at about 19.
set_wire_rc -clock -layer M5

# macro clock pins
# They leave the tree builder's sinks here, since it would put them on a
# macro tree of their own, and are hung on the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"

source $::env(LEVEL_DIR)/../common/gate_split.tcl
split_clock_gates 24 ICGx3_ASAP7_75t_R

# leaf stage
source $::env(LEVEL_DIR)/../common/leaf_gates.tcl
split_spread_gates 30
build_leaf_stage clk_core 24 BUFx4f_ASAP7_75t_L DFFHQNx3_ASAP7_75t_R
