# slice views for the engine, one corner a session
# With several corners loaded, every timing view would get the slow
# clock-to-output and hide hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
    error "views: name exactly one corner"
}
set corner $::env(CORNERS)
set views $::env(VIEW_DIR)
file mkdir $views

# The views are written in the functional mode, where scan_en is held, so
# that they carry no arc from it. The timing model would also count the
# clock port's driving cell into every arc, so that line is left out.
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

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name yt_slice_$corner $views/yt_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/yt_slice.lef

# The abstract names no symmetry, and the engine mirrors its north slices
# about the x axis.
set lef [open $views/yt_slice.lef]
set text [read $lef]
close $lef
set lef [open $views/yt_slice.lef w]
puts -nonewline $lef [regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X ;"]
close $lef
puts "views: $views/yt_slice_$corner.lib and yt_slice.lef from $::env(VIEW_SOURCE)"
