#!/usr/bin/env python3
"""Verilog wrapper that instantiates a level's timing model under the level's own ports."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's hand-off netlist")
    parser.add_argument("--design", required=True, help="the level's module and model cell name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the port declarations of the level's module
    with open(args.netlist) as reader:
        text = reader.read()
    found = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(args.design), text, re.S | re.M)
    if not found:
        sys.exit("FAIL model_wrapper: no module %s in %s" % (args.design, args.netlist))
    declarations = []
    names = []
    for kind, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", found.group(2), re.M):
        declarations.append("  %s %s%s;" % (kind, width or "", name))
        names.append(name)
    if not names:
        sys.exit("FAIL model_wrapper: module %s declares no port" % args.design)

    # Write the wrapper
    with open(args.out, "w") as writer:
        writer.write("// %s model in a wrapper of its own ports, written by handoff/model_wrapper.py\n" % args.design)
        writer.write("module %s_model (%s);\n" % (args.design, ", ".join(names)))
        writer.write("\n".join(declarations) + "\n")
        writer.write("  %s model (%s);\n" % (args.design, ", ".join(".%s(%s)" % (name, name) for name in names)))
        writer.write("endmodule\n")
    print("model_wrapper: %d ports of %s in %s" % (len(names), args.design, args.out))


if __name__ == "__main__":
    main()
