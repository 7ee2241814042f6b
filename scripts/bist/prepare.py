#!/usr/bin/env python3
"""Simulation copy of a final netlist for Icarus, with its SDF rewritten to match.

Icarus finds an SDF instance by splitting its name at every dot and searching the module's
children one by one, so the flow's escaped names (u_config.u_macro, read_word[3]$_DFFE_PNNP_)
are never found and every lookup walks some 50,000 filler cells. The copy therefore gets plain
instance names (every character outside [A-Za-z0-9_] becomes _), loses its filler, decap and
antenna cells, and takes its wire delays as delayed assigns in front of each load pin, because
Icarus annotates no INTERCONNECT on a flat netlist. The SDF keeps the cell delays (IOPATH) of
one corner, reduced to one value: the largest at the slow corner, the smallest at the fast.
Without --sdf only the netlist copy is written.
"""
import argparse
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap|antennanp)\w*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_]\w*)\s*\(", re.M)


def fail(message):
    print(f"BIST FAIL: prepare: {message}")
    sys.exit(1)


def plain(name):
    if name.startswith("\\"):
        name = name[1:].rstrip()
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def sdf_name(text):
    """An SDF identifier without its escapes."""
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    """instance.pin of an SDF port path, or (None, port) for a port of the module itself."""
    for index in range(len(text) - 1, -1, -1):
        if text[index] == "." and (index == 0 or text[index - 1] != "\\"):
            return sdf_name(text[:index]), sdf_name(text[index + 1:])
    return None, sdf_name(text)


def statement_end(text, start):
    """Index just past the ';' that ends the instance statement opened at start."""
    index = start
    depth = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == ";" and depth == 0:
            return index + 1
        index += 1
    fail("unterminated instance statement")


def connections(body):
    """Pin name to (start, end) of its expression inside an instance statement."""
    found = {}
    index = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(body, index)
        if match is None:
            return found
        start = match.end()
        index = start
        depth = 1
        while depth:
            char = body[index]
            if char == "\\":
                while not body[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        found[match.group(1)] = (start, index - 1)


def concat_elements(expression):
    """Elements of a concatenation, most significant first, with their spans."""
    inner_start = expression.index("{") + 1
    inner_end = expression.rindex("}")
    elements = []
    index = inner_start
    element_start = index
    while index < inner_end:
        char = expression[index]
        if char == "\\":
            while not expression[index].isspace():
                index += 1
            continue
        if char == ",":
            elements.append((element_start, index))
            element_start = index + 1
        index += 1
    elements.append((element_start, inner_end))
    return elements


def triple(text, pick):
    text = text.strip("()")
    if not text:
        return None
    values = [float(value) for value in text.split(":") if value]
    return pick(values)


def read_sdf(path, pick):
    """Cell delays by instance, and wire delays, from an OpenSTA SDF."""
    cells = {}
    wires = []
    instance = None
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            match = re.fullmatch(r"\(INSTANCE\s*(.*?)\)", stripped)
            instance = sdf_name(match.group(1)) if match.group(1) else ""
            continue
        if stripped.startswith("(CELLTYPE"):
            celltype = re.fullmatch(r'\(CELLTYPE "(.*)"\)', stripped).group(1)
            continue
        if stripped.startswith("(TIMINGCHECK"):
            continue
        # One delay stands for both edges
        match = re.fullmatch(r"\(INTERCONNECT (\S+) (\S+) (\(\S*\))(?: (\(\S*\)))?\)", stripped)
        if match:
            rise = triple(match.group(3), pick)
            fall = triple(match.group(4) or match.group(3), pick)
            wires.append((match.group(1), match.group(2), rise, fall))
            continue
        match = re.search(r"\(IOPATH (\(\w+ \S+\)|\S+) (\S+) (\(\S*\))(?: (\(\S*\)))?\)", stripped)
        if match is None and ("IOPATH" in stripped or "INTERCONNECT" in stripped):
            fail(f"{path}: unread line {stripped!r}")
        if match:
            source, sink = match.group(1), match.group(2)
            if celltype.startswith("RM_IHPSG13"):
                sink = re.sub(r"\[\d+\]$", "", sink)
            key = (source, sink)
            arcs = cells.setdefault(instance, {"type": celltype, "arcs": {}})["arcs"]
            values = arcs.setdefault(key, [[], []])
            for slot, text in ((0, match.group(3)), (1, match.group(4) or match.group(3))):
                value = triple(text, pick)
                if value is not None:
                    values[slot].append(value)
    return cells, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf")
    parser.add_argument("--corner", choices=["slow", "fast"])
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-sdf")
    options = parser.parse_args()
    if options.sdf and not (options.corner and options.out_sdf):
        fail("--sdf needs --corner and --out-sdf")

    try:
        text = Path(options.netlist).read_text()
    except OSError as error:
        fail(f"no netlist: {error}")
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{options.netlist} holds {len(modules)} modules, expected one")

    # Instances: drop the physical-only cells, give the rest plain names
    pieces = []
    instances = {}
    removed = set()
    position = 0
    for match in INSTANCE.finditer(text):
        if match.start() < position:
            continue
        cell, name = match.group(1), match.group(2)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        end = statement_end(text, match.start())
        pieces.append(text[position:match.start()])
        position = end
        if PHYSICAL_ONLY.match(cell):
            removed.add(plain(name))
            continue
        new_name = plain(name)
        if new_name in instances:
            fail(f"two instances map to {new_name}")
        statement = text[match.start():end]
        instances[new_name] = {"cell": cell, "header": f" {cell} {new_name} (",
                               "rest": statement[match.end() - match.start():], "order": len(pieces)}
        pieces.append(None)
    tail = text[position:]
    if not instances:
        fail(f"no instances read from {options.netlist}")
    slots = {item["order"]: name for name, item in instances.items()}

    # Wire delays as delayed assigns in front of each load pin
    added = []
    skipped = 0
    cells = {}
    if options.sdf:
        pick = max if options.corner == "slow" else min
        try:
            cells, wires = read_sdf(options.sdf, pick)
        except (OSError, AttributeError, ValueError) as error:
            fail(f"SDF {options.sdf} unread: {error}")
        if not cells:
            fail(f"no cell delays in {options.sdf}")
        for source, sink, rise, fall in wires:
            load, pin = split_pin(sink)
            if load is None or rise is None or fall is None:
                skipped += 1
                continue
            item = instances.get(plain(load))
            if item is None and plain(load) in removed:
                continue
            if item is None:
                fail(f"wire delay to {sink}, an instance that the netlist does not hold")
            bit = None
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                pin, bit = match.group(1), int(match.group(2))
            spans = connections(item["rest"])
            if pin not in spans:
                fail(f"wire delay to {sink}, a pin that is not connected")
            start, end = spans[pin]
            expression = item["rest"][start:end]
            if bit is not None:
                if not expression.strip().startswith("{"):
                    skipped += 1
                    continue
                elements = concat_elements(expression)
                if bit >= len(elements):
                    fail(f"wire delay to {sink} beyond its bus")
                element_start, element_end = elements[len(elements) - 1 - bit]
                start, end = start + element_start, start + element_end
                expression = item["rest"][start:end]
            name = f"sdf_wire_{len(added)}"
            added.append(f" assign #({rise:.4f}, {fall:.4f}) {name} = {expression.strip()} ;\n")
            item["rest"] = item["rest"][:start] + name + " " + item["rest"][end:]

    # Icarus wants a net declared before its first use
    pieces[0] += "".join(f" wire sdf_wire_{index};\n" for index in range(len(added)))
    output = []
    for index, piece in enumerate(pieces):
        if piece is not None:
            output.append(piece)
        else:
            item = instances[slots[index]]
            output.append(item["header"] + item["rest"])
    tail_index = tail.rindex("endmodule")
    output.append(tail[:tail_index] + "".join(added) + tail[tail_index:])
    Path(options.out_netlist).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out_netlist).write_text("".join(output))
    print(f"bist: {options.out_netlist}: {len(instances)} instances, {len(removed)} physical-only cells "
          f"dropped, {len(added)} wire delays, {skipped} wire delays to ports or whole buses left out")

    # Cell delays under the plain names
    if options.sdf:
        lines = ['(DELAYFILE', ' (SDFVERSION "3.0")', f' (DESIGN "{modules[0]}")', ' (DIVIDER .)',
                 ' (TIMESCALE 1ns)']
        annotated = 0
        for instance, cell in cells.items():
            if not instance or cell["type"] == "fiber":
                continue
            name = plain(instance)
            if name not in instances:
                fail(f"cell delay for {instance}, an instance that the netlist does not hold")
            arcs = []
            for (source, sink), (rises, falls) in cell["arcs"].items():
                rise = f"({pick(rises):.4f})" if rises else "()"
                fall = f"({pick(falls):.4f})" if falls else "()"
                arcs.append(f"    (IOPATH {source} {sink} {rise} {fall})")
                # The SRAM model times its read data from the BIST clock too, which Liberty
                # does not know, so that path takes the functional clock's delay.
                if source == "A_CLK" and sink == "A_DOUT":
                    arcs.append(f"    (IOPATH A_BIST_CLK A_DOUT {rise} {fall})")
            lines += [" (CELL", f'  (CELLTYPE "{cell["type"]}")', f"  (INSTANCE {name})",
                      "  (DELAY", "   (ABSOLUTE"] + arcs + ["   )", "  )", " )"]
            annotated += 1
        lines.append(")")
        Path(options.out_sdf).write_text("\n".join(lines) + "\n")
        print(f"bist: {options.out_sdf}: {annotated} cells")


if __name__ == "__main__":
    main()
