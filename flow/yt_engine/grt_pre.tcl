# No repair runs after global routing. The setup misses there come from the
# clock tree's depth, which the repair cannot change, and its hold pass stalled
# on one merger endpoint at -26 ps for over ten minutes.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
