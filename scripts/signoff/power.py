#!/usr/bin/env python3
"""Power of the virus, workload and BIST runs on the final netlists, and static IR at each level."""
import argparse
import concurrent.futures
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

RUNS = ["virus", "workload", "bist"]
LEVELS = ["demod", "fiber"]
RAILS = ["VDD", "VSS"]
SUPPLY_V = 1.2
CORE_PERIOD_NS = 7.5
SCOPE = "TOP/demod_tb/dut"
# The specification's shares of the IR limit, in percent of the supply, and the whole limit at
# 1.25 times the power
IR_LIMIT_PCT = {"fiber": 0.5, "demod": 1.1}
IR_TOTAL_PCT = 2.0
IR_MARGIN = 1.25
# Maps of each level at the virus run at 1.0 and 1.25 times its power, beside the run where the
# level draws most
MAP_RUN = "virus"
MAP_FACTORS = (1.0, IR_MARGIN)
# The colour scale of a level is its largest drop over all its maps, rounded up to this step
MAP_STEP_MV = 0.5
# Two steps of the voltage files' 1 uV, the rounding of the two solves together
LINEAR_TOLERANCE_MV = 0.002
SRAM_SIZES = ["64x64", "256x16", "256x48", "256x32"]
LIBERTY = "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

# The clock gates have no function in Liberty, so their models are written here: a latch that
# is open while the clock is low, and an AND gate.
CLOCK_GATES = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;
  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout=None, environment=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def tool_lines(log, pattern=r"error|fail|fault", count=4):
    """The first lines of a log that name the failure, for the message."""
    lines = [line.strip() for line in Path(log).read_text(errors="replace").splitlines()
             if re.search(pattern, line, re.IGNORECASE)]
    return " | ".join(lines[:count]) or f"see {log}"


def newer(target, sources):
    if not target.exists():
        return False
    return all(Path(source).stat().st_mtime <= target.stat().st_mtime for source in sources)


def read_table(path):
    figures = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            key, _, value = line.partition("\t")
            figures.setdefault(key, value)
    return figures


