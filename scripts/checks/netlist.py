"""Reader of a flat structural Verilog netlist: ports, cell instances and assigns of one module."""
import re

NAME = r"\\\S+|[A-Za-z_][\w$]*"
BIT = rf"(?:{NAME})(?:\s*\[\d+\])?"
DECLARATION = re.compile(r"(input|output|inout|wire|reg|supply0|supply1)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)", re.S)
ASSIGN = re.compile(rf"assign\s+({BIT})\s*=\s*({BIT}|\d+'[bh][0-9a-fA-FxX]+)", re.S)
INSTANCE = re.compile(rf"([A-Za-z_][\w$]*)\s+({NAME})\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

# Output pins of the kit's standard cells
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", " ", text)
        modules = re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise NetlistError(f"{path}: {len(modules)} modules, not one")
        self.name, _, body = modules[0]
        self.ports = {}
        self.instances = []
        self.assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.fullmatch(statement)
            assign = ASSIGN.fullmatch(statement)
            instance = INSTANCE.fullmatch(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                if kind in ("input", "output", "inout"):
                    for name in names.split(","):
                        self.ports[name.strip()] = (kind, abs(int(high) - int(low)) + 1 if high else 1)
            elif assign:
                self.assigns.append((assign.group(1).strip(), assign.group(2).strip()))
            elif instance and re.fullmatch(r"[\s,]*", CONNECTION.sub("", instance.group(3))):
                cell, name, pins = instance.groups()
                connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
                self.instances.append((cell, name.strip(), connections))
            else:
                raise NetlistError(f"{path}: unparsed statement {statement[:80]!r}")

    def drivers(self):
        """Net name to the (cell, instance, pins) that drives it; an assign stands as a buffer."""
        found = {}
        for target, source in self.assigns:
            found[target] = ("assign", f"assign {target}", {"A": source, "Y": target})
        for cell, name, pins in self.instances:
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    found[net] = (cell, name, pins)
        return found
