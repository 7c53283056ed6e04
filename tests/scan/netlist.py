# Structural netlist reader

import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
KIT_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x32.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x256.lef",
]


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def lef_outputs(platform):
    outputs = {}
    for lef in KIT_LEFS:
        path = os.path.join(platform, "lef", lef)
        if not os.path.isfile(path):
            raise NetlistError(f"no LEF at {path}")
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
                    outputs[master].add(pin)
    return outputs


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = {}

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Netlist:
    def __init__(self, paths, platform):
        self.modules = {}
        self.outputs = lef_outputs(platform)
        for path in paths:
            if not os.path.isfile(path):
                raise NetlistError(f"no netlist at {path}")
            with open(path) as handle:
                self._parse(TOKEN.findall(handle.read()), path)
        for module in self.modules.values():
            self.outputs[module.name] = {port for port in module.ports if module.direction.get(port) == "output"}
        self.drivers = {name: self._drivers(module) for name, module in self.modules.items()}

    def _parse(self, tokens, path):
        position = 0
        module = None

        def expect(text):
            nonlocal position
            if tokens[position] != text:
                raise NetlistError(f"{path}: expected '{text}', found '{tokens[position]}'")
            position += 1

        def number():
            nonlocal position
            value = int(tokens[position])
            position += 1
            return value

        def expression():
            nonlocal position
            if tokens[position] == "{":
                position += 1
                bits = []
                while tokens[position] != "}":
                    bits += expression()
                    if tokens[position] == ",":
                        position += 1
                position += 1
                return bits
            token = tokens[position]
            position += 1
            if "'" in token:
                width, value = token.split("'")
                base, digits = value[0].lower(), value[1:].replace("_", "")
                if base != "b":
                    digits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
                return [f"1'b{digit}" for digit in digits.rjust(int(width), "0")[-int(width):]]
            if tokens[position] == "[":
                position += 1
                msb = number()
                if tokens[position] == ":":
                    position += 1
                    lsb = number()
                    expect("]")
                    step = -1 if msb >= lsb else 1
                    return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
                expect("]")
                return [f"{token}[{msb}]"]
            return module.bits_of(token)

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1])
                self.modules[module.name] = module
                position += 2
                if tokens[position] == "(":
                    position += 1
                    while tokens[position] != ")":
                        if tokens[position] != ",":
                            module.ports.append(tokens[position])
                        position += 1
                    position += 1
                expect(";")
            elif token == "endmodule":
                module = None
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position += 1
                bounds = None
                if tokens[position] == "[":
                    position += 1
                    msb = number()
                    expect(":")
                    lsb = number()
                    expect("]")
                    bounds = (msb, lsb)
                while True:
                    name = tokens[position]
                    position += 1
                    if bounds:
                        module.ranges[name] = bounds
                    if token != "wire":
                        module.direction[name] = token
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif token == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                for target, source in zip(left, right):
                    module.assigns[target] = source
            elif module is not None:
                instance = Instance(token, tokens[position + 1])
                position += 2
                expect("(")
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    bits = [] if tokens[position] == ")" else expression()
                    expect(")")
                    instance.pins[pin] = bits
                position += 1
                expect(";")
                module.instances[instance.name] = instance
            else:
                position += 1

    def _drivers(self, module):
        drivers = {}
        for name in module.ports:
            if module.direction.get(name) == "input":
                for bit in module.bits_of(name):
                    drivers[bit] = ("port", name, bit)
        for target, source in module.assigns.items():
            drivers[target] = ("assign", source, None)
        for instance in module.instances.values():
            outputs = self.outputs.get(instance.cell, set())
            for pin, bits in instance.pins.items():
                if pin in outputs:
                    for index, bit in enumerate(reversed(bits)):
                        drivers[bit] = ("cell", instance, f"{pin}[{index}]" if len(bits) > 1 else pin)
        return drivers
