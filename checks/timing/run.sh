#!/bin/sh
cd "$(dirname "$0")/../.." || exit 1
work=${REPORT_DIR:-build/timing/flat}
mkdir -p "$work"

# inputs
for file in "$ENGINE_NETLIST" "$SLICE_NETLIST"; do
    if [ ! -r "$file" ]; then
        echo "FAIL flat-timing: no netlist '$file'"
        exit 1
    fi
done
if [ -n "$ENGINE_PARASITICS$SLICE_PARASITICS" ]; then
    for folder in "$ENGINE_PARASITICS" "$SLICE_PARASITICS"; do
        for corner in SS FF; do
            if [ ! -r "$folder/$corner.spef" ]; then
                echo "FAIL flat-timing: no parasitics '$folder/$corner.spef'"
                exit 1
            fi
        done
    done
fi

# sessions
sessions=${SESSIONS:-func:slow func:fast shift:slow shift:fast}
session() {
    mode=${1%:*}
    corner=${1#*:}
    spef=$(if [ "$corner" = slow ]; then echo SS; else echo FF; fi)
    env SIGNOFF_MODE="$mode" CORNER="$corner" REPORT_DIR="$work" \
        ENGINE_SPEF="${ENGINE_PARASITICS:+$ENGINE_PARASITICS/$spef.spef}" \
        SLICE_SPEF="${SLICE_PARASITICS:+$SLICE_PARASITICS/$spef.spef}" \
        timeout "${TIMEOUT:-3600}" sta -no_init -no_splash -threads 1 -exit checks/timing/flat.tcl \
        >"$work/flat_${mode}_$corner.log" 2>&1
    echo $? >"$work/flat_${mode}_$corner.rc"
}

# Each session holds both levels, 2 to 3 GB with ideal clocks and 9 GB with
# propagated clocks on the placed layout, so at most JOBS run at once.
running=0
for name in $sessions; do
    session "$name" &
    running=$((running + 1))
    if [ "$running" -ge "${JOBS:-2}" ]; then
        wait
        running=0
    fi
done
wait

# verdict
failed=0
count=0
for name in $sessions; do
    mode=${name%:*}
    corner=${name#*:}
    log="$work/flat_${mode}_$corner.log"
    count=$((count + 1))
    grep '^flat ' "$log"
    result=$(grep -E '^(ok|fail) flat ' "$log")
    if [ "$(cat "$work/flat_${mode}_$corner.rc")" != 0 ] || [ -z "$result" ] || grep -q '^Error' "$log"; then
        grep '^Error' "$log" | head -3
        echo "fail flat $mode $corner: the session did not finish, see $log"
        failed=$((failed + 1))
    else
        echo "$result"
        case "$result" in
            fail*) failed=$((failed + 1)) ;;
        esac
    fi
done
if [ "$failed" -gt 0 ]; then
    echo "FAIL flat-timing: $failed of $count sessions, reports in $work"
    exit 1
fi
echo "PASS flat-timing: $count sessions, reports in $work"
