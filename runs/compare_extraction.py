#!/usr/bin/env python3
"""Two extractions of one routed DEF, by layer and by net class."""

import argparse
import re
import sys

import numpy


def read_spef(path):
    """{net: [total, ground, coupling] in fF}, and the resistance in ohms over all nets."""
    names = {}
    nets = {}
    resistance = 0.0
    section = None
    current = None
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                words = line.split()
                current = names.get(words[1], words[1])
                nets[current] = [float(words[2]) * 1000.0, 0.0, 0.0]
                section = None
            elif line.startswith("*") and line[1:2].isdigit() and current is None:
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif section == "cap":
                words = line.split()
                if len(words) == 3:
                    nets[current][1] += float(words[2]) * 1000.0
                elif len(words) == 4:
                    nets[current][2] += float(words[3]) * 1000.0
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    resistance += float(words[3])
    if not nets:
        sys.exit(f"FAIL compare_extraction: no net in {path}")
    return nets, resistance


def read_def_lengths(path):
    """{net: {layer: routed length in um}} from the NETS section of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("END NETS", start)]
    nets = {}
    for statement in body.split(";"):
        match = re.search(r"^\s*-\s+(\S+)", statement, re.M)
        if not match:
            continue
        lengths = {}
        for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            last = None
            index = 1
            while index < len(tokens):
                if tokens[index] != "(":
                    if tokens[index] in ("+", "RECT", "VIRTUAL", "MASK"):
                        break
                    index += 1
                    continue
                close = tokens.index(")", index)
                x_text, y_text = tokens[index + 1:index + 3]
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
                index = close + 1
        nets[match.group(1).replace("\\", "")] = lengths
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow", required=True, help="the flow's SPEF")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    flow, flow_ohms = read_spef(args.flow)
    signoff, signoff_ohms = read_spef(args.signoff)
    lengths = read_def_lengths(args.def_path)
    common = sorted(set(flow) & set(signoff))
    print(f"{args.name}: {len(flow)} nets in the flow's SPEF, {len(signoff)} in sign-off's, {len(common)} in both")

    # Totals
    for index, label in enumerate(("total", "ground", "coupling")):
        a = sum(flow[net][index] for net in common) / 1000.0
        b = sum(signoff[net][index] for net in common) / 1000.0
        print(f"{args.name}: {label} capacitance flow {a:.3f} pF, sign-off {b:.3f} pF, ratio {a / b:.3f}")
    print(f"{args.name}: resistance flow {flow_ohms / 1e6:.3f} Mohm, sign-off {signoff_ohms / 1e6:.3f} Mohm, "
          f"ratio {flow_ohms / signoff_ohms:.3f}")

    # Capacitance per um of each layer, fitted over the routed nets
    routed = [net for net in common if lengths.get(net)]
    layers = sorted({layer for net in routed for layer in lengths[net]})
    matrix = numpy.array([[lengths[net].get(layer, 0.0) for layer in layers] + [1.0] for net in routed])
    fits = {}
    for label, nets in (("flow", flow), ("sign-off", signoff)):
        fits[label], *_ = numpy.linalg.lstsq(matrix, numpy.array([nets[net][0] for net in routed]), rcond=None)
    print(f"{args.name}: layer, fitted fF/um flow, sign-off, ratio; nets with 80% of their length on it, "
          f"their capacitance ratio")
    for column, layer in enumerate(layers):
        group = [net for net in routed if lengths[net].get(layer, 0.0) >= 0.8 * sum(lengths[net].values())]
        a = sum(flow[net][0] for net in group)
        b = sum(signoff[net][0] for net in group)
        ratio = f"{a / b:.3f}" if b else "-"
        print(f"{args.name}: {layer} {fits['flow'][column]:.4f} {fits['sign-off'][column]:.4f} "
              f"{fits['flow'][column] / fits['sign-off'][column]:.3f}; {len(group)} nets, {ratio}")

    # Clock and signal nets
    clock = {net for net in common if re.search(r"clk|clock|cts", net, re.I)}
    for label, group in (("clock", sorted(clock)), ("signal", [net for net in common if net not in clock])):
        a = sum(flow[net][0] for net in group) / 1000.0
        b = sum(signoff[net][0] for net in group) / 1000.0
        print(f"{args.name}: {label} nets {len(group)}: flow {a:.3f} pF, sign-off {b:.3f} pF, ratio {a / b:.3f}")


if __name__ == "__main__":
    main()
