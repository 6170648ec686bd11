#!/usr/bin/env python3
"""Frozen list of an ECO."""

import argparse
import re
import tomllib

import layout

# Reasons that a group of the except list may give
REASONS = {
    "removed": "the released cell is missing from the ECO's layout",
    "moved": "the released cell stands at another location in the ECO's layout",
    "scan": "the released flop is a scan flop in the ECO's layout, legalized beside its place",
    "added": "a flop that the ECO adds on a released clock net, which the clock tree's frozen check counts",
}

TABLE = re.compile(r"^\s*\[\s*([^\[\]]+?)\s*\]\s*(#.*)?$")
ARRAY_TABLE = re.compile(r"^\s*\[\[")
EXCEPT_START = re.compile(r"^\s*except\s*=\s*\[(.*)$")
GROUP = re.compile(r"^#\s*([A-Za-z][\w-]*):\s+\S")


def read_build_list(path):
    """Cells of the stage's list, each with its reason key or None."""
    cells = {}
    for number, line in enumerate(open(layout.readable(path)), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) == 1:
            reason, cell = None, words[0]
        elif len(words) == 2:
            reason, cell = words
            if reason not in REASONS:
                raise layout.CheckError("%s line %d: unknown reason %s" % (path, number, reason))
        else:
            raise layout.CheckError("%s line %d is not '<cell>' or '<reason> <cell>': %s"
                                    % (path, number, line.strip()))
        if cell in cells:
            raise layout.CheckError("%s line %d: %s is listed twice" % (path, number, cell))
        cells[cell] = reason
    return cells


def read_except(path):
    """Cells of the [frozen] except array with the group that each stands under, from the TOML text."""
    text = open(layout.readable(path)).read()
    try:
        values = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise layout.CheckError("%s does not parse: %s" % (path, error))
    if "frozen" not in values:
        raise layout.CheckError("%s has no [frozen] table" % path)
    if "except" not in values["frozen"]:
        raise layout.CheckError("%s has no except list under [frozen]" % path)
    expected = values["frozen"]["except"]
    if not isinstance(expected, list) or not all(isinstance(name, str) for name in expected):
        raise layout.CheckError("%s: [frozen] except is not a list of cell names" % path)

    # Find the array under [frozen]
    lines = text.splitlines()
    table = None
    start = None
    for index, line in enumerate(lines):
        if ARRAY_TABLE.match(line):
            table = None
            continue
        found = TABLE.match(line)
        if found:
            table = found.group(1)
            continue
        found = EXCEPT_START.match(line)
        if table == "frozen" and found:
            start = index
            rest = found.group(1).split("#", 1)[0].strip()
            break
    if start is None:
        raise layout.CheckError("%s: no line 'except = [' in the [frozen] table" % path)
    if rest == "]" and not expected:
        return {}, []
    if rest:
        raise layout.CheckError("%s line %d: the except array must open on a line of its own" % (path, start + 1))

    # Walk the groups and their cells
    cells = {}
    order = []
    groups = []
    group = None
    for index in range(start + 1, len(lines)):
        number = index + 1
        line = lines[index].strip()
        if not line:
            continue
        if line.split("#", 1)[0].strip() == "]":
            break
        if line.startswith("#"):
            found = GROUP.match(line)
            if not found:
                raise layout.CheckError("%s line %d: a comment in the except list that opens no group "
                                        "('# <reason>: <sentence>'): %s" % (path, number, line))
            group = found.group(1)
            if group not in REASONS:
                raise layout.CheckError("%s line %d: group %s is not a known reason (%s)"
                                        % (path, number, group, ", ".join(REASONS)))
            if group in groups:
                raise layout.CheckError("%s line %d: group %s opens a second time" % (path, number, group))
            groups.append(group)
            continue
        try:
            names = tomllib.loads("names = [%s\n]" % lines[index])["names"]
        except tomllib.TOMLDecodeError:
            raise layout.CheckError("%s line %d is not a line of cell names: %s" % (path, number, line))
        for name in names:
            if name in cells:
                raise layout.CheckError("%s line %d: %s is listed twice" % (path, number, name))
            cells[name] = group
            order.append(name)
    else:
        raise layout.CheckError("%s: the except array is not closed by a line ']'" % path)

    # The text must give the same names as the parser
    if order != expected:
        raise layout.CheckError("%s: the except array's lines give %d names, the TOML parser %d"
                                % (path, len(order), len(expected)))
    return cells, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", dest="build_list", required=True,
                        help="the ECO stage's list of changed cells in the build folder")
    parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] except list")
    parser.add_argument("--name", required=True, help="name of the check in its last line")
    args = parser.parse_args()

    print("%s: reading %s" % (args.name, args.build_list))
    built = read_build_list(args.build_list)
    keyed = sum(1 for reason in built.values() if reason)
    print("%s: %d cells in the build list, %d with a reason" % (args.name, len(built), keyed))

    print("%s: reading %s" % (args.name, args.config))
    committed, groups = read_except(args.config)
    counts = ", ".join("%s %d" % (group, list(committed.values()).count(group)) for group in groups)
    print("%s: %d cells in the except list, in groups: %s" % (args.name, len(committed), counts or "none"))

    # Compare the two lists
    only_built = sorted(set(built) - set(committed))
    only_committed = sorted(set(committed) - set(built))
    ungrouped = sorted(name for name, group in committed.items() if group is None)
    misplaced = sorted("%s (%s, under %s)" % (name, reason, committed[name]) for name, reason in built.items()
                       if reason and name in committed and committed[name] is not None and committed[name] != reason)
    problems = []
    for label, names in (("only in the build list", only_built), ("only in the except list", only_committed),
                         ("under no group", ungrouped), ("under another group than its reason", misplaced)):
        for name in names:
            print("%s: %s: %s" % (args.name, label, name))
        if names:
            problems.append("%d %s: %s" % (len(names), label, " ".join(names)))

    if problems:
        layout.finish(args.name, False, "; ".join(problems))
    placed = ", %d of them under the reason that the build list gives" % keyed if keyed else ""
    layout.finish(args.name, True, "%d cells, the same in %s and %s%s"
                  % (len(built), args.build_list, args.config, placed))


if __name__ == "__main__":
    layout.run(main)
