#!/usr/bin/env python3
"""Capture points of the routed adp that can take SRAM read data in capture mode, for the top's pattern masks.

usage: capture_masks.py --netlist V --out FILE
"""
import argparse
import collections
import os
import re
import subprocess
import sys
import time

from netlist import OUTPUT_PINS, Netlist, NetlistError

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MAKE_TARGET = "make eco-capture-masks"
CONSTANT = re.compile(r"\d*'[bhd][0-9a-fA-FxXzZ]+")

# Kinds of the kit's cells, by name
KINDS = [(kind, re.compile(pattern + r"_ASAP7_75t_(?:R|L|SL)")) for kind, pattern in [
    ("scan flop", r"SDF[HL]x\d+"),
    ("flop", r"DFF\w*x\d+"),
    ("latch", r"D[HL]Lx\d+"),
    ("clock gate", r"ICGx\w+"),
    ("tie", r"TIE(?:HI|LO)x1"),
    ("filler", r"(?:FILLER|TAPCELL|DECAP)\w*"),
    ("gate", r"(?:A2O1A1O1I|A2O1A1I|O2A1O1I|N?AND\d|N?OR\d|XN?OR2|AOI?\d+|OAI?\d+|BUF|INV|CKINVDC|HB\d|MAJI?|FA|HA)"
             r"x\w+"),
]]
REGISTERS = ("scan flop", "flop", "latch")
# scan_en is held at 0, so the scan flops take D and the clock gates follow ENA
HELD = {"scan flop": {"SI", "SE"}, "clock gate": {"SE"}}


class CaptureError(Exception):
    pass


def macro_outputs():
    """Output pins of each memory macro of flow/settings.tcl, from the Liberty files that kit_libs gives."""
    script = "source flow/settings.tcl; puts $kit_macros; puts [kit_libs $kit_corner]"
    try:
        result = subprocess.run(["tclsh"], input=script, cwd=ROOT, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CaptureError(f"flow/settings.tcl: {error}")
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) != 2:
        raise CaptureError(f"flow/settings.tcl: {result.stderr.strip() or 'no macros or libraries'}")
    macros = set(lines[0].split())
    outputs = {}
    for path in lines[1].split():
        name = os.path.basename(path).removesuffix(".lib")
        if name not in macros:
            continue
        pins, pin = {}, None
        with open(path) as handle:
            for line in handle:
                group = re.match(r"\s*(pin|bus)\s*\(\s*(\w+)\s*\)", line)
                direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if group:
                    pin = group.group(2)
                elif direction and pin and pin not in pins:
                    pins[pin] = direction.group(1)
        if not pins:
            raise CaptureError(f"{path}: no pin directions")
        outputs[name] = {pin for pin, direction in pins.items() if direction == "output"}, set(pins)
    if macros - set(outputs):
        raise CaptureError(f"no Liberty file for {' '.join(sorted(macros - set(outputs)))}")
    return outputs


