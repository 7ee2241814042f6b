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

A net of a cone whose function the release database already has (the same patterns on a net of
the old netlist, then proved equal by z3 over the same stopping points) is taken from the
database instead of copied, and buffers of the cone are passed through, so that the patch holds
only the logic that changed.
"""
import ast
import subprocess
import argparse
import json
import random
import re
import sys

sys.setrecursionlimit(100000)

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
FUNCTIONS = {}
BOUNDARIES = {}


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


def to_smt(node, terms):
    if isinstance(node, ast.BinOp):
        operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
        return "(%s %s %s)" % (operator, to_smt(node.left, terms), to_smt(node.right, terms))
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return "(not %s)" % to_smt(node.operand, terms)
    if isinstance(node, ast.Name):
        return "true" if node.id == "MASK" else terms[node.id]
    if isinstance(node, ast.Constant):
        return "true" if node.value else "false"
    raise SystemExit("cones: no SMT form for %s" % ast.dump(node))


def prove_equal(pairs, new, old):
    """For each pair of a new and an old bit (the old one inverted or not), whether z3 proves
    them equal."""
    if not pairs:
        return []
    definitions = {}
    checks = []
    for new_bit, old_bit, inverted in pairs:
        left = new.smt(new_bit, "n", definitions)
        right = old.smt(old_bit, "o", definitions)
        if inverted:
            right = "(not %s)" % right
        checks.append("(push 1)\n(assert (not (= %s %s)))\n(check-sat)\n(pop 1)" % (left, right))
    declarations = [line for line in definitions.values() if line.startswith("(declare")]
    functions = [line for line in definitions.values() if not line.startswith("(declare")]
    script = "\n".join(declarations + functions + checks) + "\n"
    result = subprocess.run(["z3", "-in", "-smt2", "-T:600"], input=script, capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        raise SystemExit("cones: z3 gave %d answers for %d pairs: %s %s" % (len(answers), len(pairs),
                                                                          result.stdout[:200], result.stderr[:200]))
    return [answer == "unsat" for answer in answers]


def z3_lines(script):
    result = subprocess.run(["z3", "-in", "-smt2", "-T:600"], input=script, capture_output=True, text=True)
    return result.stdout


def smt_script(definitions):
    declarations = [line for line in definitions.values() if line.startswith("(declare")]
    functions = [line for line in definitions.values() if not line.startswith("(declare")]
    return "\n".join(declarations + functions) + "\n"


def witnesses(assertion, definitions, count):
    """Assignments of the stopping points under which an assertion holds, from z3's models."""
    script = smt_script(definitions) + "(assert %s)\n" % assertion
    found = []
    for _ in range(count):
        answer = z3_lines(script + "(check-sat)\n(get-model)\n")
        if not answer.startswith("sat"):
            break
        model = dict(re.findall(r"define-fun (b\d+) \(\) Bool\s+(true|false)", answer))
        if not model:
            break
        found.append({name: int(value == "true") for name, value in model.items()})
        script += "(assert (not (and %s)))\n" % " ".join("(= %s %s)" % item for item in model.items())
    return found


