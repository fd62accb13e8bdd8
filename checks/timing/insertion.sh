#!/bin/sh
cd "$(dirname "$0")/../.." || exit 1
work=${REPORT_DIR:-build/timing/insertion}
mkdir -p "$work"

# inputs
for file in "$ENGINE_NETLIST" "$SLICE_NETLIST"; do
    if [ ! -r "$file" ]; then
        echo "FAIL insertion: no netlist '$file'"
        exit 1
    fi
done
corners=${CORNERS:-slow typical fast}
for corner in $corners; do
    case $corner in
        slow) spef=SS ;;
        typical) spef=TT ;;
        fast) spef=FF ;;
        *) echo "FAIL insertion: unknown corner '$corner'"; exit 1 ;;
    esac
    for folder in "$ENGINE_PARASITICS" "$SLICE_PARASITICS"; do
        if [ ! -r "$folder/$spef.spef" ]; then
            echo "FAIL insertion: no parasitics '$folder/$spef.spef'"
            exit 1
        fi
    done
done
if [ -z "$INSERTION_LIMIT_SLOW_PS" ]; then
    echo "FAIL insertion: no limit for the slow corner (INSERTION_LIMIT_SLOW_PS)"
    exit 1
fi

# sessions
session() {
    corner=$1
    case $corner in
        slow) spef=SS limit=$INSERTION_LIMIT_SLOW_PS ;;
        typical) spef=TT limit=$INSERTION_LIMIT_TYPICAL_PS ;;
        fast) spef=FF limit=$INSERTION_LIMIT_FAST_PS ;;
    esac
    env CORNER="$corner" LIMIT_PS="$limit" REPORT_DIR="$work" \
        ENGINE_SPEF="$ENGINE_PARASITICS/$spef.spef" SLICE_SPEF="$SLICE_PARASITICS/$spef.spef" \
        timeout "${TIMEOUT:-3600}" sta -no_init -no_splash -threads 1 -exit checks/timing/insertion.tcl \
        >"$work/insertion_$corner.log" 2>&1
    echo $? >"$work/insertion_$corner.rc"
}

# A session holds both levels with their parasitics, about 10 GB.
running=0
for corner in $corners; do
    session "$corner" &
    running=$((running + 1))
    if [ "$running" -ge "${JOBS:-1}" ]; then
        wait
        running=0
    fi
done
wait

# verdict
failed=0
count=0
for corner in $corners; do
    log="$work/insertion_$corner.log"
    count=$((count + 1))
    grep '^insertion ' "$log"
    result=$(grep -E '^(ok|fail) insertion ' "$log")
    if [ -z "$result" ] || grep -q '^Error' "$log"; then
        grep '^Error' "$log" | head -3
        echo "fail insertion $corner: the session did not finish, see $log"
        failed=$((failed + 1))
        continue
    fi
    echo "$result"
    case "$result" in
        fail*) failed=$((failed + 1)) ;;
        *) if [ "$(cat "$work/insertion_$corner.rc")" != 0 ]; then
               echo "fail insertion $corner: the session ended with status $(cat "$work/insertion_$corner.rc")"
               failed=$((failed + 1))
           fi ;;
    esac
done
if [ "$failed" -gt 0 ]; then
    echo "FAIL insertion: $failed of $count corners, reports in $work"
    exit 1
fi
echo "PASS insertion: $count corners, reports in $work"
