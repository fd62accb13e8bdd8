#!/bin/bash
# Probe of flow/common/eco.tcl's setup repair on a routed database, on the
# flow's example design gcd (OpenROAD-flow-scripts' designs/asap7/gcd), built
# with the three Vt flavors and the slow and fast corners that the ECO reads.
# For each core utilization given, it builds gcd to GDS, then runs the ECO
# twice from the routed database with a 40 ps setup margin: with buffer
# moves, then without (ECO_SETUP_BUFFERS=0), and prints how each run ended
# and whether the ECO's stop file stands. Not part of CI: about 5 minutes
# a utilization on two threads.
# Usage: tests/flow/eco_gcd_probe.sh WORK_FOLDER [UTILIZATION ...]  (default 65 35)
set -u
[ $# -ge 1 ] || { echo "usage: $0 WORK_FOLDER [UTILIZATION ...]"; exit 2; }
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
shift
utils=${*:-65 35}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
for util in $utils; do
    home=$work/gcd_$util
    rm -rf "$home"
    mkdir -p "$home"
    settings=(DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk WORK_HOME=$home NUM_CORES=2
        CORE_UTILIZATION=$util ASAP7_USE_VT="RVT LVT SLVT" CORNERS="slow fast"
        'SLOW_LIB_FILES=$(WC_NLDM_LIB_FILES)' 'FAST_LIB_FILES=$(BC_NLDM_LIB_FILES)')
    if ! make -C "$FLOW_HOME" "${settings[@]}" > "$home/flow.log" 2>&1; then
        echo "gcd at $util%: flow failed, see $home/flow.log"
        exit 1
    fi
    results=$home/results/asap7/gcd/base
    mkdir -p "$home/keep"
    cp "$results/5_route.odb" "$results/6_final.odb" "$results/6_final.spef" "$home/keep/"
    for buffers in 1 0; do
        cp "$home/keep/5_route.odb" "$home/keep/6_final.spef" "$results/"
        sleep 1
        cp "$home/keep/6_final.odb" "$results/"
        rm -f "$home/stop"
        make -C "$FLOW_HOME" "${settings[@]}" run RUN_SCRIPT="$root/flow/common/eco.tcl" \
            RUN_LOG_NAME_STEM=eco_buffers_$buffers ECO_PARASITICS=/nonexistent ECO_BUFFER_STOP="$home/stop" \
            ECO_SETUP_REPAIR=1 ECO_SETUP_MARGIN=40 ECO_SETUP_BUFFERS=$buffers > "$home/eco_$buffers.log" 2>&1
        status=$?
        ended=$(grep -o 'ERROR RSZ-[0-9]*\|Signal 11 received\|ERROR [A-Z]*-[0-9]*' "$home/eco_$buffers.log" | head -1)
        echo "gcd at $util%, buffer moves $buffers: exit $status${ended:+ ($ended)}, stop file $([ -e "$home/stop" ] && echo stands || echo absent)"
    done
done
