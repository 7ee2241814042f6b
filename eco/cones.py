#!/usr/bin/env python3
"""Registers whose next-state function differs between two synthesised netlists, and the cones
that feed them in the new one.

Both netlists come as Yosys JSON of one flat module. A cone runs back from a register's input
pins through combinational cells and stops at registers, macros, ports and constants. Synthesis
restructures logic far from the change, so cones are compared by simulation: both netlists get
the same random patterns at every register output, macro output and port of the same name, and
a register changes when one of its inputs differs in any pattern. A difference behind a deep
decode (one register address of 4,096) can escape the patterns, so a register whose cone reads a
register that only one netlist has changes too. Sign-off's equivalence check proves the result,
so a difference that both tests miss fails there.
"""
import argparse
import json
import random
import re
import sys

sys.setrecursionlimit(100000)

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
FUNCTIONS = {}


def read_functions(liberty):
    """Output functions of the library's cells as Python expressions on integers."""
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            FUNCTIONS.setdefault(cell, {})[pin] = text.replace("1", "MASK") if text == "1" else text


def base_name(name):
    return name.split("$")[0]


class Netlist:
    def __init__(self, path, top):
        data = json.load(open(path))
        module = data["modules"][top]
        self.cells = module["cells"]
        self.modules = data["modules"]
        self.ports = module["ports"]
        self.macros = {name for name, body in data["modules"].items()
                       if name != top and not name.startswith("sg13g2_")}
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, pin, index)
        self.registers = {}
        for name, cell in self.cells.items():
            if self.is_register(cell):
                self.registers[base_name(name)] = name
        self.memo = {}

    def is_register(self, cell):
        return "Q" in cell["port_directions"] and cell["type"].startswith("sg13g2_") \
            and ("df" in cell["type"] or "dl" in cell["type"])

    def is_stop(self, cell):
        return self.is_register(cell) or cell["type"] in self.macros

    def boundary(self, bit):
        """Name of the stopping point that drives a bit, or None for a combinational cell."""
        if isinstance(bit, str):
            return "constant " + bit
        source = self.driver.get(bit)
        if source is None:
            return "undriven"
        if source[0] == "port":
            return "port %s[%d]" % (source[1], source[2])
        cell = self.cells[source[1]]
        if self.is_register(cell):
            return "register %s %s" % (base_name(source[1]), source[2])
        if cell["type"] in self.macros:
            return "macro %s %s[%d]" % (source[1], source[2], source[3])
        return None

    def value(self, bit):
        """Simulated value of a bit over every pattern, as one integer."""
        if bit in self.memo:
            return self.memo[bit]
        name = self.boundary(bit)
        if name is not None:
            if name == "constant 1":
                result = MASK
            elif name.startswith("constant") or name == "undriven":
                result = 0
            else:
                result = random.Random(name).getrandbits(PATTERNS)
        else:
            _, cell_name, pin, _ = self.driver[bit]
            cell = self.cells[cell_name]
            values = {p: self.value(b[0]) for p, b in cell["connections"].items()
                      if cell["port_directions"].get(p) == "input"}
            result = eval(FUNCTIONS[cell["type"]][pin], {"MASK": MASK}, values) & MASK
        if not isinstance(bit, str):
            self.memo[bit] = result
        return result

    def reads(self, bit, names):
        """Whether the cone behind a bit stops at one of the named registers."""
        key = ("reads", bit)
        if key in self.memo:
            return self.memo[key]
        name = self.boundary(bit)
        if name is not None:
            result = name.startswith("register ") and name.split()[1] in names
        else:
            _, cell_name, _, _ = self.driver[bit]
            cell = self.cells[cell_name]
            result = any(self.reads(b, names) for p, bits in cell["connections"].items()
                         if cell["port_directions"].get(p) == "input" for b in bits)
        if not isinstance(bit, str):
            self.memo[key] = result
        return result

    def cone(self, bits):
        """Combinational cells behind the given bits, in order from inputs to outputs."""
        seen = set()
        order = []

        def visit(bit):
            source = self.driver.get(bit) if not isinstance(bit, str) else None
            if source is None or source[0] != "cell":
                return
            name = source[1]
            cell = self.cells[name]
            if name in seen or self.is_stop(cell):
                return
            seen.add(name)
            for pin, pin_bits in sorted(cell["connections"].items()):
                if cell["port_directions"].get(pin) == "input":
                    for b in pin_bits:
                        visit(b)
            order.append(name)

        for bit in bits:
            visit(bit)
        return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", default="demod")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", required=True)
    args = parser.parse_args()

    read_functions(args.liberty)
    old = Netlist(args.old, args.top)
    new = Netlist(args.new, args.top)

    # Registers by name, and the input pins whose cone changed
    only_new = set(new.registers) - set(old.registers)
    only_old = set(old.registers) - set(new.registers)
    changed = {}
    for register, name in sorted(new.registers.items()):
        cell = new.cells[name]
        pins = [pin for pin, direction in cell["port_directions"].items() if direction == "input"]
        if register not in old.registers:
            changed[register] = {"cell": name, "new": True, "pins": sorted(pins)}
            continue
        old_cell = old.cells[old.registers[register]]
        if old_cell["type"] != cell["type"]:
            raise SystemExit("cones: %s changes type, %s to %s" % (register, old_cell["type"], cell["type"]))
        differing = [pin for pin in sorted(pins)
                     if [new.value(b) for b in cell["connections"][pin]]
                     != [old.value(b) for b in old_cell["connections"][pin]]
                     or any(new.reads(b, only_new) for b in cell["connections"][pin])
                     or any(old.reads(b, only_old) for b in old_cell["connections"][pin])]
        if differing:
            changed[register] = {"cell": name, "new": False, "pins": differing}
    removed = sorted(set(old.registers) - set(new.registers))

    # A new register's reset pin takes the net of a register of its own unit whose reset pin
    # simulates the same, so that the reset tree gains loads on a leaf and not at its root
    reuse = {}
    for register, entry in changed.items():
        if not entry["new"] or "RESET_B" not in entry["pins"]:
            continue
        bits = new.cells[entry["cell"]]["connections"]["RESET_B"]
        unit = register.rsplit(".", 1)[0] + "."
        for other in sorted(old.registers):
            if other.startswith(unit) and other not in changed:
                other_cell = old.cells[old.registers[other]]
                if "RESET_B" in other_cell["connections"] \
                        and old.value(other_cell["connections"]["RESET_B"][0]) == new.value(bits[0]) \
                        and new.boundary(bits[0]) != "constant 1":
                    reuse[register] = other
                    break

    # Cones of the changed pins, one set of cells for all
    bits = []
    for register, entry in changed.items():
        cell = new.cells[entry["cell"]]
        for pin in entry["pins"]:
            if pin != "CLK" and not (pin == "RESET_B" and register in reuse):
                bits.extend(cell["connections"][pin])
    cone = new.cone(bits)

    # Patch for the database: the new cells, the changed registers and where each pin goes
    def pin_name(module, pin, index):
        port = new.modules[module]["ports"][pin] if module in new.modules else None
        if port is None or len(port["bits"]) == 1:
            return pin
        return "%s[%d]" % (pin, index + port.get("offset", 0))

    def reference(bit):
        name = new.boundary(bit)
        if name is None:
            return "eco %s" % bit
        kind = name.split()[0]
        if kind == "constant":
            return "constant %s" % bit
        if kind == "register":
            register, pin = name.split()[1:]
            if register in only_new:
                return "eco %s" % bit
            return "register %s %s" % (register, pin)
        if kind == "port":
            port, index = name.split()[1].rstrip("]").split("[")
            width = len(new.ports[port]["bits"])
            return "port %s" % (port if width == 1 else "%s[%d]" % (port, int(index) + new.ports[port].get("offset", 0)))
        if kind == "macro":
            source = new.driver[bit]
            return "macro %s %s" % (source[1], pin_name(new.cells[source[1]]["type"], source[2], source[3]))
        raise SystemExit("cones: no database reference for %s" % name)

    lines = []
    for name in cone:
        cell = new.cells[name]
        pins = []
        for pin, pin_bits in sorted(cell["connections"].items()):
            if len(pin_bits) != 1:
                raise SystemExit("cones: %s pin %s is a bus" % (name, pin))
            if cell["port_directions"][pin] == "output":
                pins.append("%s {eco %s}" % (pin, pin_bits[0]))
            else:
                pins.append("%s {%s}" % (pin, reference(pin_bits[0])))
        lines.append("cell %s %s {%s}" % (name, cell["type"], " ".join(pins)))
    for register, entry in sorted(changed.items()):
        cell = new.cells[entry["cell"]]
        pins = []
        for pin in entry["pins"]:
            if pin == "CLK":
                continue
            if pin == "RESET_B" and register in reuse:
                pins.append("RESET_B {input %s RESET_B}" % reuse[register])
            else:
                pins.append("%s {%s}" % (pin, reference(cell["connections"][pin][0])))
        if entry["new"]:
            pins.append("Q {eco %s}" % cell["connections"]["Q"][0])
        lines.append("register {%s} {%s} %s %s {%s}" % (register, entry["cell"], cell["type"],
                                                        "new" if entry["new"] else "changed", " ".join(pins)))

    result = {"changed": changed, "removed": removed, "cone": cone, "reset_from": reuse}
    json.dump(result, open(args.out, "w"), indent=1)
    open(args.patch, "w").write("\n".join(lines) + "\n")
    print("cones: %d registers changed (%d new), %d removed, %d cone cells"
          % (len(changed), sum(1 for e in changed.values() if e["new"]), len(removed), len(cone)))
    for register, entry in changed.items():
        print("cones: %s %s %s" % ("new" if entry["new"] else "changed", register, " ".join(entry["pins"])))
    if removed:
        raise SystemExit("cones: registers removed, which this patch does not handle: %s" % " ".join(removed))


if __name__ == "__main__":
    main()
