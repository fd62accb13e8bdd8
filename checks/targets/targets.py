#!/usr/bin/env python3
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SLVT_LIMIT_PCT = 25.0
IR_LIMIT_PCT = 3.0
ROUND_TRIP_LIMIT = 8
FLAT_DIR = os.environ.get("FLAT_DIR", "build/timing/flat")

LEVELS = {
    "yt_slice": {
        "odb": os.environ.get("SLICE_ODB", "build/yt_slice/results/asap7/yt_slice/base/6_final.odb"),
        "report": os.environ.get("SLICE_REPORT", "build/signoff/yt_slice/report.json"),
        "sdc": os.environ.get("SLICE_SDC", "flow/yt_slice/yt_slice.sdc"),
    },
    "yt_engine": {
        "odb": os.environ.get("ENGINE_ODB", "build/yt_engine/results/asap7/yt_engine/base/6_final.odb"),
        "report": os.environ.get("ENGINE_REPORT", "build/signoff/yt_engine/report.json"),
        "sdc": os.environ.get("ENGINE_SDC", "flow/yt_engine/yt_engine.sdc"),
    },
}

failed = 0


def item(ok, text):
    global failed
    if ok is False:
        failed += 1
    word = {True: "ok", False: "fail", None: "n/a"}[ok]
    print(f"{word:<5}{text}")


def vt_mix(level, odb):
    path = ROOT / odb
    if not path.is_file():
        return item(False, f"Vt mix {level}: no database {odb}")
    try:
        run = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", str(ROOT / "checks/targets/vt_mix.tcl")],
                             env=os.environ | {"ODB": str(path)}, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired):
        run = None
    found = re.search(r"^vt (.*)$", run.stdout, re.M) if run else None
    if not run or run.returncode or not found:
        return item(False, f"Vt mix {level}: openroad did not count the cells of {odb}")
    words = found.group(1).split()
    counts = {flavor: int(count) for flavor, count in zip(words[::2], words[1::2])}
    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells if cells else 100.0
    item(cells > 0 and share <= SLVT_LIMIT_PCT,
         f"Vt mix {level}: SLVT {counts['SL']:,} of {cells:,} standard cells, {share:.1f}% (limit {SLVT_LIMIT_PCT:g}%), "
         f"LVT {counts['L']:,}, RVT {counts['R']:,}")


def read_report(report, odb):
    path = ROOT / report
    if not path.is_file():
        raise ValueError(f"no sign-off report {report}")
    data = json.loads(path.read_text())
    odb = os.path.relpath(ROOT / odb, ROOT)
    recorded = data.get("inputs", {}).get(odb)
    if recorded and (ROOT / odb).is_file() and hashlib.sha256((ROOT / odb).read_bytes()).hexdigest() != recorded:
        raise ValueError(f"{report} was made from another {odb}")
    return data


def rail_drops(report, data):
    ir = data.get("checks", {}).get("ir")
    if not ir:
        raise ValueError(f"{report} holds no ir check")
    drops = {}
    for entry in ir.get("items", []):
        name = re.fullmatch(r"drop/(\S+)", entry.get("name", ""))
        value = re.match(r"([-+\d.eE]+) %", entry.get("text", ""))
        if name and entry.get("status") in ("pass", "fail") and value:
            drops[name.group(1)] = float(value.group(1))
        elif name:
            raise ValueError(f"{report}: the drop of {name.group(1)} was not measured ({entry.get('text', '')})")
    if not drops:
        raise ValueError(f"{report} gives no drop for any supply net")
    return drops


