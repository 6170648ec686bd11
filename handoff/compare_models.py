#!/usr/bin/env python3
"""Compare two timing models of a level, arc by arc."""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TEMPLATE = re.compile(r'^\s*lu_table_template\((\w+)\)\s*\{')
INDEX = re.compile(r'^\s*index_([12])\("([^"]*)"\)')
TIMING = re.compile(r'^\s*timing\(\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]+)"?\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\w*)\)')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


def read_model(path):
    """Templates {name: [index_1, index_2]} and tables {(pin, related pin, type, early or late, table): (template,
    rows)} of a Liberty file; early arcs are the groups with an sdf_cond."""
    templates = {}
    arcs = {}
    template = pin = arc = table = None
    rows = []
    with open(path) as source:
        for line in source:
            match = TEMPLATE.match(line)
            if match:
                template = match.group(1)
                templates[template] = [[0.0], [0.0]]
                continue
            match = INDEX.match(line)
            if match and template and table is None:
                templates[template][int(match.group(1)) - 1] = [float(value) for value in match.group(2).split(",")]
                continue
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                template = None
                continue
            if TIMING.match(line):
                arc = {}
                template = None
                continue
            match = ATTRIBUTE.match(line)
            if match and arc is not None:
                arc[match.group(1)] = match.group(2).strip()
                continue
            match = TABLE.match(line)
            if match and arc is not None:
                table = (match.group(1), match.group(2))
                rows = []
                continue
            if table and ("values" in line or line.lstrip().startswith('"')):
                text = line.split("values", 1)[-1]
                rows += [[float(number) for number in NUMBER.findall(part)] for part in re.findall(r'"([^"]*)"', text)]
                if line.rstrip().endswith(");"):
                    side = "early" if "sdf_cond" in arc else "late"
                    key = (pin, arc.get("related_pin", ""), arc.get("timing_type", "combinational"), side, table[0])
                    arcs[key] = (table[1], rows)
                    table = None
    if not arcs:
        sys.exit(f"FAIL compare_models: no timing table in {path}")
    return templates, arcs


def interpolate(axis, value):
    """Segment and weight of value on a sorted axis, extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and axis[index + 1] < value:
        index += 1
    low, high = axis[index], axis[index + 1]
    return index, index + 1, (value - low) / (high - low) if high != low else 0.0


def lookup(indices, rows, x, y):
    """Table value at (x, y), bilinear between the grid points."""
    i0, i1, wx = interpolate(indices[0], x)
    if len(rows) == 1:
        i0 = i1 = 0
        wx = 0.0
        axis_y = indices[1] if len(rows[0]) == len(indices[1]) else indices[0]
    else:
        axis_y = indices[1]
    j0, j1, wy = interpolate(axis_y, y)
    if len(rows[0]) == 1:
        j0 = j1 = 0
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * wy
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * wy
    return low + (high - low) * wx


def grid(indices, rows):
    """Grid points of a table, as (x, y, value)."""
    if len(rows) == 1:
        axis = indices[1] if len(rows[0]) == len(indices[1]) and len(indices[1]) > 1 else indices[0]
        return [(0.0, axis[j], value) for j, value in enumerate(rows[0])]
    return [(indices[0][i], indices[1][j], value) for i, row in enumerate(rows) for j, value in enumerate(row)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--top", type=int, default=12, help="largest changes to list")
    args = parser.parse_args()

    old_templates, old = read_model(args.old)
    new_templates, new = read_model(args.new)
    missing = sorted(set(old) ^ set(new))
    if missing:
        print(f"FAIL compare_models {args.corner}: {len(missing)} tables in one model alone, first {missing[0]}")
        sys.exit(1)

    # Change of each table at the old table's grid points: mean and largest, new less old
    changes = []
    for key in sorted(old):
        old_template, old_rows = old[key]
        new_template, new_rows = new[key]
        new_indices = new_templates.get(new_template, [[0.0], [0.0]])
        differences = [lookup(new_indices, new_rows, x, y) - value
                       for x, y, value in grid(old_templates.get(old_template, [[0.0], [0.0]]), old_rows)]
        largest = max(differences, key=abs)
        changes.append((key, sum(differences) / len(differences), largest))

    # Summary by kind of arc
    kinds = {}
    for (pin, related, timing_type, side, table), mean, largest in changes:
        if table.endswith("transition"):
            continue
        kind = timing_type if table.endswith("constraint") else f"{timing_type} {side} {table}"
        kinds.setdefault(kind, []).append(mean)
    print(f"compare_models {args.corner}: {len(changes)} tables in both models")
    print(f"{'kind':42} {'tables':>6} {'mean ps':>8} {'least':>8} {'largest':>8}")
    for kind, means in sorted(kinds.items()):
        print(f"{kind:42} {len(means):6d} {sum(means) / len(means):8.2f} {min(means):8.2f} {max(means):8.2f}")

    # Largest changes of delay and constraint tables
    print(f"largest changes at {args.corner} (new less old, ps): pin, related pin, type, side, table, mean, largest entry")
    ranked = sorted((item for item in changes if not item[0][4].endswith("transition")), key=lambda item: -abs(item[1]))
    for (pin, related, timing_type, side, table), mean, largest in ranked[:args.top]:
        print(f"  {pin:24} {related:10} {timing_type:16} {side:5} {table:16} {mean:8.2f} {largest:8.2f}")
    print(f"PASS compare_models {args.corner}: compared")


if __name__ == "__main__":
    main()
