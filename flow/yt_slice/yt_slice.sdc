source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period 888.8
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan enable
# Sign-off holds scan_en at 0 in func, where it never changes. In shift it is
# left free, so that its own path to every SE pin and clock gate is timed
# against the tester clock. The flow names no mode and leaves it free as well,
# so that the shift paths get hold repair.
if {$mode eq "func" && [info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so their own delays take 10%.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# spine ports
# Spine flop to slice edge flop is 888.8 - 25 = 863.8 ps. The slice keeps 300 ps
# for its edge flops, and the top gets 560 for clock-to-output and the spine route.
# In shift the engine's pins take 40% of the 10 ns tester clock and the top's route 10%.
if {$mode eq "shift"} {
    set budget 5000
} else {
    set budget 560
}
set core [at_mean_arrival clk_core]
set inputs [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] eq "scan_en"} continue
    set port
}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# The flow times the free scan enable against the core clock. Its true
# budget is that of the 10 ns shift clock, so there it gets the whole core
# cycle to spread, rather than a spine port's share.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$core -max $budget [get_ports scan_en]
} else {
    set_input_delay {*}$core -max 0 [get_ports scan_en]
}
set_input_delay {*}$core -min 0 [get_ports scan_en]
