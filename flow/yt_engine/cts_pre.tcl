# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at about 19.
set_wire_rc -clock -layer M5

# slice clock pins
# The tree builder would put the slices on a macro tree of their own. They
# leave its sinks here and are hung on the spine trunk after the register
# tree is built.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set ::slice_clock_pins {}
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        lappend ::slice_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::slice_clock_pins] slice clock pins taken off the tree"

# The first tree put the gates of the wide registers (R data, skid buffer,
# spine beats) 230 to 270 ps ahead of their registers, and their enable
# paths missed by that much. Each gate now drives one leaf net.
source $::env(LEVEL_DIR)/../common/gate_split.tcl
split_clock_gates 24 ICGx3_ASAP7_75t_R
