# The stage's own repair runs once the nets are routed globally. On the
# routed second pass the gated branches and the register tree stood up to
# 160 ps apart at the fast corner, where the tree stage's estimate had met
# hold, so hold is repaired again on global-route parasitics. Setup repair
# works on the worst tenth of the failing endpoints to bound its time.
set ::env(SKIP_INCREMENTAL_REPAIR) 0
set ::env(TNS_END_PERCENT) 10

source $::env(LEVEL_DIR)/dpl_reach.tcl