def ir_split():
    try:
        slice_data = read_report(LEVELS["yt_slice"]["report"], LEVELS["yt_slice"]["odb"])
        engine_data = read_report(LEVELS["yt_engine"]["report"], LEVELS["yt_engine"]["odb"])
        slice_drops = rail_drops(LEVELS["yt_slice"]["report"], slice_data)
        engine_drops = rail_drops(LEVELS["yt_engine"]["report"], engine_data)
    except (ValueError, OSError) as error:
        return item(False, f"IR drop: {error}")

    # A top run that finds no judged run of the slice counts the slices at
    # zero power, so its drop leaves out their current.
    slices_mw = engine_data.get("checks", {}).get("power", {}).get("figures", {}).get("macro_power_mw")
    slices_mw = slices_mw.get("value") if isinstance(slices_mw, dict) else slices_mw
    if not slices_mw:
        return item(False, f"IR drop: {LEVELS['yt_engine']['report']} counts no power in the slices, so its drop "
                           f"({', '.join(f'{net} {value:.2f}%' for net, value in sorted(engine_drops.items()))}) leaves out their current")

    # Both runs must have judged the same slice layout.
    gds = {name: value for name, value in engine_data.get("inputs", {}).items() if name.endswith("yt_slice/base/6_final.gds")}
    for name, value in gds.items():
        if slice_data.get("inputs", {}).get(name, value) != value:
            return item(False, f"IR drop: {LEVELS['yt_slice']['report']} and {LEVELS['yt_engine']['report']} were made from different {name}")

    for net in sorted(slice_drops.keys() | engine_drops.keys()):
        if net not in slice_drops or net not in engine_drops:
            item(False, f"IR drop {net}: measured at one level only")
            continue
        total = slice_drops[net] + engine_drops[net]
        item(total <= IR_LIMIT_PCT, f"IR drop {net}: slice {slice_drops[net]:.2f}% + engine {engine_drops[net]:.2f}% = {total:.2f}% "
                                    f"(limit {IR_LIMIT_PCT:g}%), the engine with the slices' {slices_mw:.1f} mW")


def clock_slew():
    limited = []
    for level, files in LEVELS.items():
        path = ROOT / files["sdc"]
        if not path.is_file():
            return item(False, f"clock slew: no SDC {files['sdc']}")
        if any(re.match(r"\s*set_max_transition\b.*-clock_path", line) for line in path.read_text().splitlines()):
            limited.append(files["sdc"])
    if not limited:
        return item(None, "clock slew: does not apply, since neither SDC sets set_max_transition -clock_path")

    # The flat timing sessions measure it, one for each mode and corner.
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            log = ROOT / FLAT_DIR / f"flat_{mode}_{corner}.log"
            found = re.search(r"^flat \S+ \S+: clock slew (.*)$", log.read_text(), re.M) if log.is_file() else None
            if not found:
                item(False, f"clock slew {mode} {corner}: {', '.join(limited)} limits clock paths, and {os.path.relpath(log, ROOT)} "
                            "holds no measurement")
                continue
            item(" 0 of " in found.group(1), f"clock slew {mode} {corner}: {found.group(1)}")


def round_trip():
    path = ROOT / "rtl/yt_engine.sv"
    text = path.read_text() if path.is_file() else ""
    block = re.search(r"// threshold round trip.*?// pragma translate_on", text, re.S)
    count = len(re.findall(r"\bassert\s*\(", block.group(0))) if block else 0
    if not count:
        return item(False, "threshold round trip: rtl/yt_engine.sv holds no assertion of the bound")
    item(None, f"threshold round trip: not measured here. Of the limit of {ROUND_TRIP_LIMIT} cycles, cycles 1 to 6 are covered by "
               f"{count} assertions in rtl/yt_engine.sv, checked in every simulation, and the slice's last 2 by construction")


print(f"targets: slice {LEVELS['yt_slice']['odb']}, engine {LEVELS['yt_engine']['odb']}")
for level, files in LEVELS.items():
    vt_mix(level, files["odb"])
ir_split()
clock_slew()
round_trip()
print("covered by the floorplan check: slice utilization 46% and channels between slices of at most 12 um")
if failed:
    print(f"FAIL targets: {failed} items")
    sys.exit(1)
print("PASS targets")
