#!/usr/bin/env python3
"""Vt mix and hold buffers."""

import argparse
import os
import re

import layout

SLVT_LIMIT = 0.35
HOLD_LIMIT = 0.07

# The timing repair names each hold buffer that it inserts hold<N>.
HOLD_NAME = re.compile(r"^hold\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs (default: the platform's)")
    parser.add_argument("--name", required=True, help="name of the check in its last line")
    args = parser.parse_args()

    lefs = layout.expand(args.lef or layout.standard_cell_lefs(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    print("%s: reading %d cell LEFs" % (args.name, len(lefs)))
    lef = layout.Lef(lefs)
    print("%s: reading %s" % (args.name, args.def_file))
    design = layout.Def(args.def_file)

    # Count the standard cells by Vt, without the cells that only fill rows
    counts = {}
    area = 0.0
    hold_area = 0.0
    hold_count = 0
    odd_holds = []
    for name, (master, _) in design.components.items():
        if master not in lef.macros:
            if master in ("bary_tile",) or master.startswith("fakeram"):
                continue
            layout.fail(args.name, "no LEF for master %s of %s" % (master, name))
        if lef.macros[master]["class"] != "CORE" or layout.PHYSICAL_ONLY.match(master):
            continue
        vt = layout.cell_vt(master)
        if vt is None:
            layout.fail(args.name, "no Vt in the name of %s" % master)
        counts[vt] = counts.get(vt, 0) + 1
        cell_area = lef.area_um2(master)
        area += cell_area
        if HOLD_NAME.match(name):
            hold_count += 1
            hold_area += cell_area
            if not re.match(r"^(BUF|HB)", master):
                odd_holds.append("%s (%s)" % (name, master))
    cells = sum(counts.values())
    if not cells:
        layout.fail(args.name, "no standard cells in %s" % args.def_file)

    # Report the shares
    for vt in ("SLVT", "LVT", "RVT", "SRAM"):
        if vt in counts:
            print("%s: %-4s %7d cells  %5.1f%%" % (args.name, vt, counts[vt], 100.0 * counts[vt] / cells))
    slvt_share = counts.get("SLVT", 0) / cells
    hold_share = hold_area / area
    print("%s: %d cells, %.1f um2; %d hold buffers (instances named hold<N>), %.1f um2"
          % (args.name, cells, area, hold_count, hold_area))
    if odd_holds:
        print("%s: note: hold-named instances that are not buffers: %s" % (args.name, " ".join(odd_holds[:5])))
    slvt_ok = slvt_share <= SLVT_LIMIT
    hold_ok = hold_share < HOLD_LIMIT
    print("%s: SLVT share %.1f%% against at most %.0f%%: %s"
          % (args.name, 100 * slvt_share, 100 * SLVT_LIMIT, "met" if slvt_ok else "missed"))
    print("%s: hold buffer area %.2f%% against under %.0f%%: %s"
          % (args.name, 100 * hold_share, 100 * HOLD_LIMIT, "met" if hold_ok else "missed"))
    layout.finish(args.name, slvt_ok and hold_ok,
                  "SLVT %.1f%% of %d cells (limit 35%%), hold buffers %.2f%% of cell area (limit 7%%)"
                  % (100 * slvt_share, cells, 100 * hold_share))


if __name__ == "__main__":
    layout.run(main)
