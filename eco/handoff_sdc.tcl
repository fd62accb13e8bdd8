# constraints of one mode with the clock references resolved, for hand-off
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The project's SDC picks its mode from SIGNOFF_MODE and counts the port
# budgets from a register at the mean clock arrival of the built tree, which
# write_sdc gives as a reference pin.
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
file mkdir [file dirname $::env(HANDOFF_OUT)]
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "handoff: $::env(HANDOFF_OUT), mode $::env(HANDOFF_MODE)"
