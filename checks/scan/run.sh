#!/bin/sh
# Scan shift simulation of one level: run.sh LEVEL NETLIST [SLICE_NETLIST]
# Each netlist is a Verilog file or an OpenROAD database. The engine also
# needs the slice's netlist, which takes the place of the hardened macro.
cd "$(dirname "$0")/../.." || exit 1
level=$1
work=${SCAN_WORK:-build/scan/$level}
simulator=${SIM:-verilator}

fail() {
    echo "FAIL scan-shift $level: $*"
    exit 1
}

step() {
    echo "scan-shift: $1 took $(($(date +%s) - started)) s"
    started=$(date +%s)
}

case "$level:$#" in
    yt_slice:2) modules="yt_slice" ;;
    yt_engine:3) modules="yt_engine yt_slice" ;;
    *) fail "usage: run.sh yt_slice NETLIST, or run.sh yt_engine NETLIST SLICE_NETLIST" ;;
esac
shift
mkdir -p "$work"
started=$(date +%s)

# netlists
netlists=""
for module in $modules; do
    input=$1
    shift
    [ -f "$input" ] || fail "no file $input"
    case "$input" in
        *.odb)
            ODB=$input NETLIST=$work/$module.v timeout 900 openroad -exit -no_splash -threads 1 \
                checks/scan/netlist.tcl >"$work/netlist_$module.log" 2>&1 && [ -s "$work/$module.v" ] ||
                fail "OpenROAD wrote no netlist from $input, see $work/netlist_$module.log"
            netlists="$netlists $work/$module.v"
            ;;
        *) netlists="$netlists $input" ;;
    esac
done
step "netlist"

# chains and stimulus
python3 checks/scan/cells.py "$work/cells.v" || fail "the cell models could not be written"
python3 checks/scan/chains.py trace --level "$level" --table "$work/chains.json" \
    --stimulus "$work/stimulus.mem" $netlists >"$work/trace.log" 2>&1 || {
    tail -5 "$work/trace.log"
    fail "the chains could not be traced, see $work/trace.log"
}
cat "$work/trace.log"
cycles=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['cycles'])" "$work/chains.json")
step "trace"

# compile and shift
sources="checks/scan/yt_scan_tester.sv checks/scan/${level}_scan_tb.sv $work/cells.v $netlists rtl/macro/fakeram_256x64.sv rtl/macro/fakeregfile_128x64.sv"
arguments="+stimulus=$work/stimulus.mem +cycles=$cycles"
case "$simulator" in
    verilator)
        # Verilator has two states, so every register and open net starts at
        # random, and the shift runs twice from different states. A bit that
        # differs between the runs stands for an unknown value.
        rm -rf "$work/obj"
        timeout 5400 verilator --binary --timing -j 4 --x-initial unique --x-assign unique \
            -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module "${level}_scan_tb" \
            -Mdir "$work/obj" $sources >"$work/compile.log" 2>&1 ||
            fail "Verilator did not build the simulation, see $work/compile.log"
        step "compile"
        responses=""
        for seed in 1 2; do
            timeout 3600 "$work/obj/V${level}_scan_tb" $arguments +response="$work/response_$seed.txt" \
                +verilator+rand+reset+2 +verilator+seed+$seed >"$work/run_$seed.log" 2>&1 ||
                fail "the simulation with seed $seed stopped, see $work/run_$seed.log"
            responses="$responses $work/response_$seed.txt"
        done
        ;;
    icarus)
        timeout 5400 iverilog -g2012 -s "${level}_scan_tb" -o "$work/shift.vvp" $sources \
            >"$work/compile.log" 2>&1 ||
            fail "Icarus did not compile the simulation, see $work/compile.log"
        step "compile"
        timeout 21600 vvp -n "$work/shift.vvp" $arguments +response="$work/response_x.txt" \
            >"$work/run_x.log" 2>&1 ||
            fail "the simulation stopped, see $work/run_x.log"
        responses="$work/response_x.txt"
        ;;
    *) fail "SIM is verilator or icarus" ;;
esac
step "shift"

python3 checks/scan/chains.py judge --table "$work/chains.json" --stimulus "$work/stimulus.mem" $responses \
    >"$work/judge.log" 2>&1
status=$?
cat "$work/judge.log"
tail -1 "$work/judge.log" | grep -Eq '^(PASS|FAIL) scan-shift' || fail "the comparison stopped, see $work/judge.log"
exit $status
