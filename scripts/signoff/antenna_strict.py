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
no category holds an item. With --items, every item is also written to a table (rule, cell, and
the marker's box in microns in the top cell's frame, its cumulative ratio and each metal
layer's own ratio) once the whole report has been read.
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


# Cell references in a report: "r90 *1 12.5,40" or "m45 *1 12.5,40"
TRANSFORMS = {
    "r0": lambda x, y: (x, y), "r90": lambda x, y: (-y, x), "r180": lambda x, y: (-x, -y),
    "r270": lambda x, y: (y, -x), "m0": lambda x, y: (x, -y), "m45": lambda x, y: (y, x),
    "m90": lambda x, y: (-x, y), "m135": lambda x, y: (-y, -x),
}


def parse_transform(text, path):
    match = re.fullmatch(r"\s*(r0|r90|r180|r270|m0|m45|m90|m135)\s+\*([-\d.e]+)\s+([-\d.e]+),([-\d.e]+)\s*", text)
    if not match:
        fail(f"report {path}: cell reference '{text}' not understood")
    rotate = TRANSFORMS[match.group(1)]
    scale, dx, dy = (float(match.group(i)) for i in (2, 3, 4))

    def apply(x, y):
        x, y = rotate(x * scale, y * scale)
        return x + dx, y + dy
    return apply


def cell_frames(root, top, path):
    """Every way from each cell of the report to the top cell, as point transforms"""
    parents = {}
    for cell in root.iter("cell"):
        name = cell.findtext("name")
        if name is None:
            continue
        variant = cell.findtext("variant") or ""
        key = f"{name}:{variant}" if variant else name
        refs = []
        for ref in cell.iter("ref"):
            parent = ref.findtext("parent")
            trans = ref.findtext("trans")
            if parent is None or trans is None:
                fail(f"report {path}: a reference of cell {key} without parent or transform")
            refs.append((parent, parse_transform(trans, path)))
        parents[key] = refs

    def frames(key, depth=0):
        if key == top:
            return [lambda x, y: (x, y)]
        if depth > 32 or not parents.get(key):
            fail(f"report {path}: cell {key} does not lead to {top}")
        found = []
        for parent, step in parents[key]:
            for outer in frames(parent, depth + 1):
                found.append(lambda x, y, step=step, outer=outer: outer(*step(x, y)))
        return found
    return frames


def marker_boxes(item, frames, path):
    """The item's marker boxes in the top frame, one for each placement of its cell"""
    cell = item.findtext("cell") or ""
    points = []
    for value in item.iter("value"):
        text = value.text or ""
        if re.match(r"\s*(polygon|box|edge|edge-pair|path)\s*:", text):
            points += [(float(x), float(y)) for x, y in re.findall(r"(-?[\d.]+(?:e-?\d+)?),(-?[\d.]+(?:e-?\d+)?)", text)]
    if not points:
        fail(f"report {path}: an item of cell {cell} without a shape")
    boxes = []
    for frame in frames(cell):
        moved = [frame(x, y) for x, y in points]
        xs, ys = [p[0] for p in moved], [p[1] for p in moved]
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


# The deck's cumulative ratio behind each rule, as the item's values name it
RATIO_NAMES = dict(zip(REQUIRED[5:12], ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                                         "sum_m1_tm1", "sum_m1_tm2"]))
RATIO_NAMES.update(zip(REQUIRED[12:], ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))


# Each metal layer's own ratio, for matching an item to its net
LAYER_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]


def item_ratios(item, category):
    """The item's cumulative ratio for its rule, then each metal layer's own ratio"""
    values = {}
    for value in item.iter("value"):
        match = re.match(r"\s*\[#(\w+)\]\s*float:\s*(\S+)", value.text or "")
        if match:
            values[match.group(1)] = match.group(2)
    return [values.get(RATIO_NAMES.get(category), "-")] + [values.get(name, "-") for name in LAYER_RATIOS]


def read_report(path, top=None, table=None):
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
    rows = []
    frames = cell_frames(root, top, path) if table else None
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category:
            fail(f"report {path}: an item without a category")
        counts[category] = counts.get(category, 0) + 1
        if table:
            cell = item.findtext("cell") or ""
            for box in marker_boxes(item, frames, path):
                rows.append("\t".join([category, cell] + [f"{v:.3f}" for v in box] + item_ratios(item, category)))
    if table:
        with open(table, "w") as f:
            f.write("\t".join(["rule", "cell", "x0", "y0", "x1", "y1", "ratio"] + LAYER_RATIOS) + "\n")
            f.write("".join(row + "\n" for row in rows))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="folder for the deck, report and log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds")
    parser.add_argument("--items", help="table of the items found, written after the report is read")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = write_deck(args.out)
    # klayout reads a relative report path against the input's folder
    report = os.path.abspath(os.path.join(args.out, f"{args.top}_antenna.lyrdb"))
    log = os.path.join(args.out, f"{args.top}_antenna.log")
    for old in (report, args.items):
        if old and os.path.exists(old):
            os.remove(old)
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

    counts = read_report(report, args.top, args.items)
    found = sum(counts.values())
    for category, count in sorted(counts.items()):
        print(f"antenna: {args.top}: {category}: {count}")
    if found:
        fail(f"{args.top}: {found} items in {len(counts)} rules ({report})")
    print(f"ANTENNA PASS: {args.top}: no item in {len(REQUIRED)} rules of the stricter deck ({report})")


if __name__ == "__main__":
    main()
