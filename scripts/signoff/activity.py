#!/usr/bin/env python3
"""Virus, workload and BIST activity of one level on its final netlist, with power and toggle rates."""
import argparse
import collections
import re
import shutil
import subprocess
import sys
from pathlib import Path

import power

RUNS = ["virus", "workload", "bist"]
BENCHES = {
    "fiber": ("tb/fiber_tb.sv", "fiber_tb", "TOP/fiber_tb/dut", None),
    "demod": ("tb/demod_tb.sv", "demod_tb", power.SCOPE, f"{power.SCOPE}/u_fiber0/bist_en"),
}
# Units one level deeper than their first name
GROUPS = ("u_result_path",)
CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
# Anonymous clock cells of the clock tree stage
CLOCK_CELLS = re.compile(r"^(clkbuf_|clkload|delaybuf_|clone_clk)")


def fail(message):
    print(f"ACTIVITY FAIL: {message}")
    sys.exit(1)


power.fail = fail


# Netlist
def unescape(name):
    return name[1:] if name.startswith("\\") else name


def net_names(text):
    """Bits of a connection: a net, a bit of a bus, or a concatenation of them."""
    text = text.strip()
    if text.startswith("{"):
        return [bit for part in split_top(text[1:-1]) for bit in net_names(part)]
    if not text:
        return []
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?", text)
    if not match:
        raise ValueError(f"connection unread: {text}")
    return [unescape(match.group(1)) + (match.group(2) or "")]


def split_top(text):
    parts = []
    depth = 0
    start = 0
    escaped = False
    for index, character in enumerate(text):
        if character == "\\":
            escaped = True
        elif character.isspace():
            escaped = False
        elif escaped:
            continue
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def read_ports(paths):
    """Output pins of every module in the model files, by module."""
    outputs = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for module, body in re.findall(r"^\s*module\s+(\\?\S+?)\s*[(;#](.*?)^\s*endmodule", text, re.S | re.M):
            pins = set()
            for declaration in re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", body, re.M):
                pins.update(unescape(name.strip()) for name in declaration.split(",") if name.strip())
            outputs[unescape(module)] = pins
    return outputs