def build_bench(build, verilator, netlists, threads, bench="tb/demod_tb.sv", top="demod_tb"):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    srams = kit / "sg13g2_sram/verilog"
    liberty = kit / LIBERTY
    bench_main = Path(__file__).with_name("power_bench.cpp")

    # Cell models from Liberty, clock gates by hand; the file is replaced only when it changes, so
    # that the bench is not rebuilt for nothing
    models = build / "cells.v"
    fresh = build / "cells.v.new"
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {fresh}"
    if run(["yosys", "-q", "-p", script], build / "models.log") != 0:
        fail(f"cell models from Liberty: {tool_lines(build / 'models.log')}")
    with open(fresh, "a") as file:
        file.write(CLOCK_GATES)
    if models.is_file() and models.read_bytes() == fresh.read_bytes():
        fresh.unlink()
    else:
        fresh.replace(models)

    sources = [models]
    sources += [srams / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAM_SIZES]
    sources += [srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    sources += netlists + [Path(bench)]
    for source in sources + [bench_main]:
        if not source.is_file():
            fail(f"no {source}")
    binary = build / "obj" / "bench"
    if newer(binary, sources + [bench_main]):
        return binary

    # Optimisation is kept low for the trace functions, which are most of the C++ and run once
    command = [verilator, "--cc", "--exe", "--build", "--timing", "--trace", "--trace-underscore",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "--output-split", "20000",
               "-j", str(threads), "--top-module", top, "--prefix", "Vbench", "-o", "bench",
               "--Mdir", str(build / "obj"), "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    command += [str(source) for source in sources] + [str(bench_main)]
    shutil.rmtree(build / "obj", ignore_errors=True)
    if run(command, build / "verilator.log", environment=dict(os.environ, TMPDIR="/tmp")) != 0:
        fail(f"Verilator build: {tool_lines(build / 'verilator.log', r'%Error|error:')}")
    return binary


def figure(text, name):
    match = re.search(rf"^FIGURE {name} (\d+)", text, re.MULTILINE)
    return int(match.group(1)) if match else None


def simulate(binary, build, test, scope=SCOPE, gate=f"{SCOPE}/u_fiber0/bist_en"):
    """A plain gate-level run for the window, then the run that writes the activity in it."""
    plain = build / f"{test}_plain.log"
    code = run([str(binary.resolve()), f"+test={test}"], plain, timeout=3600)
    text = plain.read_text(errors="replace")
    if code is None:
        return f"{test}: time-out"
    if code != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        return f"{test}: the bench failed on the netlist (exit {code}): {tool_lines(plain, 'BENCH FAIL|error')}"
    start, end = figure(text, "window_start_ns"), figure(text, "window_end_ns")
    if start is None or end is None or end <= start:
        return f"{test}: no window_start_ns and window_end_ns printed, see {plain}"

    saif = build / f"{test}.saif"
    saif.unlink(missing_ok=True)
    log = build / f"{test}_activity.log"
    command = [str(binary.resolve()), f"+test={test}", f"+saif={saif.resolve()}", f"+scope={scope}",
               f"+from_ns={start}", f"+to_ns={end}"]
    # The BIST run's window holds traffic before the march, so it is narrowed to the first
    # bist_en pulse at the partitions: drain, march and clear sweep
    if test == "bist" and gate:
        command.append(f"+gate={gate}")
    code = run(command, log, timeout=3600)
    text = log.read_text(errors="replace")
    if code is None:
        return f"{test}: time-out while tracing"
    if code != 0 or "BENCH PASS" not in text or not saif.is_file():
        return f"{test}: no activity (exit {code}): {tool_lines(log, 'ACTIVITY ERROR|BENCH FAIL|error')}"
    return ""


def window_of(build, test):
    log = build / f"{test}_activity.log"
    match = re.search(r"^ACTIVITY (\d+) bits from ([0-9.]+) to ([0-9.]+) ns", log.read_text(), re.MULTILINE)
    if not match:
        fail(f"{test}: no ACTIVITY line in {log}")
    return float(match.group(2)), float(match.group(3))


def parallel(work, jobs, workers):
    """Runs work on every job and stops at the first problem that it returns."""
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, workers)) as pool:
        for job, (result, problem) in zip(jobs, pool.map(work, jobs)):
            if problem:
                fail(f"{' '.join(map(str, job)) if isinstance(job, tuple) else job}: {problem}")
            results[job] = result
    return results


def power_session(build, files, test, level="demod", scope=SCOPE):
    out = build / f"{test}_power.tsv"
    log = build / f"{test}_power.log"
    environment = dict(os.environ, OWN_DEMOD_NETLIST=str(files["demod_v"]), OWN_FIBER_NETLIST=str(files["fiber_v"]),
                       OWN_DEMOD_SPEF=str(files["demod_spef"]), OWN_FIBER_SPEF=str(files["fiber_spef"]),
                       OWN_SAIF=str(build / f"{test}.saif"), OWN_SCOPE=scope, OWN_OUT=str(out), OWN_LEVEL=level)
    code = run(["sta", "-no_init", "-exit", "scripts/signoff/power_session.tcl"], log, timeout=3 * 3600,
               environment=environment)
    figures = read_table(out)
    if code != 0 or figures.get("done") != "1":
        return None, f"power session: {tool_lines(log, 'POWER ERROR|error')}"
    if float(figures["annotated_pct"]) < 95.0:
        return None, f"only {figures['annotated_pct']}% of the pins have activity"
    return figures, ""


def stem(level, test, factor):
    """File names of one IR solve; the run's own power keeps the plain name."""
    return f"ir_{level}_{test}" if factor == 1.0 else f"ir_{level}_{test}_x{factor:.2f}"


