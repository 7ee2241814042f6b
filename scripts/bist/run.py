#!/usr/bin/env python3
"""Memory BIST cases on the final netlists in Icarus, judged against their expected fail bits."""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SRAM_SIZES = ["64x64", "256x16", "256x48", "256x32"]
TOP_MACROS = {
    "ratio": ("u_result_path_u_ratio_u_macro", 16, 256, 12),
    "dec_a": ("u_result_path_u_dec_a_u_macro", 48, 256, 13),
    "dec_b": ("u_result_path_u_dec_b_u_macro", 48, 256, 14),
    "outbuf": ("u_result_path_u_outbuf_u_macro", 32, 256, 15),
}
PARTITION_MACROS = {"config": 0, "state_a": 1, "state_b": 2}
FIELDS = ["name", "fault", "macro", "delays", "removed", "expect"]
MARCH_ACCESSES = 2560
SWEEP_ACCESSES = 256
TIMEOUT_SECONDS = {"zero": 1800, "slow": 7200, "fast": 7200}


def fail(message):
    print(f"BIST FAIL: {message}")
    sys.exit(1)


def macro_target(name):
    """Instance path, width, depth and fail bit of a macro named in the case table."""
    if name in TOP_MACROS:
        instance, width, depth, bit = TOP_MACROS[name]
        return f"bist_netlist_tb.dut.{instance}", width, depth, bit
    match = re.fullmatch(r"fiber([0-3])\.(\w+)", name)
    if match and match.group(2) in PARTITION_MACROS:
        fiber = int(match.group(1))
        return (f"bist_netlist_tb.dut.u_fiber{fiber}.u_{match.group(2)}_u_macro", 64, 64,
                3 * fiber + PARTITION_MACROS[match.group(2)])
    return None


def read_cases(path, faults):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"no case table: {error}")
    if not lines or lines[0].split("\t") != FIELDS:
        fail(f"{path}: the first line must name the columns {' '.join(FIELDS)}")
    cases = []
    for number, line in enumerate(lines[1:], 2):
        values = line.split("\t")
        if len(values) != len(FIELDS):
            fail(f"{path}:{number} unread: {line!r}")
        case = dict(zip(FIELDS, values))
        good = re.fullmatch(r"\w+", case["name"]) and case["delays"] in TIMEOUT_SECONDS \
            and case["removed"] in ("-", "1", "2", "3") and re.fullmatch(r"[0-9a-f]{4}", case["expect"])
        if case["fault"] == "-":
            good = good and case["macro"] == "-"
        else:
            good = good and (faults / f"{case['fault']}.v").is_file() and macro_target(case["macro"])
        if not good:
            fail(f"{path}:{number} unread: {line!r}")
        cases.append(case)
    if not cases:
        fail(f"{path} holds no case")
    if len({case["name"] for case in cases}) != len(cases):
        fail(f"{path} names a case twice")
    return cases


def background_flops(netlist):
    """The controller's background register bits, found by the nets that they drive."""
    text = Path(netlist).read_text()
    flops = {}
    for bit in (0, 1):
        found = re.findall(r"^ \w+ (\w+) \([^;]*?\.Q\(\\bist_background\[%d\] \)" % bit, text, re.M)
        if len(found) != 1:
            fail(f"{len(found)} drivers of bist_background[{bit}] in {netlist}, expected one")
        flops[bit] = found[0]
    return flops


def scan_width(netlist):
    match = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", Path(netlist).read_text(), re.M)
    if match is None:
        fail(f"no scan_in bus in {netlist}")
    return int(match.group(1)) + 1