def read_netlist(path):
    """Flat module of a final netlist: ports by direction with their widths, and cells with their
    pins' nets."""
    text = Path(path).read_text()
    match = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    if not match:
        raise ValueError(f"no module in {path}")
    module = match.group(1)
    ports = {"input": [], "output": []}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(?:\d+)\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = unescape(name.strip())
            if width:
                ports[direction] += [f"{name}[{bit}]" for bit in range(int(width) + 1)]
            else:
                ports[direction].append(name)
    cells = []
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.S | re.M)
    body = text[text.index(";", match.end()) + 1:]
    for kind, name, connections in statement.findall(body):
        if kind in ("input", "output", "wire", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = net_names(net)
        cells.append((kind, unescape(name), pins))
    return module, ports, cells


def unit_of(name, kind):
    if kind in CLOCK_GATES or CLOCK_CELLS.match(name):
        return "clock tree"
    if kind == "fiber":
        return "u_fiber* pins"
    if re.match(r"^(input|output)\d+$", name):
        return "ports"
    parts = name.split(".")
    if not parts[0].startswith("u_") or len(parts) < 2:
        return None
    if parts[0] in GROUPS and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def units_of_nets(netlist, outputs):
    """Each net driven inside the level, with the unit of its driver. A cell without a unit in its
    name takes the unit of the nearest named cells in its fan-out."""
    module, ports, cells = netlist
    driver = {}
    for index, (kind, name, pins) in enumerate(cells):
        if kind not in outputs:
            raise ValueError(f"no model of cell {kind} ({name})")
        for pin, bits in pins.items():
            if pin in outputs[kind]:
                for bit in bits:
                    driver[bit] = index
    unit = [unit_of(name, kind) for kind, name, pins in cells]

    # Backward from the named cells, one level at a time
    frontier = [index for index, value in enumerate(unit) if value is not None and value != "clock tree"]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for index in frontier:
            for pin, bits in cells[index][2].items():
                if pin in outputs[cells[index][0]]:
                    continue
                for bit in bits:
                    source = driver.get(bit)
                    if source is not None and unit[source] is None:
                        votes[source][unit[index]] += 1
        for source, counter in votes.items():
            unit[source] = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
        frontier = list(votes)
    nets = {}
    for bit, index in driver.items():
        nets[bit] = unit[index] or "unassigned"
    for bit in ports["input"]:
        nets.setdefault(bit, "ports")
    return nets


# Activity
def read_saif(path, depth):
    """Toggle counts by net, as a path below the first depth instances, and the window in ps."""
    counts = {}
    opened = []
    duration = None
    entry = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)")
    with open(path) as lines:
        for line in lines:
            if line.startswith("(INSTANCE "):
                opened.append(line[10:].strip().replace("\\", ""))
            elif line.startswith("(NET"):
                opened.append(None)
            elif line.startswith(")"):
                if opened:
                    opened.pop()
            elif line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
            else:
                found = entry.match(line)
                if found:
                    names = [name for name in opened[depth:] if name is not None]
                    counts["/".join(names + [found.group(1).replace("\\", "")])] = int(found.group(2))
    return counts, duration


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(BENCHES), required=True)
    parser.add_argument("--demod", default="build/demod", help="folder with demod's final.{v,spef}")
    parser.add_argument("--fiber", default="build/fiber", help="folder with fiber's final.{v,spef}")
    parser.add_argument("--verilator", default="/usr/bin/verilator")
    parser.add_argument("--build", default="build/activity")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--bench", help="the level's bench in place of its own (revision 2: the patched copy)")
    options = parser.parse_args()

    level = options.level
    build = Path(options.build) / level
    build.mkdir(parents=True, exist_ok=True)
    for stale in build.glob("*.tsv"):
        stale.unlink()
    files = {}
    for name, folder in (("demod", Path(options.demod)), ("fiber", Path(options.fiber))):
        for kind in ("v", "spef"):
            files[f"{name}_{kind}"] = folder / f"final.{kind}"
    needed = [files["fiber_v"], files["fiber_spef"]]
    if level == "demod":
        needed += [files["demod_v"], files["demod_spef"]]
    for path in needed:
        if not path.is_file():
            fail(f"no {path}")
    if not shutil.which(options.verilator):
        fail(f"no Verilator at {options.verilator}")

    # Gate-level runs of the level's own bench, each writing its activity
    bench, top, scope, gate = BENCHES[level]
    bench = options.bench or bench
    netlists = [files["fiber_v"]] + ([files["demod_v"]] if level == "demod" else [])
    binary = power.build_bench(build, options.verilator, netlists, options.threads, bench=bench, top=top)
    power.parallel(lambda test: (None, power.simulate(binary, build, test, scope=scope, gate=gate)), RUNS,
                   min(len(RUNS), options.threads))
    windows = {test: power.window_of(build, test) for test in RUNS}

    # Power of each run at the typical corner, with the extracted parasitics
    powers = power.parallel(lambda test: power.power_session(build, files, test, level=level, scope=scope), RUNS,
                            min(len(RUNS), options.threads))

    # Nets of the level with the unit of their driver; the top holds the partitions' nets too
    try:
        outputs = read_ports([build / "cells.v"] + sorted(
            (Path(power.os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog").glob(
                "RM_IHPSG13_1P_*_c2_bm_bist.v")) + [files["fiber_v"]])
        partition = units_of_nets(read_netlist(files["fiber_v"]), outputs)
        if level == "fiber":
            nets = partition
        else:
            nets = units_of_nets(read_netlist(files["demod_v"]), outputs)
            for index in range(4):
                for bit, unit in partition.items():
                    nets[f"u_fiber{index}/{bit}"] = f"u_fiber*/{unit}"
    except (OSError, ValueError) as problem:
        fail(f"netlist: {problem}")
    depth = len(scope.split("/"))

    # Toggles by unit: toggles of its nets over the nets and the window's cycles
    rates = {}
    for test in RUNS:
        counts, duration = read_saif(build / f"{test}.saif", depth)
        if not duration:
            fail(f"{test}: no DURATION in the SAIF")
        cycles = duration / (power.CORE_PERIOD_NS * 1e3)
        toggles = collections.Counter()
        sizes = collections.Counter()
        missing = 0
        for bit, unit in nets.items():
            count = counts.get(bit)
            if count is None:
                missing += 1
                continue
            toggles[unit] += count
            sizes[unit] += 1
        # Verilator folds a net into its alias, and the SAIF then holds one name of the two
        if missing > 0.05 * len(nets):
            examples = ", ".join(bit for bit in list(nets) if bit not in counts)
            fail(f"{test}: {missing} of {len(nets)} nets have no activity in the SAIF, such as {examples[:200]}")
        print(f"activity: {level} {test}: {len(nets) - missing} of {len(nets)} nets found in the SAIF, "
              f"{cycles:.0f} cycles")
        rates[test] = {unit: (100.0 * toggles[unit] / (sizes[unit] * cycles), sizes[unit]) for unit in sizes}
        rates[test]["all but the clock tree"] = (
            100.0 * sum(value for unit, value in toggles.items() if unit != "clock tree")
            / (sum(value for unit, value in sizes.items() if unit != "clock tree") * cycles),
            sum(value for unit, value in sizes.items() if unit != "clock tree"))

    # Tables
    units = sorted({unit for test in RUNS for unit in rates[test]},
                   key=lambda unit: (unit == "all but the clock tree", unit == "clock tree", unit == "ports", unit))
    lines = ["unit\tnets\t" + "\t".join(f"{test}_pct" for test in RUNS)]
    print(f"activity: {level} toggle rate by unit, % of nets a cycle ({', '.join(RUNS)})")
    for unit in units:
        size = max(rates[test].get(unit, (0, 0))[1] for test in RUNS)
        values = [rates[test].get(unit, (0.0, 0))[0] for test in RUNS]
        lines.append(f"{unit}\t{size}\t" + "\t".join(f"{value:.2f}" for value in values))
        print(f"activity: {unit:34s} {size:7d} " + " ".join(f"{value:8.2f}" for value in values))
    (build / "toggles.tsv").write_text("\n".join(lines) + "\n")

    keys = ["total_mw", "internal_mw", "switching_mw", "clock_mw", "sequential_mw", "combinational_mw", "macro_mw"]
    if level == "demod":
        keys += ["top_mw"] + [f"u_fiber{index}_mw" for index in range(4)]
    lines = ["run\twindow_from_ns\twindow_to_ns\tcycles\t" + "\t".join(keys)]
    print(f"activity: {level} power, typical corner: run, window (ns), cycles, " + ", ".join(keys))
    for test in RUNS:
        start, end = windows[test]
        values = [float(powers[test][key]) for key in keys]
        cycles = (end - start) / power.CORE_PERIOD_NS
        lines.append(f"{test}\t{start:.1f}\t{end:.1f}\t{cycles:.0f}\t" + "\t".join(f"{value:.3f}" for value in values))
        print(f"activity: {test:9s} {start:9.1f} to {end:9.1f} {cycles:7.0f} " + " ".join(f"{value:7.2f}" for value in values))
    (build / "power.tsv").write_text("\n".join(lines) + "\n")

    # Compressed copies, small enough to keep with a run record
    for test in RUNS:
        saif = build / f"{test}.saif"
        packed = build / f"{level}_{test}.saif.xz"
        with open(packed, "wb") as output:
            try:
                result = subprocess.run(["xz", "-9", "-T1", "-c", str(saif)], stdout=output)
            except OSError as problem:
                fail(f"xz: {problem}")
        if result.returncode != 0:
            fail(f"xz of {saif} stopped with exit {result.returncode}")
        print(f"activity: {packed} {packed.stat().st_size / 1e6:.2f} MB ({saif.stat().st_size / 1e6:.1f} MB as text)")
    highest = max(RUNS, key=lambda test: float(powers[test]["total_mw"]))
    print(f"ACTIVITY PASS: {level}, SAIF of {', '.join(RUNS)} in {build}; the {highest} run draws most, "
          f"{float(powers[highest]['total_mw']):.2f} mW")


if __name__ == "__main__":
    main()
