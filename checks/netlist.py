"""Structural Verilog reading for the netlist checks."""

import re

from layout import CheckError, readable

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")
QUALIFIERS = ("wire", "reg", "logic", "signed", "tri")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


class Netlist:
    """Modules of flat or two-level structural Verilog, with every connection as bit names."""

    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        text = COMMENT.sub(" ", open(readable(path)).read())
        tokens = [token if not token.startswith("\\") else token[1:] for token in TOKEN.findall(text)]
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                position = self.read_module(tokens, position + 1)
            else:
                position += 1

    def read_module(self, tokens, position):
        module = Module(tokens[position])
        self.modules[module.name] = module
        position += 1
        if tokens[position] == "(":
            end = tokens.index(")", position)
            module.ports = [token for token in tokens[position + 1:end] if token != ","]
            position = end + 1
        position += 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            end = tokens.index(";", position)
            statement = tokens[position:end]
            if word in DECLARATIONS:
                self.read_declaration(module, statement)
            elif word == "assign":
                equals = statement.index("=")
                module.assigns.append((self.expression(module, statement[1:equals]),
                                       self.expression(module, statement[equals + 1:])))
            else:
                self.read_instance(module, statement)
            position = end + 1
        return position + 1

    def read_declaration(self, module, statement):
        kind = statement[0]
        rest = [token for token in statement[1:] if token not in QUALIFIERS]
        bounds = None
        if rest and rest[0] == "[":
            bounds = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind

    def read_instance(self, module, statement):
        cell = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                position += 1
                if depth == 0:
                    break
        name = statement[position]
        body = statement[position + 2:-1]
        connections = {}
        index = 0
        while index < len(body):
            if body[index] == ".":
                pin = body[index + 1]
                depth = 0
                start = index + 3
                end = start
                while depth > 0 or body[end] != ")":
                    depth += {"(": 1, ")": -1}.get(body[end], 0)
                    end += 1
                connections[pin] = self.expression(module, body[start:end])
                index = end + 1
            else:
                index += 1
        module.instances.append((cell, name, connections))

    def expression(self, module, tokens):
        """Bit names of an expression, most significant first; constants as 0, 1 or x."""
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits.extend(self.expression(module, part))
                    part = []
                    continue
                depth += {"{": 1, "}": -1}.get(token, 0)
                part.append(token)
            bits.extend(self.expression(module, part))
            return bits
        if re.match(r"^\d+'", tokens[0]):
            width, value = tokens[0].split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join("xxxx" if digit in "xX" else format(int(digit, 16), "04b") for digit in digits)
            else:
                binary = format(int(digits), "b")
            binary = binary.rjust(int(width), "0")[-int(width):]
            return list(binary)
        name = tokens[0]
        if len(tokens) == 1:
            return module.bits(name)
        if tokens[1] == "[" and tokens[3] == "]":
            return ["%s[%s]" % (name, tokens[2])]
        if tokens[1] == "[" and tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        raise CheckError("expression %s is not read" % " ".join(tokens))