def unsatisfiable(definitions, assertion):
    """Whether z3 finds the assertion unsatisfiable."""
    answer = z3_lines(smt_script(definitions) + "(assert %s)\n(check-sat)\n" % assertion).split()
    if not answer or answer[0] not in ("sat", "unsat"):
        raise SystemExit("cones: z3 gave no answer: %s" % " ".join(answer[:5]))
    return answer[0] == "unsat"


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

    def smt(self, bit, prefix, definitions):
        """Name of a bit's term in an SMT script, its cone defined in definitions on the way."""
        name = self.boundary(bit)
        if name is not None:
            if name == "constant 1":
                return "true"
            if name.startswith("constant") or name == "undriven":
                return "false"
            key = "b%d" % BOUNDARIES.setdefault(name, len(BOUNDARIES))
            if key not in definitions:
                definitions[key] = "(declare-const %s Bool)" % key
            return key
        key = "%s%s" % (prefix, bit)
        if key in definitions:
            return key
        _, cell_name, pin, _ = self.driver[bit]
        cell = self.cells[cell_name]
        terms = {p: self.smt(b[0], prefix, definitions) for p, b in cell["connections"].items()
                 if cell["port_directions"].get(p) == "input"}
        expression = to_smt(ast.parse(FUNCTIONS[cell["type"]][pin], mode="eval").body, terms)
        definitions[key] = "(define-fun %s () Bool %s)" % (key, expression)
        return key

    def evaluate(self, bit, assignment, memo):
        """Value of a bit under one assignment of the stopping points (others fixed at random)."""
        if isinstance(bit, str):
            return int(bit == "1")
        if bit in memo:
            return memo[bit]
        name = self.boundary(bit)
        if name is not None:
            if name == "constant 1":
                result = 1
            elif name.startswith("constant") or name == "undriven":
                result = 0
            else:
                key = "b%d" % BOUNDARIES.setdefault(name, len(BOUNDARIES))
                result = assignment.get(key, random.Random(name).getrandbits(1))
        else:
            _, cell_name, pin, _ = self.driver[bit]
            cell = self.cells[cell_name]
            values = {p: self.evaluate(b[0], assignment, memo) for p, b in cell["connections"].items()
                      if cell["port_directions"].get(p) == "input"}
            result = eval(FUNCTIONS[cell["type"]][pin], {"MASK": 1}, values) & 1
        memo[bit] = result
        return result

    def stops_behind(self, bits):
        """Stopping points behind the given bits."""
        found = set()
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            if self.boundary(bit) is not None:
                found.add(bit)
                continue
            _, cell_name, _, _ = self.driver[bit]
            cell = self.cells[cell_name]
            for p, b in cell["connections"].items():
                if cell["port_directions"].get(p) == "input":
                    stack.extend(b)
        return found

    def cone(self, bits, stops=()):
        """Combinational cells behind the given bits, in order from inputs to outputs."""
        seen = set()
        order = []

        def visit(bit):
            source = self.driver.get(bit) if not isinstance(bit, str) else None
            if source is None or source[0] != "cell" or bit in stops:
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
    parser.add_argument("--database", help="cells of the release database and their masters")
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
    full_cone = new.cone(bits)

    # Nets that the database already has: equal patterns first, then a proof. Nets that rarely
    # or never change in the patterns are left out, since their patterns tell little.
    database = None
    if args.database:
        database = dict(line.split() for line in open(args.database) if line.strip())
    old_values = {}
    for bit, source in old.driver.items():
        if source[0] != "cell" or old.is_stop(old.cells[source[1]]):
            continue
        cell_type = old.cells[source[1]]["type"]
        if database is not None:
            master = database.get(source[1])
            if master is None or FUNCTIONS.get(master, {}).get(source[2]) != FUNCTIONS[cell_type][source[2]]:
                continue
        value = old.value(bit)
        if 64 <= bin(value).count("1") <= PATTERNS - 64 and len(old_values.get(value, [])) < 4:
            old_values.setdefault(value, []).append(bit)
    # A net equal to the inverse of an old one costs an inverter and stops the cone there too
    candidates = []
    for name in full_cone:
        cell = new.cells[name]
        for pin, pin_bits in cell["connections"].items():
            if cell["port_directions"][pin] != "output":
                continue
            value = new.value(pin_bits[0])
            for inverted, key in ((False, value), (True, value ^ MASK)):
                for old_bit in old_values.get(key, []):
                    candidates.append((pin_bits[0], old_bit, inverted))
    proved = prove_equal(candidates, new, old)
    reused = {}
    for (new_bit, old_bit, inverted), equal in zip(candidates, proved):
        if equal and (new_bit not in reused or reused[new_bit][1]):
            reused[new_bit] = (old_bit, inverted)
    # Rectification of a register of the release: where its new next state differs from the old
    # one only under a condition (a cover), and equals a register, a port or a constant there,
    # the register keeps the release's logic and takes one gate more, so that only the cover's
    # cone is added. Where the old next state is 0 under the cover, that gate is an a21o,
    # (cover & value) | old, whose fast B1 input takes the release's path; otherwise a mux2. A
    # cover is a net of the new cone or the AND of two, which then costs an and2 that every
    # register with that cover shares. z3 proves that the cover holds wherever the two next
    # states differ, that the new one equals the value under it and, for the a21o, that the old
    # one is 0 there.
    rectified = {}
    covers_used = []

    def cover_value(cover):
        result = MASK
        for bit in cover:
            result &= new.value(bit)
        return result

    def cover_evaluate(cover, case):
        return all(new.evaluate(bit, case, {}) for bit in cover)

    def cover_smt(cover, definitions):
        terms = [new.smt(bit, "n", definitions) for bit in cover]
        return terms[0] if len(terms) == 1 else "(and %s)" % " ".join(terms)

    for register, entry in sorted(changed.items()):
        if entry["new"] or entry["pins"] != ["D"]:
            continue
        new_bit = new.cells[entry["cell"]]["connections"]["D"][0]
        old_bit = old.cells[old.registers[register]]["connections"]["D"][0]
        definitions = {}
        new_term = new.smt(new_bit, "n", definitions)
        old_term = old.smt(old_bit, "o", definitions)
        cases = witnesses("(not (= %s %s))" % (new_term, old_term), definitions, 6)
        if not cases:
            continue
        difference = new.value(new_bit) ^ old.value(old_bit)
        cone_bits = []
        for name in new.cone([new_bit]):
            cell = new.cells[name]
            cone_bits += [b[0] for p, b in cell["connections"].items() if cell["port_directions"][p] == "output"]
        candidates = [bit for bit in cone_bits
                      if new.value(bit) & difference == difference
                      and all(new.evaluate(bit, case, {}) for case in cases)]
        candidates.sort(key=lambda bit: bin(new.value(bit)).count("1"))
        singles = [(bit,) for bit in candidates if bin(new.value(bit)).count("1") <= 512][:6]
        pairs = []
        for i, first in enumerate(candidates[:60]):
            for second in candidates[i + 1:60]:
                value = new.value(first) & new.value(second)
                if bin(value).count("1") <= 512:
                    pairs.append((bin(value).count("1"), (first, second)))
        pairs = [pair for _, pair in sorted(pairs, key=lambda item: item[0])[:12]]
        known = [cover for cover in covers_used if cover_value(cover) & difference == difference
                 and all(cover_evaluate(cover, case) for case in cases)]
        values = ["0", "1"] + sorted(new.stops_behind([new_bit]), key=str) \
            + sorted(cone_bits, key=lambda bit: len(new.cone([bit], stops=reused)))
        found = None
        for cover in known + singles + pairs:
            cover_term = cover_smt(cover, definitions)
            if not unsatisfiable(definitions, "(and (not (= %s %s)) (not %s))" % (new_term, old_term, cover_term)):
                continue
            old_zero = unsatisfiable(definitions, "(and %s %s)" % (cover_term, old_term))
            inside = witnesses(cover_term, definitions, 6)
            mask = cover_value(cover)
            target = new.value(new_bit) & mask
            for value in values:
                if value in cover or value == new_bit or (isinstance(value, int) and new.value(value) & mask != target):
                    continue
                if isinstance(value, str) and (MASK if value == "1" else 0) & mask != target:
                    continue
                if any(new.evaluate(value, case, {}) != new.evaluate(new_bit, case, {}) for case in inside):
                    continue
                value_term = new.smt(value, "n", definitions)
                if unsatisfiable(definitions, "(and %s (not (= %s %s)))" % (cover_term, new_term, value_term)):
                    form = "a21o" if old_zero and not isinstance(value, str) else "mux2"
                    if found is None or (form == "a21o" and found[0] == "mux2"):
                        found = (form, cover, value)
                    break
            if found is not None and found[0] == "a21o":
                break
        if found is not None:
            rectified[register] = found
            if found[1] not in covers_used:
                covers_used.append(found[1])
    bits = []
    for register, entry in changed.items():
        cell = new.cells[entry["cell"]]
        if register in rectified:
            form, cover, value = rectified[register]
            bits += list(cover) + ([] if isinstance(value, str) else [value])
            continue
        for pin in entry["pins"]:
            if pin != "CLK" and not (pin == "RESET_B" and register in reuse):
                bits.extend(cell["connections"][pin])

    cone = new.cone(bits, stops=reused)

    # Buffers of the cone are passed through
    buffers = {}
    for name in cone:
        cell = new.cells[name]
        if FUNCTIONS[cell["type"]].get("X") == "A":
            buffers[cell["connections"]["X"][0]] = cell["connections"]["A"][0]
    cone = [name for name in cone if new.cells[name]["connections"].get("X", [None])[0] not in buffers]

    # Patch for the database: the new cells, the changed registers and where each pin goes
    def pin_name(module, pin, index):
        port = new.modules[module]["ports"][pin] if module in new.modules else None
        if port is None or len(port["bits"]) == 1:
            return pin
        return "%s[%d]" % (pin, index + port.get("offset", 0))

    def reference(bit):
        while bit in buffers:
            bit = buffers[bit]
        if bit in reused:
            source = old.driver[reused[bit][0]]
            if not reused[bit][1]:
                return "old %s %s" % (source[1], source[2])
            inverters[bit] = "old %s %s" % (source[1], source[2])
            return "eco %s" % bit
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

    inverters = {}
    rectified_cells = []
    rectified_gates = []
    cover_cells = {}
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
        if register in rectified:
            form, cover, value = rectified[register]
            if len(cover) == 1:
                cover_ref = reference(cover[0])
            else:
                if cover not in cover_cells:
                    cover_cells[cover] = "cover_%d" % len(cover_cells)
                    rectified_cells.append("cell %s sg13g2_and2_1 {A {%s} B {%s} X {eco %s}}"
                                           % (cover_cells[cover], reference(cover[0]), reference(cover[1]),
                                              cover_cells[cover]))
                cover_ref = "eco " + cover_cells[cover]
            gate = "rectify_%d" % len(rectified_gates)
            rectified_gates.append(gate)
            if form == "a21o":
                rectified_cells.append("cell %s sg13g2_a21o_1 {A1 {%s} A2 {%s} B1 {input %s D} X {eco %s}}"
                                       % (gate, cover_ref, reference(value), register, gate))
            else:
                rectified_cells.append("cell %s sg13g2_mux2_1 {A0 {input %s D} A1 {%s} S {%s} X {eco %s}}"
                                       % (gate, register, reference(value), cover_ref, gate))
            lines.append("register {%s} {%s} %s changed {D {eco %s}}" % (register, entry["cell"], cell["type"], gate))
            continue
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

    for bit, source in sorted(inverters.items()):
        lines.append("cell inv_%s sg13g2_inv_1 {A {%s} Y {eco %s}}" % (bit, source, bit))
    lines = rectified_cells + lines

    result = {"changed": changed, "removed": removed, "cone": cone, "full_cone": full_cone,
              "reset_from": reuse,
              "reused": {str(new_bit): [old.driver[old_bit][1], inverted] for new_bit, (old_bit, inverted) in reused.items()},
              "proved": sum(proved), "refuted": len(proved) - sum(proved)}
    json.dump(result, open(args.out, "w"), indent=1)
    open(args.patch, "w").write("\n".join(lines) + "\n")
    print("cones: %d registers changed (%d new), %d removed; their cones hold %d cells"
          % (len(changed), sum(1 for e in changed.values() if e["new"]), len(removed), len(full_cone)))
    print("cones: %d nets proved equal to nets of the release or their inverse (%d candidates refuted), "
          "%d buffers passed through, %d cells to add, %d of them inverters of release nets"
          % (len(reused), len(proved) - sum(proved), len(buffers), len(cone) + len(inverters) + len(rectified) + len(cover_cells),
             len(inverters)))
    print("cones: %d registers of the release rectified on their old next state, %d covers of two nets"
          % (len(rectified), len(cover_cells)))
    for register, (form, cover, value) in sorted(rectified.items()):
        print("cones: rectified %s by %s, cover %s, value %s" % (register, form, "&".join(map(str, cover)), value))
    for register, entry in changed.items():
        print("cones: %s %s %s" % ("new" if entry["new"] else "changed", register, " ".join(entry["pins"])))
    if removed:
        raise SystemExit("cones: registers removed, which this patch does not handle: %s" % " ".join(removed))


if __name__ == "__main__":
    main()