def bits(text):
    """Nets of a pin's connection, a concatenation split into its bits, constants dropped."""
    if text.startswith("{"):
        if not text.endswith("}"):
            raise CaptureError(f"unparsed connection {text[:80]!r}")
        text = text[1:-1]
    nets = [part.strip() for part in text.split(",")] if text else []
    if any(not net or re.search(r"\[\d+:\d+\]", net) for net in nets):
        raise CaptureError(f"unparsed connection {text[:80]!r}")
    return [net for net in nets if not CONSTANT.fullmatch(net)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Design:
    def __init__(self, netlist, macros):
        self.names, self.kinds, self.outputs = [], [], []
        self.loads = collections.defaultdict(list)
        self.held = collections.defaultdict(list)
        self.output_bits = {name if width == 1 else f"{name}[{bit}]"
                            for name, (direction, width) in netlist.ports.items() if direction == "output"
                            for bit in range(width)}
        unknown = set()
        for cell, name, pins in netlist.instances:
            kind = next((kind for kind, pattern in KINDS if pattern.fullmatch(cell)), None)
            if cell in macros:
                kind = "memory"
                outputs, known = macros[cell]
                if set(pins) - known:
                    raise CaptureError(f"{plain(name)}: pins {' '.join(sorted(set(pins) - known))} not in {cell}")
            elif kind:
                outputs = OUTPUT_PINS
            else:
                unknown.add(cell)
                continue
            index = len(self.names)
            self.names.append(plain(name))
            self.kinds.append(kind)
            self.outputs.append([])
            for pin, text in pins.items():
                for net in bits(text):
                    if pin in outputs:
                        self.outputs[index].append(net)
                    elif pin in HELD.get(kind, ()):
                        self.held[net].append((index, pin))
                    else:
                        self.loads[net].append((index, pin))
        if unknown:
            raise CaptureError(f"unknown cell types: {' '.join(sorted(unknown))}")
        for target, source in netlist.assigns:
            self.names.append(f"assign {target}")
            self.kinds.append("gate")
            self.outputs.append([target])
            self.loads[source].append((len(self.names) - 1, "A"))
        self.memories = [index for index, kind in enumerate(self.kinds) if kind == "memory"]
        self.scan_flops = self.kinds.count("scan flop")
        self._behind = {}

    def trace(self, nets):
        """Registers, clock gates and output ports that the nets reach through gates, and the held pins
        passed over."""
        seen, queue = set(nets), list(nets)
        registers, gates, ports, held = set(), set(), set(), set()
        while queue:
            net = queue.pop()
            if net in self.output_bits:
                ports.add(net)
            held.update(self.held.get(net, ()))
            for index, pin in self.loads.get(net, ()):
                kind = self.kinds[index]
                if kind == "gate":
                    for output in self.outputs[index]:
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
                elif kind in REGISTERS:
                    registers.add(index)
                elif kind == "clock gate":
                    gates.add(index)
        return registers, gates, ports, held

    def behind(self, gate):
        """Registers and ports on the clock of a gate, through the gates after it as well."""
        if gate not in self._behind:
            self._behind[gate] = (set(), set())
            registers, gates, ports, _ = self.trace(self.outputs[gate])
            for other in gates:
                more = self.behind(other)
                registers |= more[0]
                ports |= more[1]
            self._behind[gate] = (registers, ports)
        return self._behind[gate]

    def reach(self, memory):
        """Registers by data, registers by clock gate, clock gates, ports and held pins that a macro's read
        data reaches."""
        registers, gates, ports, held = self.trace(self.outputs[memory])
        gated = set()
        for gate in gates:
            more = self.behind(gate)
            gated |= more[0]
            ports |= more[1]
        return registers, gated - registers, gates, ports, held


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", default=MAKE_TARGET, help="make target named in the list's header")
    args = parser.parse_args()
    started = time.monotonic()
    try:
        macros = macro_outputs()
        netlist = Netlist(args.netlist)
        design = Design(netlist, macros)
        if not design.memories:
            raise CaptureError(f"{args.netlist}: no memory macro")
        if not design.scan_flops:
            raise CaptureError(f"{args.netlist}: no scan flop")

        by_data, by_gate, ports = set(), set(), set()
        gates, counts, held = set(), {}, set()
        for memory in design.memories:
            registers, gated, reached_gates, reached_ports, reached_held = design.reach(memory)
            held.update(reached_held)
            by_data |= registers
            by_gate |= gated
            gates |= reached_gates
            ports |= reached_ports
            counts[memory] = len(registers | gated) + len(reached_ports)
        by_gate -= by_data
        if not by_data | by_gate | ports:
            raise CaptureError(f"{args.netlist}: no capture point reached from the memories")
    except (CaptureError, NetlistError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"capture_masks.py: {error}")

    lines = sorted(design.names[index] for index in by_data | by_gate) + sorted(f"port {port}" for port in ports)
    header = [f"# Capture points of adp that can depend on SRAM read data in capture mode (scan_mode 1, scan_en 0), "
              f"from {args.netlist}",
              f"# generated-by: {args.target} (scripts/checks/capture_masks.py)",
              "# Conservative structural trace with no constant propagation of scan_mode or scan_en: a path passes "
              "every gate input, a register counts at any input but SI and SE, a clock gate at ENA or CLK"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")

    latches = sum(design.kinds[index] == "latch" for index in by_data | by_gate)
    print(f"{len(design.memories)} memory macros, {design.scan_flops} scan flops")
    print(f"{len(lines)} capture points: {len(by_data)} flops by data, {len(by_gate)} more flops behind "
          f"{len(gates)} clock gates, {len(ports)} output ports ({latches} of the flops are latches)")
    for gate in sorted(gates, key=design.names.__getitem__):
        print(f"clock gate {design.names[gate]}: reached, {len(design.behind(gate)[0])} flops behind it")
    for memory in sorted(design.memories, key=design.names.__getitem__):
        print(f"{design.names[memory]}: {counts[memory]} capture points")
    print(f"SI pins reached {sum(pin == 'SI' for _, pin in held)}, SE pins reached "
          f"{sum(pin == 'SE' for _, pin in held)} (not capture points)")
    print(f"written {args.out} in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
