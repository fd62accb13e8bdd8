#!/usr/bin/env python3
import argparse
import bisect
import json
import sys
import tomllib
from collections import defaultdict, deque
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
NETS = ("VDD", "VSS")


def fail(text):
    print(f"FAIL ir-spread: {text}")
    sys.exit(1)


def read_file(path, what):
    path = Path(path)
    if not path.is_absolute():
        path = ROOT / path
    if not path.is_file():
        fail(f"no {what} '{path}'")
    return path


def options():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--top-power", required=True)
    parser.add_argument("--block-report", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--attach", choices=("map", "length", "centre"), default="map")
    parser.add_argument("--block-ir")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# configuration: feed points and the top's share of the drop
def read_config(path):
    config = tomllib.loads(read_file(path, "sign-off configuration").read_text())
    sources = config.get("power", {}).get("sources", {})
    limit = None
    for include in [config.get("include")] if isinstance(config.get("include"), str) else config.get("include", []):
        limits = tomllib.loads(read_file(include, "limits file").read_text())
        limit = limits.get("limits", {}).get("ir_drop_pct", limit)
    limit = config.get("limits", {}).get("ir_drop_pct", limit)
    if limit is None:
        fail(f"{path} and its includes set no ir_drop_pct")
    for net in NETS:
        if not sources.get(net):
            fail(f"{path} gives no power.sources.{net}")
    return sources, float(limit)


def read_grid(path):
    grid = {"wires": defaultdict(list), "vias": defaultdict(list), "pins": defaultdict(list),
            "blocks": {}, "placement": {}, "cells": {}, "resistance": {}}
    for number, line in enumerate(read_file(path, "grid dump").read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "dbu":
                grid["dbu"] = int(words[1])
            elif words[0] == "resistance":
                grid["resistance"][words[1]] = float(words[2])
            elif words[0] == "wire":
                grid["wires"][words[1], words[2]].append(tuple(map(int, words[3:7])))
            elif words[0] == "via":
                grid["vias"][words[1]].append(tuple(map(int, words[2:5])))
            elif words[0] == "pin":
                grid["pins"][words[1]].append((words[2], *map(int, words[3:7])))
            elif words[0] == "block":
                grid["blocks"][words[1]] = (words[2], *map(int, words[3:7]))
                grid["placement"][words[1]] = (words[7], int(words[8]), int(words[9]))
            elif words[0] == "cell":
                grid["cells"][words[1].replace("\\", "")] = (int(words[2]), int(words[3]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path}:{number}: unread line '{line}'")
    for name in ("M6", "M7", "V6"):
        if grid["resistance"].get(name, 0.0) <= 0.0:
            fail(f"{path} gives no resistance for {name}")
    if "dbu" not in grid:
        fail(f"{path} gives no database units")
    return grid


# current of every instance
def read_power(top_power, block_report, grid):
    watts = {}
    for number, line in enumerate(read_file(top_power, "power report").read_text().splitlines()[1:], 2):
        words = line.split("\t")
        try:
            watts[words[0]] = float(words[5])
        except (ValueError, IndexError):
            fail(f"{top_power}:{number}: unread line")
    report = json.loads(read_file(block_report, "block sign-off report").read_text())
    block_mw = report.get("figures", {}).get("power_mw")
    block_mw = block_mw.get("value") if isinstance(block_mw, dict) else block_mw
    if not block_mw:
        fail(f"{block_report} gives no power_mw")
    masters = {master for master, *_ in grid["blocks"].values()}
    if len(masters) != 1 or report.get("name") not in masters:
        fail(f"the blocks are {', '.join(sorted(masters))}, and {block_report} is the run of {report.get('name')}")
    missing = [name for name, value in watts.items() if value > 0.0 and name not in grid["cells"] and name not in grid["blocks"]]
    if missing:
        fail(f"{len(missing)} instances with power are not in the database, first {missing[0]}")
    return watts, block_mw / 1000.0


# current that the block's own sign-off run draws from its M6 pins
def read_block_map(folder, dbu):
    points = {}
    for net in NETS:
        path = read_file(Path(folder) / f"{net}.current.csv", "current map of the block")
        rows = []
        for number, line in enumerate(path.read_text().splitlines()[1:], 2):
            words = line.split(",")
            if len(words) != 7:
                fail(f"{path}:{number}: unread line")
            if {words[0], words[3]} == {"M5", "M6"}:
                x, y = (words[1], words[2]) if words[0] == "M6" else (words[4], words[5])
                rows.append((round(float(x) * dbu), round(float(y) * dbu), abs(float(words[6]))))
        if not rows or sum(current for _, _, current in rows) <= 0.0:
            fail(f"{path} holds no current between M5 and the M6 pins")
        points[net] = rows
    return points


class Tracks:
    """Straps of one layer and net, merged where they touch, with their nodes."""

    def __init__(self, vertical):
        self.vertical = vertical
        self.keys = []
        self.spans = {}

    def add(self, box):
        x0, y0, x1, y1 = box
        if self.vertical:
            centre, width, low, high = (x0 + x1) // 2, x1 - x0, y0, y1
        else:
            centre, width, low, high = (y0 + y1) // 2, y1 - y0, x0, x1
        self.spans.setdefault(centre, []).append([low, high, width])

    def close(self):
        for centre, spans in self.spans.items():
            spans.sort()
            merged = [spans[0]]
            for low, high, width in spans[1:]:
                if low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                    merged[-1][2] = min(merged[-1][2], width)
                else:
                    merged.append([low, high, width])
            self.spans[centre] = merged
        self.keys = sorted(self.spans)

    def find(self, across, along):
        """The strap piece under a point, as (centre, index), or None."""
        at = bisect.bisect_left(self.keys, across)
        for centre in self.keys[max(at - 2, 0):at + 2]:
            for index, (low, high, width) in enumerate(self.spans[centre]):
                if abs(across - centre) * 2 <= width and low <= along <= high:
                    return centre, index
        return None


class Network:
    def __init__(self):
        self.index = {}
        self.where = []
        self.edges = []

    def node(self, key, where):
        if key not in self.index:
            self.index[key] = len(self.where)
            self.where.append(where)
        return self.index[key]

    def edge(self, a, b, ohms):
        self.edges.append((a, b, 1.0 / max(ohms, 1e-9)))


def build(net, grid, sources, watts, block_amps, block_map, attach, volts):
    dbu = grid["dbu"]
    sheet = grid["resistance"]
    straps = {"M7": Tracks(vertical=True), "M6": Tracks(vertical=False)}
    for layer, tracks in straps.items():
        boxes = grid["wires"][net, layer]
        if not boxes:
            fail(f"{net} has no {layer} straps")
        for box in boxes:
            tracks.add(box)
    for _, *box in grid["pins"][net]:
        straps["M6"].add(box)
    for tracks in straps.values():
        tracks.close()

    network = Network()
    stops = defaultdict(set)

    def stop(layer, place, along, where):
        stops[layer, place].add(along)
        return network.node((layer, place, along), where)

    # vias from M6 to M7
    unplaced = 0
    for x, y, cuts in grid["vias"][net]:
        upper = straps["M7"].find(x, y)
        lower = straps["M6"].find(y, x)
        if upper is None or lower is None or cuts < 1:
            unplaced += 1
            continue
        network.edge(stop("M7", upper, y, ("M7", x, y)), stop("M6", lower, x, ("M6", x, y)), sheet["V6"] / cuts)
    if unplaced:
        fail(f"{unplaced} {net} vias from M6 to M7 land on no strap of the dump")

    # feed points
    fixed = set()
    for layer, x_um, y_um in sources[net]:
        x, y = round(x_um * dbu), round(y_um * dbu)
        place = straps["M7"].find(x, y) if layer == "M7" else None
        if place is None:
            fail(f"the {net} feed point ({x_um}, {y_um}) on {layer} lies on no M7 strap of {net}")
        fixed.add(stop("M7", place, y, ("M7", x, y)))

    # slice current on its pin shapes
    # Map: the current that the block's own run draws from each point of its
    # pins goes to the nearest via on the same shape. Length: each shape takes
    # a share in proportion to its length, split between its vias by the
    # length nearest to each. Centre: every shape is tied to one node at the
    # block's middle, as a solver does that attaches the block there.
    load = defaultdict(float)
    for block, (_, x0, y0, x1, y1) in grid["blocks"].items():
        shapes = [box for owner, *box in grid["pins"][net] if owner == block]
        if not shapes:
            fail(f"{block} has no {net} pin shape on M6")
        if attach == "centre":
            middle = (x0 + x1) // 2
            tie = network.node(("block", block), ("block", middle, (y0 + y1) // 2))
            load[tie] += block_amps
            for box in shapes:
                place = straps["M6"].find((box[1] + box[3]) // 2, box[0])
                network.edge(tie, stop("M6", place, middle, ("M6", middle, (box[1] + box[3]) // 2)), 1e-3)
            continue

        vias = []
        for box in shapes:
            place = straps["M6"].find((box[1] + box[3]) // 2, box[0])
            alongs = sorted(along for along in stops["M6", place] if box[0] <= along <= box[2])
            if not alongs:
                fail(f"the {net} pin shape of {block} at y = {(box[1] + box[3]) / 2 / dbu:.3f} um has no via to M7")
            vias.append((box, place, alongs))
        if attach == "length":
            total = sum(box[2] - box[0] for box in shapes)
            for box, place, alongs in vias:
                bounds = [box[0]] + [(a + b) / 2 for a, b in zip(alongs, alongs[1:])] + [box[2]]
                for along, low, high in zip(alongs, bounds, bounds[1:]):
                    load[network.index["M6", place, along]] += block_amps * (high - low) / total
            continue

        orient, origin_x, origin_y = grid["placement"][block]
        sign_x, sign_y = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}[orient]
        points = block_map[net]
        total = sum(current for _, _, current in points)
        for local_x, local_y, current in points:
            x, y = origin_x + sign_x * local_x, origin_y + sign_y * local_y
            match = next(((place, alongs) for box, place, alongs in vias
                          if box[1] <= y <= box[3] and box[0] <= x <= box[2]), None)
            if match is None:
                fail(f"a {net} pin current of {block} at ({x / dbu:.3f}, {y / dbu:.3f}) um lies on no pin shape")
            place, alongs = match
            at = bisect.bisect_left(alongs, x)
            along = min(alongs[max(at - 1, 0):at + 1], key=lambda value: abs(value - x))
            load[network.index["M6", place, along]] += block_amps * current / total

    # top cells on the nearest node of the top's own M6 straps
    top_nodes = [(node, where) for key, node in network.index.items()
                 if key[0] == "M6" for where in [network.where[node]]
                 if not any(b[1] <= where[1] <= b[3] and b[2] <= where[2] <= b[4] for b in grid["blocks"].values())]
    if not top_nodes:
        fail(f"{net} has no M6 node outside the blocks")
    candidates = np.array([node for node, _ in top_nodes])
    places = np.array([[where[1], where[2]] for _, where in top_nodes], dtype=float)
    names = [name for name, value in watts.items() if value > 0.0 and name in grid["cells"]]
    cells = np.array([grid["cells"][name] for name in names], dtype=float)
    amps = np.array([watts[name] / volts for name in names])
    for start in range(0, len(names), 2000):
        chunk = cells[start:start + 2000]
        distance = (chunk[:, None, 0] - places[None, :, 0]) ** 2 + (chunk[:, None, 1] - places[None, :, 1]) ** 2
        for node, current in zip(candidates[np.argmin(distance, axis=1)], amps[start:start + 2000]):
            load[int(node)] += current

    # strap pieces between neighbouring nodes
    for (layer, place), alongs in stops.items():
        width = straps[layer].spans[place[0]][place[1]][2]
        alongs = sorted(alongs)
        for a, b in zip(alongs, alongs[1:]):
            network.edge(network.index[layer, place, a], network.index[layer, place, b],
                         sheet[layer] * (b - a) / width)
    return network, fixed, load, sum(amps)


def solve(network, fixed, load):
    count = len(network.where)
    edges = np.array(network.edges)
    a, b, g = edges[:, 0].astype(int), edges[:, 1].astype(int), edges[:, 2]

    # nodes that reach a feed point
    neighbours = defaultdict(list)
    for x, y in zip(a, b):
        neighbours[x].append(y)
        neighbours[y].append(x)
    reached = np.zeros(count, bool)
    queue = deque(fixed)
    reached[list(fixed)] = True
    while queue:
        node = queue.popleft()
        for other in neighbours[node]:
            if not reached[other]:
                reached[other] = True
                queue.append(other)
    stranded = [node for node, current in load.items() if current > 0.0 and not reached[node]]
    if stranded:
        fail(f"{len(stranded)} loaded nodes have no path to a feed point, first at {network.where[stranded[0]]}")

    # conjugate gradient on the free nodes, with the feed points at zero drop
    free = reached.copy()
    free[list(fixed)] = False
    current = np.zeros(count)
    for node, value in load.items():
        current[node] = value
    current[~free] = 0.0
    diagonal = np.bincount(a, g, count) + np.bincount(b, g, count)
    diagonal[~free] = 1.0

    def apply(x):
        flow = g * (x[a] - x[b])
        y = np.bincount(a, flow, count) - np.bincount(b, flow, count)
        y[~free] = 0.0
        return y

    drop = np.zeros(count)
    residual = current - apply(drop)
    step = residual / diagonal
    rho = residual @ step
    for _ in range(200000):
        product = apply(step)
        alpha = rho / (step @ product)
        drop += alpha * step
        residual -= alpha * product
        if np.linalg.norm(residual) <= 1e-12 * max(np.linalg.norm(current), 1e-30):
            break
        scaled = residual / diagonal
        rho, previous = residual @ scaled, rho
        step = scaled + (rho / previous) * step
    else:
        fail("the solve did not converge")

    # the feed points must supply what the free nodes draw
    flow = g * (drop[a] - drop[b])
    supplied = flow[~free[b] & free[a]].sum() - flow[~free[a] & free[b]].sum()
    if abs(supplied - current.sum()) > 1e-6 * current.sum():
        fail(f"the feed points supply {supplied * 1000:.3f} mA of {current.sum() * 1000:.3f} mA")
    drop[~reached] = np.nan
    return drop


def main():
    args = options()
    sources, limit = read_config(args.config)
    grid = read_grid(args.grid)
    watts, block_watts = read_power(args.top_power, args.block_report, grid)
    block_amps = block_watts / args.volts
    block_map = None
    if args.attach == "map":
        if not args.block_ir:
            fail("--attach map needs --block-ir, the block's own ir folder")
        block_map = read_block_map(args.block_ir, grid["dbu"])
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    dbu = grid["dbu"]

    failed = 0
    for net in NETS:
        network, fixed, load, top_amps = build(net, grid, sources, watts, block_amps, block_map, args.attach, args.volts)
        drop = solve(network, fixed, load)
        worst = int(np.nanargmax(drop))
        layer, x, y = network.where[worst]
        over = next((name for name, (_, x0, y0, x1, y1) in grid["blocks"].items() if x0 <= x <= x1 and y0 <= y <= y1), "the top")
        fed = sum(load.values())
        with open(out / f"{net}.{args.attach}.csv", "w") as table:
            table.write("layer,x_um,y_um,drop_mv\n")
            for (layer_name, px, py), value in zip(network.where, drop):
                table.write(f"{layer_name},{px / dbu:.3f},{py / dbu:.3f},{value * 1000:.3f}\n")
        percent = 100.0 * drop[worst] / args.volts
        print(f"ir-spread {net}: {len(network.where)} nodes, {len(network.edges)} resistors, {len(fixed)} feed points, "
              f"{len(grid['blocks'])} blocks of {block_watts * 1000:.1f} mW ({args.attach}), top cells {top_amps * args.volts * 1000:.1f} mW, "
              f"{fed * 1000:.1f} mA in all")
        word = "ok" if percent <= limit else "fail"
        failed += word == "fail"
        print(f"{word} ir-spread {net}: worst drop {drop[worst] * 1000:.1f} mV, {percent:.2f}% of {args.volts} V "
              f"(limit {limit:g}%), on {layer} at ({x / dbu:.3f}, {y / dbu:.3f}) um over {over}")
    if failed:
        print(f"FAIL ir-spread: {failed} of {len(NETS)} nets over the limit")
        sys.exit(1)
    print("PASS ir-spread")


main()
