source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks
# In shift both clock ports come from the tester at 10 ns.
set tester_period 10000.0
if {$mode eq "shift"} {
    set core_period $tester_period
    set ahb_period $tester_period
} else {
    set core_period 888.8
    set ahb_period 2000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_ahb -period $ahb_period [get_ports clk_ahb]
set_clock_uncertainty -setup 60 [get_clocks clk_ahb]
set_clock_uncertainty -hold 8 [get_clocks clk_ahb]

# scan enable
# Sign-off holds scan_en at 0 in func, where it never changes. In shift it is
# left free, so that its paths to every SE pin and clock gate, the slices'
# included, are timed against the tester clocks. The flow names no mode and
# leaves it free as well, so that those paths get hold repair.
if {$mode eq "func" && [info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# port budgets
# The budgets count from the mean clock arrival at the registers. Port
# registers hang on a short branch taken early off each clock pin, ahead of
# the spine trunk, and are tuned to within 30 ps of that mean, so that the
# slices' long branches never move a port's budget.
if {$mode eq "shift"} {
    set stream_budget [expr {0.4 * $core_period}]
    set axi_budget [expr {0.4 * $core_period}]
    set ahb_budget [expr {0.4 * $ahb_period}]
} else {
    set stream_budget 440
    set axi_budget 320
    set ahb_budget 900
}
set core [at_mean_arrival clk_core]
set ahb [at_mean_arrival clk_ahb]

# query and result streams
set stream_inputs [get_ports {qry_valid qry_data[*] res_ready}]
set stream_outputs [get_ports {qry_ready res_valid res_data[*]}]
set_input_delay {*}$core -max $stream_budget $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max $stream_budget $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# AXI4 read port
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*]}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_rready}]
set_input_delay {*}$core -max $axi_budget $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max $axi_budget $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# AHB-Lite register port
# rst_ahb_n is the fabric's HRESETn, released on a clk_ahb edge, so it is
# timed like the bus inputs.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_ahb_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb -max $ahb_budget $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max $ahb_budget $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# scan
# Chains 0 to 17 are in the core domain and chain 18 in the AHB-Lite slave.
# Each pin takes 40% of its clock's period in every mode, the functional one
# too: sign-off holds every port without a budget of its own to 40%, and a
# slice's timing view checks setup on its scan inputs whatever scan_en holds.
set scan_core_inputs {}
set scan_core_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend scan_core_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend scan_core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$ahb -max [expr {0.4 * $ahb_period}] [get_ports {scan_in[18]}]
set_input_delay {*}$ahb -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ahb -max [expr {0.4 * $ahb_period}] [get_ports {scan_out[18]}]
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[18]}]
# In func scan_en is 0, so every scan flop takes its D input and a core scan
# input reaches no flop's selected input: setup from these pins is false
# there, as checks/scan proves on the final netlists (scan-isolate). Their
# hold stays timed. The slices' timing views check setup on their scan
# inputs whatever scan_en holds, and the pins sit up to 190 um from them.
if {$mode eq "func"} {
    set_false_path -setup -from $scan_core_inputs
}

# scan_en takes a scan pin's share of the core clock. It changes only in
# shift, so the flow, which has only the functional clocks, gives it the
# share of the tester cycle and bounds its setup by that cycle, as shift
# does. Against the core cycle, counted from the registers' mean arrival
# into clock gates and AHB-Lite flops clocked far earlier, no route would
# fit. Its hold stays timed against the core clock.
set scan_enable [get_ports scan_en]
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$core -max [expr {0.4 * $core_period}] $scan_enable
} else {
    set_input_delay {*}$core -max [expr {0.4 * $tester_period}] $scan_enable
    set_max_delay $tester_period -from $scan_enable
}
set_input_delay {*}$core -min 0 $scan_enable

# asynchronous core reset
# rst_core_n clears the reset synchronizer at once, and through it the four
# port flags, so it is bounded to one core period.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_core_n]
# Its release is retimed by the synchronizer, so removal is not checked.
set_false_path -hold -from [get_ports rst_core_n]

# clock crossings
# Every crossing passes a yt_sync or is held stable behind a synchronized
# request, so it needs to arrive within one core period. In shift the bound
# from the core starts at its registers, so that scan_en keeps the tester
# cycle into the AHB-Lite slave's SE pins. Elsewhere scan_en needs no such
# room, and the flow's scan swap would drop its rebuilt flops from a register
# list, so the bound starts at the clock.
if {$mode eq "shift"} {
    set core_launch [all_registers -clock clk_core]
} else {
    set core_launch [get_clocks clk_core]
}
set_max_delay 888.8 -ignore_clock_latency -from $core_launch -to [get_clocks clk_ahb]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from $core_launch -to [get_clocks clk_ahb]
# The same bound holds from the AHB-Lite slave into the core.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
# No hold relation in this direction either.
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
