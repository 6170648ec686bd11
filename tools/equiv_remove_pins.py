#!/usr/bin/env python3
# Netlist without some ports and box pins

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top")
parser.add_argument("--port", action="append", default=[])
parser.add_argument("--box-pin", action="append", default=[], metavar="MODULE/PIN")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()


def fail(message):
    sys.exit(f"remove pins: {message} in {args.netlist}")


def skip_name(text, index):
    # Escaped names run to the next white space and may hold parentheses
    while index < len(text) and not text[index].isspace():
        index += 1
    return index


def closing(text, index):
    depth = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            index = skip_name(text, index)
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    fail("unbalanced parentheses")


def remove_from_list(items, names):
    kept = [item for item in items.split(",") if item.strip() not in names]
    return ",".join(kept).strip(", \n")


def remove_ports(text, module, names, kind):
    header = re.search(r"^\s*module\s+\\?" + re.escape(module) + r"\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        return text, 0
    listed = [item.strip() for item in header.group(1).split(",")]
    missing = [name for name in names if name not in listed]
    if missing:
        fail(f"{module} has no port {' '.join(missing)}")
    ports = remove_from_list(header.group(1), names)
    text = text[:header.start(1)] + ports + text[header.end(1):]
    body_start = header.start(1) + len(ports)
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        fail(f"module {module} has no end")
    body = text[body_start:body_end]
    for name in names:
        # Outputs of the top become wires, so that the cells that drove them stay connected
        width = r"(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)"
        declaration = re.compile(r"^(\s*)(input|output)" + width + re.escape(name) + r"\s*;\n?", re.M)
        replacement = (lambda match: f"{match.group(1)}wire{match.group(3)}{name};\n") if kind == "wire" else ""
        body, count = declaration.subn(replacement, body)
        if count != 1:
            fail(f"{count} declarations of {name} in {module}")
    return text[:body_start] + body + text[body_end:], 1


def remove_connections(text, module, pin):
    count = 0
    pattern = re.compile(r"(?<![\w$\\])" + re.escape(module) + r"\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    position = 0
    while True:
        instance = pattern.search(text, position)
        if instance is None:
            return text, count
        start = instance.end() - 1
        end = closing(text, start)
        body = text[start + 1:end]
        connection = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", body)
        if connection is not None:
            pin_end = closing(body, connection.end() - 1) + 1
            after = re.match(r"\s*,", body[pin_end:])
            if after:
                body = body[:connection.start()] + body[pin_end + after.end():].lstrip()
            else:
                body = re.sub(r",\s*$", "", body[:connection.start()]) + body[pin_end:]
            count += 1
        text = text[:start + 1] + body + text[end:]
        position = start + 1 + len(body) + 1


with open(args.netlist) as file:
    text = file.read()

if args.port:
    text, found = remove_ports(text, args.top, args.port, "wire")
    if not found:
        fail(f"no module {args.top}")

for box_pin in args.box_pin:
    module, pin = box_pin.split("/")
    text, declared = remove_ports(text, module, [pin], "drop")
    text, connected = remove_connections(text, module, pin)
    if not declared and not connected:
        fail(f"neither a module {module} nor an instance of it with pin {pin}")
    declaration = " and its declaration" if declared else ""
    print(f"remove pins: {pin} taken off {connected} instances of {module}{declaration}")

with open(args.output, "w") as file:
    file.write(text)
print(f"remove pins: wrote {args.output}")
