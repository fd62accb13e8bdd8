#!/usr/bin/env python3
# Merges timing views of one corner, written at several input slews, into a
# view whose setup and hold arcs are tables on the constrained pin's slew,
# and gives every loaded data input a max_transition of the budget.
#
#   slew_views.py --budget 150 --out OUT.lib 0=A.lib 40=B.lib 80=C.lib ...
#
# write_timing_model takes each check at the one slew that the session sets
# on the inputs, so a view written at zero slew is optimistic wherever the
# top's edge at the pin is slower, and it carries no slew limit on inputs.
import argparse
import re
import sys

CHECKS = ("setup_rising", "hold_rising")


def read_checks(path):
    checks = {}
    pin = timing = related = table = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\("(.+)"\) \{', text)
            if match:
                pin, timing, related = match.group(1), None, ""
                continue
            match = re.match(r"timing_type : (\w+);", text)
            if match:
                timing = match.group(1)
                continue
            match = re.match(r'related_pin : "(.+)";', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"(rise_constraint|fall_constraint)\(scalar\) \{", text)
            if match:
                table = match.group(1)
                continue
            match = re.match(r'values\("([-0-9.eE+]+)"\);', text)
            if match and table and timing in CHECKS:
                checks[(pin, timing, related, table)] = float(match.group(1))
            table = None
    return checks


def merge(views, budget, out):
    views = sorted(views)
    if views[0][0] != 0.0:
        sys.exit("slew_views: the first view must be written at zero slew")
    tables = [read_checks(path) for _, path in views]
    keys = set(tables[0])
    for (slew, path), checks in zip(views, tables):
        if set(checks) != keys:
            sys.exit(f"slew_views: {path} ({slew} ps) holds other checks than the zero-slew view")
    axis = ", ".join(f"{slew:.1f}" for slew, _ in views)

    with open(views[0][1]) as handle:
        lines = handle.read().split("\n")
    result = []
    pin = timing = related = None
    block = []
    merged = limited = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        text = line.strip()
        indent = line[: len(line) - len(line.lstrip())]
        match = re.match(r'pin\("(.+)"\) \{', text)
        if match:
            pin, timing, related, block = match.group(1), None, "", []
        block.append(text)
        match = re.match(r"timing_type : (\w+);", text)
        if match:
            timing = match.group(1)
        match = re.match(r'related_pin : "(.+)";', text)
        if match:
            related = match.group(1)

        # one check as a table on the pin's slew
        match = re.match(r"(rise_constraint|fall_constraint)\(scalar\) \{", text)
        if match and timing in CHECKS:
            key = (pin, timing, related, match.group(1))
            values = ", ".join(f"{checks[key]:.5f}" for checks in tables)
            result += [f"{indent}{match.group(1)}(input_slew) {{",
                       f'{indent}  index_1("{axis}");',
                       f'{indent}  values("{values}");',
                       f"{indent}}}"]
            merged += 1
            index += 3
            continue
        result.append(line)

        # slew limit on a loaded data input
        match = re.match(r"capacitance : ([0-9.]+);", text)
        if match and "direction : input;" in block and "clock : true;" not in block and float(match.group(1)) > 0:
            result.append(f"{indent}max_transition : {budget:.1f};")
            limited += 1
        index += 1

    text = "\n".join(result)
    template = ("  lu_table_template(input_slew) {\n"
                "    variable_1 : constrained_pin_transition;\n"
                f'    index_1("{axis}");\n'
                "  }\n")
    if "  lu_table_template(" not in text:
        sys.exit("slew_views: no table template to insert beside")
    text = text.replace("  lu_table_template(", template + "  lu_table_template(", 1)
    if merged != len(keys):
        sys.exit(f"slew_views: {merged} checks written, {len(keys)} read")
    with open(out, "w") as handle:
        handle.write(text)
    print(f"slew_views: {out}, {merged} checks on {len(views)} slews ({axis} ps), "
          f"max_transition {budget:.1f} ps on {limited} inputs")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budget", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+", help="SLEW=PATH, slew in the library's time unit")
    args = parser.parse_args()
    views = []
    for item in args.views:
        slew, _, path = item.partition("=")
        if not path:
            sys.exit(f"slew_views: '{item}' is not SLEW=PATH")
        views.append((float(slew), path))
    merge(views, args.budget, args.out)


if __name__ == "__main__":
    main()