def run_case(case, options, models, flops, width):
    name = case["name"]
    folder = Path(options.build) / "cases" / name
    folder.mkdir(parents=True, exist_ok=True)
    delays = case["delays"]
    netlists = Path(options.netlists) / delays
    command = ["iverilog", "-g2012", "-o", str(folder / "sim.vvp"), "-s", "bist_netlist_tb",
               f"-DSCAN_WIDTH={width}"]
    if delays == "zero":
        cells = models["delayed"]
    else:
        cells = models["cells"]
        command += ["-gspecify", f'-DSDF_DEMOD="{netlists}/demod.sdf"', f'-DSDF_FIBER="{netlists}/fiber.sdf"']
    sources = [options.bench, str(netlists / "demod.v"), str(netlists / "fiber.v")]
    if case["fault"] != "-":
        instance, width_bits, depth, _ = macro_target(case["macro"])
        command += ["-DFAULT", f"-DFAULT_CORE={instance}.i_SRAM_1P_behavioral_bm_bist",
                    f"-DFAULT_WIDTH={width_bits}", f"-DFAULT_DEPTH={depth}"]
        sources.append(str(Path(options.faults) / f"{case['fault']}.v"))
    if case["removed"] != "-":
        command += [f"-DREMOVE_BACKGROUND=2'd{case['removed']}",
                    f"-DBACKGROUND_REGISTER_0=bist_netlist_tb.dut.{flops[0]}.int_fwire_IQ",
                    f"-DBACKGROUND_REGISTER_1=bist_netlist_tb.dut.{flops[1]}.int_fwire_IQ",
                    "-DBACKGROUND_NET_0=bist_netlist_tb.dut.\\bist_background[0]",
                    "-DBACKGROUND_NET_1=bist_netlist_tb.dut.\\bist_background[1]"]
    command += sources + models["srams"] + [models["primitives"], cells]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (folder / "compile.log").write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        return {"status": "FAIL", "reason": f"compile failed, see {folder / 'compile.log'}"}

    try:
        run = subprocess.run(["vvp", "-n", str(folder / "sim.vvp"), f"+expect={case['expect']}"],
                             capture_output=True, text=True, timeout=TIMEOUT_SECONDS[delays])
        output = run.stdout + run.stderr
        # Icarus repeats one notice for each bit of the SRAM's read path, which the SDF gives a
        # single delay anyway
        output = re.sub(r"^sorry: multi-bit module path delays.*\n\s*: using the LSB delay for all bits\.\n",
                        "", output, flags=re.M)
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        (folder / "run.log").write_text(output)
        return {"status": "FAIL", "reason": "simulation time-out"}
    (folder / "run.log").write_text(output)
    return judge(case, output, folder)


