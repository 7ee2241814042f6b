#!/usr/bin/env python3
"""Stricter antenna check of a GDS with the kit's KLayout antenna deck.

The kit's antenna.drc counts a protection diode for a gate wherever the diode joins the gate's
net, even when only a higher metal joins it; the gate's lower metals then charge with no diode
while the deck passes. This check writes, at run time, a copy of the kit's deck in which a
diode counts for a layer's ratio only once the net up to that layer reaches it, and every net
is judged against the no-diode limit (Ant.b, Ant.d). The edits are those given in
'signoff help closing' (ihp-sg13g2); each must match the kit's deck exactly once, or the check
fails. No copy of the deck is kept in the repository.

Passes only when KLayout ends normally, the report holds every rule category of the deck, and
no category holds an item.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# (pattern, replacement, name): each must match exactly once in the kit's deck
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", "diode presence never set"),
    (r"\{ var =>", '{ "d" => diode, var =>', "diode joined to each layer's ratio"),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", "ratio zero only with a joined diode"),
    (r"^ *script_dir = .*$", None, "deck folder"),
]

# Rule categories that the report must hold, found or not
REQUIRED = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + \
    [f"Ant.b_{m}" for m in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]] + \
    [f"Ant.d_{v}" for v in ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]]


def fail(message):
    print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


def write_deck(out):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    folder = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    source = os.path.join(folder, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no kit deck at {source}")
    with open(source) as f:
        deck = f.read()
    for pattern, replacement, name in EDITS:
        if replacement is None:
            replacement = f"script_dir = '{folder}'"
        deck, count = re.subn(pattern, lambda m: replacement, deck, flags=re.M)
        if count != 1:
            fail(f"kit deck edit '{name}' matched {count} times, not once: the deck has changed")
    path = os.path.join(out, "antenna_strict.drc")
    with open(path, "w") as f:
        f.write(deck)
    return path


def read_report(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    root = ET.parse(path).getroot()
    categories = {c.findtext("name") for c in root.iter("category")}
    missing = [c for c in REQUIRED if c not in categories]
    if missing:
        fail(f"report {path} lacks rule categories {', '.join(missing)}")
    counts = {}
    items = root.find("items")
    if items is None:
        fail(f"report {path} has no items section")
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category:
            fail(f"report {path}: an item without a category")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="folder for the deck, report and log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = write_deck(args.out)
    # klayout reads a relative report path against the input's folder
    report = os.path.abspath(os.path.join(args.out, f"{args.top}_antenna.lyrdb"))
    log = os.path.join(args.out, f"{args.top}_antenna.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as f:
            done = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        fail("klayout not found")
    except subprocess.TimeoutExpired:
        fail(f"klayout did not end within {args.timeout} s ({log})")
    if done.returncode != 0:
        fail(f"klayout exit {done.returncode} ({log})")
    with open(log) as f:
        text = f.read()
    if "Executing rule Ant.i" not in text:
        fail(f"the deck's last rule did not run ({log})")

    counts = read_report(report)
    found = sum(counts.values())
    for category, count in sorted(counts.items()):
        print(f"antenna: {args.top}: {category}: {count}")
    if found:
        fail(f"{args.top}: {found} items in {len(counts)} rules ({report})")
    print(f"ANTENNA PASS: {args.top}: no item in {len(REQUIRED)} rules of the stricter deck ({report})")


if __name__ == "__main__":
    main()
