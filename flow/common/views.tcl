# timing and abstract views, one corner a session
# With several corners loaded, every timing view would get the slow
# clock-to-output and hide hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
    error "views: name exactly one corner"
}
set corner $::env(CORNERS)
set views $::env(VIEW_DIR)
file mkdir $views

# The views are written in the functional mode, with scan_en left free so
# that they carry its setup and hold checks for the shift mode of the level
# above, which holds scan_en at 0 in func. The scan inputs' checks then also
# take the scan flops' conditions for SE high, which are a few ps tighter.
# The timing model would also count the clock port's driving cell into every
# arc, so that line is left out.
set ::env(SIGNOFF_MODE) func
set source [open $::env(SDC_FILE)]
set constraints [open $::env(RESULTS_DIR)/views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $constraints $line
    }
}
close $source
close $constraints
load_design $::env(VIEW_SOURCE).odb views.sdc
unset_case_analysis [get_ports scan_en]

# A source from the clock-tree stage on carries the tree, so the arcs hold
# its insertion delay. A finished one also brings extracted parasitics.
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set tree [expr {[scan $::env(VIEW_SOURCE) %d] >= 4}]
if {$tree} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# input slew
# write_timing_model takes each setup and hold check at the slew set on the
# inputs, zero by default. Runs at several slews are merged into tables on
# the pin's slew by slew_views.py.
set input_slew [expr {[info exists ::env(INPUT_SLEW)] ? $::env(INPUT_SLEW) : 0}]
if {$input_slew > 0} {
    set_input_transition $input_slew [all_inputs -no_clocks]
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef

# The abstract names no symmetry, and the engine mirrors its north slices
# about the x axis.
set lef [open $views/$::env(DESIGN_NAME).lef]
set text [read $lef]
close $lef
set text [regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X ;"]

# The abstract blocks every layer over the whole bounding box. A notched die
# leaves its notch open to the chip, so each blockage follows the outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size] - 1} {incr i} {
    set point [$points get $i]
    lappend outline [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]
}
if {[llength $outline] > 8} {
    set box [$block getDieArea]
    set full [format {RECT\s+0 0 %g %g ;} [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    set count [regsub -all $full $text "POLYGON $outline ;" text]
    if {$count == 0} {
        error "views: no blockage over the whole die in the abstract"
    }
    puts "views: $count blockages follow the die outline"
}
set lef [open $views/$::env(DESIGN_NAME).lef w]
puts -nonewline $lef $text
close $lef

# mean register clock arrival, for the engine's tree
# Only a source with a tree states one.
if {$tree} {
    source [file join [file dirname [info script]] clock_taps.tcl]
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        lappend arrivals [clock_arrival $pin]
    }
    set insertion [format %.1f [expr {[mean $arrivals] * 1e12}]]
    foreach name [expr {$corner eq "slow" ? {insertion_slow insertion} : "insertion_$corner"}] {
        set file [open $views/$name.txt w]
        puts $file $insertion
        close $file
    }
    puts "views: mean register clock arrival $insertion ps at $corner"
} else {
    file delete -force $views/insertion_$corner.txt $views/insertion.txt
}

puts "views: $views/$::env(DESIGN_NAME)_$corner.lib and $::env(DESIGN_NAME).lef from $::env(VIEW_SOURCE)"