def judge(case, output, folder):
    figures = {key: int(value) for key, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", output, re.M)}
    result = re.search(r"^BIST result ([0-9a-fx]{5})$", output, re.M)
    verdict = {"status": "FAIL", "figures": figures, "result": result.group(1) if result else "none"}
    errors = re.findall(r"^BIST ERROR.*$", output, re.M)
    needed = ["bist_en_cycles", "march_accesses", "tap_start_to_done_ns", "macro_clock_insertion_ps",
              "macro_read_delay_ps"] + \
        [f"background_{index}_accesses" for index in range(4)]
    if "BIST CASE PASS" not in output or errors:
        verdict["reason"] = errors[0] if errors else f"no verdict from the bench, see {folder / 'run.log'}"
        return verdict
    if result is None or any(key not in figures for key in needed):
        verdict["reason"] = f"figures missing, see {folder / 'run.log'}"
        return verdict
    if result.group(1)[1:] != case["expect"] or result.group(1)[0] != "1":
        verdict["reason"] = f"BIST_RESULT {result.group(1)}, expected 1{case['expect']}"
        return verdict

    # The annotated runs must show the clock tree and the SRAM's read delay
    insertion, read_delay = figures["macro_clock_insertion_ps"], figures["macro_read_delay_ps"]
    if case["delays"] != "zero" and (insertion < 200 or read_delay < 1000):
        verdict["reason"] = f"no delays seen: clock insertion {insertion} ps, read delay {read_delay} ps"
        return verdict
    if case["delays"] == "zero" and read_delay != 0:
        verdict["reason"] = f"read delay {read_delay} ps in a run without delays"
        return verdict

    # Every background must have had its full march, or none where it was removed
    expected = [MARCH_ACCESSES] * 4
    expected[0] += SWEEP_ACCESSES
    if case["removed"] != "-":
        removed = int(case["removed"])
        expected[0] += expected[removed]
        expected[removed] = 0
    seen = [figures[f"background_{index}_accesses"] for index in range(4)]
    if seen != expected:
        verdict["reason"] = f"accesses per background {seen}, expected {expected}"
        return verdict
    verdict["status"] = "PASS"
    verdict["reason"] = ""
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--netlists", required=True, help="folder with zero/, slow/ and fast/ netlists")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=3)
    options = parser.parse_args()

    cases = read_cases(options.cases, Path(options.faults))
    for tool in ("iverilog", "vvp"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            fail(f"{tool} is not installed")

    # Cell models of the kit, used where they lie. The zero-delay runs get a copy of the cell
    # file in the build folder with a 0.1 ns delay on each register's output, because with
    # zero-delay models a flop behind more clock-tree buffers takes its neighbour's new value.
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
    srams = kit / "sg13g2_sram/verilog"
    models = {
        "cells": str(kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
        "primitives": str(kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"),
        "srams": [str(srams / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v") for size in SRAM_SIZES]
        + [str(srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")],
    }
    for model in [models["cells"], models["primitives"]] + models["srams"] + [options.bench]:
        if not Path(model).is_file():
            fail(f"no file {model}")
    build = Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    delayed = build / "cells_delayed.v"
    text, count = re.subn(r"^(\s*)buf \(Q, int_fwire_IQ\);", r"\1buf #(0.1) (Q, int_fwire_IQ);",
                          Path(models["cells"]).read_text(), flags=re.M)
    if count == 0:
        fail(f"no register output found to delay in {models['cells']}")
    delayed.write_text(text)
    models["delayed"] = str(delayed)

    for delays in sorted({case["delays"] for case in cases}):
        for level in ("demod", "fiber"):
            names = [f"{level}.v"] + ([f"{level}.sdf"] if delays != "zero" else [])
            for name in names:
                if not (Path(options.netlists) / delays / name).is_file():
                    fail(f"no {Path(options.netlists) / delays / name}")
    reference = Path(options.netlists) / "zero/demod.v"
    flops = background_flops(reference)
    width = scan_width(reference)

    with ThreadPoolExecutor(max_workers=options.threads) as pool:
        verdicts = list(pool.map(lambda case: run_case(case, options, models, flops, width), cases))

    # The run length is fixed by the controller, so every case must give the same one
    lengths = {verdict.get("figures", {}).get("bist_en_cycles") for verdict in verdicts} - {None}
    rows = ["case\tdelays\tremoved\texpect\tresult\tbist_en_cycles\ttap_start_to_done_ns\tinsertion_ps\t"
            "read_delay_ps\tstatus\treason"]
    failed = 0
    for case, verdict in zip(cases, verdicts):
        figures = verdict.get("figures", {})
        if verdict["status"] == "PASS" and len(lengths) != 1:
            verdict["status"] = "FAIL"
            verdict["reason"] = f"run lengths differ between cases: {sorted(lengths)}"
        failed += verdict["status"] != "PASS"
        rows.append("\t".join([case["name"], case["delays"], case["removed"], case["expect"],
                               verdict.get("result", "none"), str(figures.get("bist_en_cycles", "-")),
                               str(figures.get("tap_start_to_done_ns", "-")),
                               str(figures.get("macro_clock_insertion_ps", "-")),
                               str(figures.get("macro_read_delay_ps", "-")), verdict["status"],
                               verdict.get("reason", "")]))
    (build / "results.tsv").write_text("\n".join(rows) + "\n")
    for row in rows:
        print("bist: " + row)
    if failed:
        fail(f"{failed} of {len(cases)} cases, see {build / 'results.tsv'}")
    print(f"BIST PASS: {len(cases)} cases, bist_en high for {lengths.pop()} core cycles")


if __name__ == "__main__":
    main()
