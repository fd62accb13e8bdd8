#!/bin/bash
# The engine ECO round's second run without buffer moves, where the first
# ends inside repair_timing with them: flow/common/eco.tcl's setup repair
# step and flow/Makefile's round recipe, each run on stand-ins (a
# repair_timing that passes, fails or ends the process as told, and a flow
# make that records its calls), so no layout is needed.
# Usage: tests/flow/eco_fallback.sh  (from the project's root; exits 1 on a miss)
set -u
cd "$(dirname "$0")/../.."
root=$PWD
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
misses=0
miss() { echo "eco_fallback: MISS: $*"; misses=$((misses + 1)); }
for tool in tclsh make; do
    command -v $tool >/dev/null || { echo "eco_fallback: missing tool $tool"; exit 1; }
done

# 1. the script's step, cut from flow/common/eco.tcl between its comment
#    and the hold step's heading
awk '/^# What the swaps leave is sized and buffered/ {on = 1} /^# hold$/ {on = 0} on' \
    flow/common/eco.tcl > "$work/step.tcl"
grep -q 'repair_timing -setup' "$work/step.tcl" || { echo "eco_fallback: setup repair step not found in flow/common/eco.tcl"; exit 1; }
cat > "$work/harness.tcl" <<'TCL'
proc eco_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
proc report_state {args} {}
# a block without nets
proc stub_block {args} { return {} }
set block stub_block
namespace eval sta { proc worst_slack_cmd {args} { return -20.0 } }
proc repair_timing {args} {
    puts "repair_timing $args"
    switch $::env(STUB_REPAIR) {
        pass {}
        crash { exit 139 }
        default { error $::env(STUB_REPAIR) }
    }
}
set setup_repair 1
set setup_margin 10
set setup_buffers [eco_setting ECO_SETUP_BUFFERS 1]
source [lindex $argv 0]
puts "step done"
TCL
# case: what repair_timing does, buffer moves on or off, exit status expected, mark expected
while read -r repair buffers status mark; do
    rm -f "$work/mark"
    out=$(STUB_REPAIR=$repair ECO_SETUP_BUFFERS=$buffers ECO_BUFFER_STOP="$work/mark" \
        tclsh "$work/harness.tcl" "$work/step.tcl" 2>&1)
    got=$?
    [ $((got != 0)) -eq "$status" ] || miss "script, repair $repair, buffers $buffers: exit $got"
    if [ "$mark" = 1 ]; then
        [ -f "$work/mark" ] || miss "script, repair $repair, buffers $buffers: no stop file"
    else
        [ ! -e "$work/mark" ] || miss "script, repair $repair, buffers $buffers: stop file written"
    fi
    if [ "$buffers" = 0 ]; then
        grep -q -- '-skip_buffering -skip_buffer_removal' <<< "$out" || miss "script, buffers 0: buffer moves not left out"
    fi
done <<'CASES'
pass 1 0 0
RSZ-0074 1 1 1
crash 1 1 1
RSZ-0074 0 1 0
crash 0 1 0
pass 0 0 0
CASES

# 2. the round recipe, with the flow's make replaced by a stand-in
cat > "$work/flow.sh" <<'SH'
#!/bin/bash
# stand-in for the flow's make: records each call; a run with buffer moves fails as STUB_ROUND says
echo "$*" >> "$STUB_CALLS"
stop=""; buffers=1; run=0
for arg in "$@"; do
    case $arg in
        ECO_BUFFER_STOP=*) stop=${arg#*=} ;;
        ECO_SETUP_BUFFERS=0) buffers=0 ;;
        run) run=1 ;;
    esac
done
if [ $run = 1 ] && [ $buffers = 1 ] && [ "$STUB_ROUND" != pass ]; then
    case $STUB_ROUND in rsz|both) echo stop > "$stop" ;; esac
    exit 1
fi
if [ $run = 1 ] && [ $buffers = 0 ] && [ "$STUB_ROUND" = both ]; then
    exit 1
fi
exit 0
SH
chmod +x "$work/flow.sh"
mkdir -p "$work/build/yt_engine"
# case: how the stand-in's runs end, make's status expected, calls expected
while read -r round status calls; do
    : > "$work/calls"
    STUB_ROUND=$round STUB_CALLS="$work/calls" make --no-print-directory -s -f "$root/flow/Makefile" \
        yt_engine-eco-4 BUILD="$work/build" "orfs=$work/flow.sh \$(1)" > "$work/make.log" 2>&1
    got=$?
    [ $((got != 0)) -eq "$status" ] || miss "recipe, $round: make exit $got"
    summary=$(sed -E 's/.*(finish).*/finish/; s/.*RUN_LOG_NAME_STEM=([a-z0-9_]+).*/\1/' "$work/calls" | tr '\n' ' ' | sed 's/ $//')
    [ "$summary" = "$calls" ] || miss "recipe, $round: calls '$summary', expected '$calls'"
    if grep -q 5_7_eco_sized "$work/calls"; then
        grep 5_7_eco_sized "$work/calls" | grep -q 'ECO_SETUP_BUFFERS=0' || miss "recipe, $round: second run keeps buffer moves"
    fi
    [ ! -e "$work/build/yt_engine/eco_buffer_stop" ] || miss "recipe, $round: stop file left behind"
done <<'CASES'
pass 0 finish 5_7_eco 
rsz 0 finish 5_7_eco 5_7_eco_sized 
other 1 finish 5_7_eco 
both 1 finish 5_7_eco 5_7_eco_sized 
CASES

if [ $misses -gt 0 ]; then
    echo "eco_fallback: $misses misses"
    exit 1
fi
echo "eco_fallback: pass (6 script cases, 4 recipe cases)"