def node_drops(voltages, net, source_v):
    """Drop at every node of a voltage file, by instance, pin, layer and place."""
    drops = {}
    with open(voltages) as lines:
        header = lines.readline().strip().lower().replace(" ", "").split(",")
        if "voltage" not in header:
            return None, f"unread header in {voltages}: {header}"
        column = header.index("voltage")
        for number, line in enumerate(lines, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != len(header):
                    raise ValueError
                volts = float(fields[column])
            except ValueError:
                return None, f"unread line {number} of {voltages}: {line.strip()}"
            key = tuple(fields[:column] + fields[column + 1:])
            drops[key] = source_v - volts if net == "VDD" else volts
    if not drops:
        return None, f"no node voltage in {voltages}"
    return drops, ""


def ir_session(build, files, powers, job):
    """The top is fed from its five taps a rail, with the partitions at their flat power; the
    partition from its own pins, with the activity of its busiest instance. The grid carries
    factor times the run's power."""
    level, test, factor = job
    figures = powers[test]
    name = stem(level, test, factor)
    out = build / f"{name}.tsv"
    log = build / f"{name}.log"
    environment = dict(os.environ, OWN_LEVEL=level, OWN_DB=str(files[f"{level}_odb"]),
                       OWN_SPEF=str(files[f"{level}_spef"]), OWN_SAIF=str(build / f"{test}.saif"),
                       OWN_VOLTAGES=str(build / name), OWN_OUT=str(out), OWN_FACTOR=str(factor))
    if level == "demod":
        environment.update(OWN_SCOPE=SCOPE, OWN_FIBER_LEF=str(files["fiber_lef"]),
                           OWN_FIBER_LIB=str(files["fiber_lib"]),
                           OWN_PARTITION_MW=" ".join(figures[f"u_fiber{index}_mw"] for index in range(4)))
    else:
        busiest = max(range(4), key=lambda index: float(figures[f"u_fiber{index}_mw"]))
        environment.update(OWN_SCOPE=f"{SCOPE}/u_fiber{busiest}")
    code = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", "scripts/signoff/ir_session.tcl"],
               log, timeout=3 * 3600, environment=environment)
    table = read_table(out)
    if code != 0 or table.get("done") != "1":
        return None, f"IR session: {tool_lines(log, 'IR ERROR|error')}"
    if abs(float(table.get("factor", "nan")) - factor) > 1e-6 or "source_v" not in table:
        return None, f"the session wrote no factor {factor} or source voltage in {out}"

    # Worst drop of each rail from the node voltages, which carry more digits than the report
    for net in RAILS:
        drops, problem = node_drops(build / f"{name}_{net}.csv", net, float(table["source_v"]))
        if problem:
            return None, problem
        worst = max(drops.values())
        reported = float(table[f"{net}_drop_mv"])
        if abs(worst * 1e3 - reported) > max(0.02 * reported, 0.01):
            return None, f"{net}: worst node drop {worst * 1e3:.3f} mV against {reported} mV reported"
        table[f"{net}_worst_mv"] = worst * 1e3
    return table, ""


def compare_solves(build, level, test, factor, tables):
    """Largest difference, in mV, between the drop of each node in the factor's own solve and
    factor times its drop in the run's own solve. Both files come from one database, so they
    must hold the same nodes."""
    deviation = 0.0
    for net in RAILS:
        solves = []
        for multiple in (1.0, factor):
            name = stem(level, test, multiple)
            drops, problem = node_drops(build / f"{name}_{net}.csv", net,
                                        float(tables[(level, test, multiple)]["source_v"]))
            if problem:
                return None, problem
            solves.append(drops)
        if solves[0].keys() != solves[1].keys():
            return None, f"{net}: the solves at 1.0 and {factor} times hold different nodes"
        deviation = max(deviation, max(abs(solves[1][key] - factor * drop) for key, drop in solves[0].items()))
    return deviation * 1e3, ""


