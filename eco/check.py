#!/usr/bin/env python3
"""Own targets of the ECO that sign-off does not measure: the stages' run time from the release
database to the GDS, and the frozen table's list of removed cells against the sweep report."""
import argparse
import re
import subprocess
import sys
from pathlib import Path


def stage_times(path, stages):
    """Seconds of each named stage, from the last line that names it."""
    if not Path(path).is_file():
        return None, "no %s" % path
    seconds = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"(\S+) (\d+) s", line.strip())
        if not match:
            return None, "unparsed line in %s: %r" % (path, line)
        seconds[match.group(1)] = int(match.group(2))
    missing = [stage for stage in stages if stage not in seconds]
    if missing:
        return None, "no time for %s in %s" % (" ".join(missing), path)
    return {stage: seconds[stage] for stage in stages}, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--times", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--limit", type=int, required=True, help="seconds")
    parser.add_argument("--swept", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    failed = []
    times, problem = stage_times(args.times, args.stages.split())
    if times is None:
        failed.append(problem)
    else:
        total = sum(times.values())
        parts = ", ".join("%s %d s" % item for item in times.items())
        print("eco time: %d s against %d s (%s)" % (total, args.limit, parts))
        if total > args.limit:
            failed.append("the ECO stages took %d s, over %d s" % (total, args.limit))

    listed = subprocess.run([sys.executable, str(Path(__file__).with_name("frozen.py")), args.swept,
                             args.config, "--check"], capture_output=True, text=True)
    print((listed.stdout + listed.stderr).strip())
    if listed.returncode != 0:
        failed.append("the frozen table's except list does not match the sweep")

    if failed:
        print("ECO CHECKS FAIL: " + "; ".join(failed))
        sys.exit(1)
    print("ECO CHECKS PASS: stage time and the frozen table's list")


if __name__ == "__main__":
    main()
