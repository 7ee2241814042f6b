#!/usr/bin/env python3
"""Write the frozen table's except list of signoff/demod_eco.toml from the ECO's sweep report."""
import argparse
import re
import sys

BEGIN = "# except list written by eco/frozen.py from the sweep report of eco/patch.tcl"
END = "# end of the list written by eco/frozen.py"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("swept", help="reports/eco_swept.txt of the ECO's patch stage")
    parser.add_argument("config", help="the ECO's sign-off configuration")
    parser.add_argument("--check", action="store_true", help="fail if the configuration's list differs")
    args = parser.parse_args()

    # An empty report is a result (the rectified patch leaves every release gate in use); a
    # missing one stops
    names = [line.strip() for line in open(args.swept) if line.strip()]
    entries = ["u_reg_block.dropped_words*"] + sorted(set(names))
    block = [BEGIN, "except = ["] + ['  "%s",' % name for name in entries] + ["]", END]

    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.DOTALL)
    if pattern.search(text):
        updated = pattern.sub(lambda match: "\n".join(block), text)
    else:
        marker = "[frozen]\n"
        if marker not in text:
            sys.exit("frozen: no [frozen] table in %s" % args.config)
        updated = text.replace(marker, marker + "\n".join(block) + "\n", 1)
    if args.check:
        if updated != text:
            sys.exit("frozen: the except list of %s differs from %s" % (args.config, args.swept))
        print("frozen: %s lists the %d removed cells" % (args.config, len(names)))
        return
    open(args.config, "w").write(updated)
    print("frozen: %d removed cells and the new flops listed in %s" % (len(names), args.config))


if __name__ == "__main__":
    main()