def draw_map(build, level, test, factor, net, power_mw, scale_mv, note):
    """One map, or the reason that it could not be drawn."""
    name = stem(level, test, factor)
    image = build / f"ir_{level}_{net}_{test}_x{factor:.2f}.png"
    image.unlink(missing_ok=True)
    log = build / f"ir_{level}_{net}_{test}_x{factor:.2f}_map.log"
    title = (f"{level} {net}, {test} run{note} at {factor:.2f} times power, {factor * power_mw:.1f} mW "
             f"(typical corner, 1.2 V)")
    code = run(["klayout", "-b", "-r", "scripts/signoff/ir_map.py",
                "-rd", f"voltages={build / f'{name}_{net}.csv'}", "-rd", f"table={build / f'{name}.tsv'}",
                "-rd", f"net={net}", "-rd", f"title={title}", "-rd", f"image={image}",
                "-rd", f"scale_mv={scale_mv}"], log, timeout=600)
    if code is None:
        return image, None, "time-out"
    match = re.search(r"^ir map: \S+ worst ([0-9.]+) mV", log.read_text(errors="replace"), re.MULTILINE)
    if code != 0 or not image.is_file() or not match:
        return image, None, f"klayout exit {code}, {tool_lines(log, 'error')}"
    return image, float(match.group(1)), ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--demod", default="build/demod", help="folder with demod's final.{odb,v,spef}")
    parser.add_argument("--fiber", default="build/fiber",
                        help="folder with fiber's final.{odb,v,spef}, fiber.lef and fiber_typ.lib")
    parser.add_argument("--verilator", default="/usr/bin/verilator")
    parser.add_argument("--build", default="build/own/power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bench", default="tb/demod_tb.sv", help="the top's bench (revision 2: the patched copy)")
    options = parser.parse_args()

    build = Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    for stale in list(build.glob("*.tsv")) + list(build.glob("*.png")) + list(build.glob("*_map.log")):
        stale.unlink()
    files = {}
    for level, folder in (("demod", Path(options.demod)), ("fiber", Path(options.fiber))):
        for kind in ("odb", "v", "spef"):
            files[f"{level}_{kind}"] = folder / f"final.{kind}"
    files["fiber_lef"] = Path(options.fiber) / "fiber.lef"
    files["fiber_lib"] = Path(options.fiber) / "fiber_typ.lib"
    for path in files.values():
        if not path.is_file():
            fail(f"no {path}")
    if not shutil.which(options.verilator):
        fail(f"no Verilator at {options.verilator}")

    # Gate-level runs of the bench, each writing its activity
    binary = build_bench(build, options.verilator, [files["fiber_v"], files["demod_v"]], options.threads,
                         bench=options.bench)
    parallel(lambda test: (None, simulate(binary, build, test)), RUNS, min(len(RUNS), options.threads))
    windows = {test: window_of(build, test) for test in RUNS}

    # Flat power of each run, with the extracted parasitics at the typical corner
    powers = parallel(lambda test: power_session(build, files, test), RUNS, min(len(RUNS), options.threads))
    print("power: run       window (ns)            cycles  total_mW  top_mW  u_fiber0..3 (mW)"
          "                 macro_mW clock_mW")
    for test in RUNS:
        figures = powers[test]
        start, end = windows[test]
        parts = " ".join(f"{float(figures[f'u_fiber{index}_mw']):7.2f}" for index in range(4))
        print(f"power: {test:9s} {start:9.1f} to {end:9.1f} {(end - start) / CORE_PERIOD_NS:7.0f}  "
              f"{float(figures['total_mw']):8.2f} {float(figures['top_mw']):7.2f}  {parts}  "
              f"{float(figures['macro_mw']):8.2f} {float(figures['clock_mw']):8.2f}")
    highest = max(RUNS, key=lambda test: float(powers[test]["total_mw"]))
    partition_run = max(RUNS, key=lambda test: max(float(powers[test][f"u_fiber{index}_mw"]) for index in range(4)))
    print(f"power: the {highest} run draws most in all, the partitions draw most in the {partition_run} run")

    # Static IR of each level in each run, and of the virus run again at 1.25 times its power.
    # The 1.25 times maps come from that solve of their own, not from scaling the 1.0 solution.
    jobs = [(level, test, 1.0) for level in LEVELS for test in RUNS]
    jobs += [(level, MAP_RUN, factor) for level in LEVELS for factor in MAP_FACTORS if factor != 1.0]
    solves = parallel(lambda job: ir_session(build, files, powers, job), jobs, options.threads // 2)
    tables = {(level, test): solves[(level, test, 1.0)] for level in LEVELS for test in RUNS}
    print("power: level run       factor  power_mW  VDD_mV  VDD_%   VSS_mV  VSS_%")
    for level, test, factor in jobs:
        table = solves[(level, test, factor)]
        drops = [table[f"{net}_worst_mv"] for net in RAILS]
        print(f"power: {level:5s} {test:9s} {factor:6.2f} {factor * float(table['power_mw']):9.2f} "
              + "  ".join(f"{drop:7.3f} {100 * drop / (SUPPLY_V * 1e3):6.3f}" for drop in drops))

    # The larger solve must be the smaller one times the factor at every node. A factor that did
    # not reach the currents would otherwise pass unseen.
    problems = []
    for level, test, factor in jobs:
        if factor == 1.0:
            continue
        deviation, problem = compare_solves(build, level, test, factor, solves)
        if problem:
            problems.append(f"{level} {test} at {factor} times: {problem}")
        elif deviation > LINEAR_TOLERANCE_MV:
            problems.append(f"{level} {test} at {factor} times: a node is {deviation:.4f} mV off {factor} times "
                            f"its drop at 1.0 times (at most {LINEAR_TOLERANCE_MV} mV)")
        else:
            print(f"power: {level} {test} at {factor} times: every node within {deviation:.4f} mV of {factor} "
                  f"times its drop at 1.0 times")

    # Maps of each level: the virus run at 1.0 and 1.25 times, and the run where the level draws
    # most, all on one colour scale
    highest_of = {"demod": highest, "fiber": partition_run}
    summary_maps = []
    for level in LEVELS:
        maps = [(MAP_RUN, factor) for factor in MAP_FACTORS]
        if (highest_of[level], 1.0) not in maps:
            maps.append((highest_of[level], 1.0))
        largest = max(solves[(level, test, factor)][f"{net}_worst_mv"] for test, factor in maps for net in RAILS)
        scale_mv = MAP_STEP_MV * max(1, math.ceil(largest / MAP_STEP_MV))
        for test, factor in maps:
            note = " (the level's highest power)" if test == highest_of[level] else ""
            table = solves[(level, test, factor)]
            for net in RAILS:
                image, drawn, problem = draw_map(build, level, test, factor, net, float(table["power_mw"]),
                                                 scale_mv, note)
                solved = table[f"{net}_worst_mv"]
                if problem:
                    problems.append(f"{level} {net} map of the {test} run at {factor} times: {problem}")
                elif abs(drawn - solved) > 0.002:
                    problems.append(f"{image} shows a worst drop of {drawn:.3f} mV, the solve {solved:.3f} mV")
                else:
                    print(f"power: map {image} worst {drawn:.3f} mV ({100 * drawn / (SUPPLY_V * 1e3):.3f}%), "
                          f"scale 0 to {scale_mv:.1f} mV")
                    summary_maps.append((f"{level}_{net}_{test}_x{factor:.2f}_map", f"{drawn:.3f} {image.name}"))

    # Each level within its share at its worst run, and both together within the limit at 1.25 times
    findings = []
    summary = [("highest_run", highest), ("partition_run", partition_run)]
    for test in RUNS:
        for key in ("total_mw", "top_mw") + tuple(f"u_fiber{index}_mw" for index in range(4)):
            summary.append((f"{test}_{key}", powers[test][key]))
        summary.append((f"{test}_window_ns", "%.1f %.1f" % windows[test]))
    for net in RAILS:
        total = 0.0
        for level in LEVELS:
            worst_run = max(RUNS, key=lambda test: tables[(level, test)][f"{net}_worst_mv"])
            drop = tables[(level, worst_run)][f"{net}_worst_mv"]
            percent = 100 * drop / (SUPPLY_V * 1e3)
            total += percent
            summary.append((f"{level}_{net}_drop_mv", f"{drop:.3f} {worst_run}"))
            if percent > IR_LIMIT_PCT[level]:
                findings.append(f"{level} {net} {percent:.3f}% in the {worst_run} run, over {IR_LIMIT_PCT[level]}%")
        print(f"power: {net} through both levels {total:.3f}% at the worst runs, {IR_MARGIN * total:.3f}% at "
              f"{IR_MARGIN} times (at most {IR_TOTAL_PCT}%)")
        summary.append((f"{net}_total_pct", f"{total:.3f}"))
        if IR_MARGIN * total > IR_TOTAL_PCT:
            findings.append(f"{net} {IR_MARGIN * total:.3f}% through both levels at {IR_MARGIN} times, "
                            f"over {IR_TOTAL_PCT}%")
    summary += summary_maps
    (build / "summary.tsv").write_text("".join(f"{key}\t{value}\n" for key, value in summary))
    if findings or problems:
        fail("; ".join(findings + problems))
    print(f"POWER PASS: the {highest} run draws most; every level within its IR share in every run, "
          f"and within {IR_TOTAL_PCT}% together at {IR_MARGIN} times; {len(summary_maps)} maps drawn")


if __name__ == "__main__":
    main()
