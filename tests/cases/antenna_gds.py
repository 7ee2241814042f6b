#!/usr/bin/env python3
"""Writes the test layouts of the stricter antenna check (scripts/signoff/antenna_strict.py).

One n-diffusion gate of 0.2 um2 has its poly contacted to a Metal1 plate of 400 um2, a
Metal1-to-gate ratio of 2,000 (the no-diode limit is 200, the limit with a diode 20,000). A
1 um2 n-diffusion diode joins the net:

  bad:  only through Via1 and Metal2, so Metal1 charges the gate with no diode while it is
        etched. The kit's deck passes it (a diode on the net lifts the limit to 20,000); the
        stricter deck must fail it.
  good: through Metal1 itself. Both decks must pass it.

Usage: antenna_gds.py {bad,good} OUT.gds (run with a Python that has the klayout module).
"""

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("bad", "good"):
        sys.exit(__doc__)
    variant, out = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(f"antenna_{variant}")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # The transistor: its source and drain are left open, the gate is 0.2 x 1.0 um
    box(ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(GATPOLY, 0.9, -0.3, 1.1, 1.6)
    box(GATPOLY, 0.7, 1.4, 1.3, 2.0)
    box(CONT, 0.92, 1.62, 1.08, 1.78)
    # The plate on the gate: 20 x 20 um of Metal1
    box(METAL1, 0.5, 1.4, 20.5, 21.4)

    # The diode: 1 um2 of n-diffusion with a contact and a Metal1 pad
    box(ACTIV, 40.0, 0.0, 41.0, 1.0)
    box(CONT, 40.42, 0.42, 40.58, 0.58)
    box(METAL1, 40.2, 0.2, 40.8, 0.8)
    if variant == "bad":
        # Joined only on Metal2
        box(VIA1, 40.405, 0.405, 40.595, 0.595)
        box(METAL2, 40.2, 0.2, 40.8, 10.8)
        box(METAL2, 10.0, 10.2, 40.8, 10.8)
        box(VIA1, 10.2, 10.405, 10.39, 10.595)
    else:
        # Joined on Metal1
        box(METAL1, 20.0, 0.2, 40.8, 0.8)
        box(METAL1, 20.0, 0.2, 20.5, 2.0)

    layout.write(out)
    print(f"antenna_gds: wrote {out} ({top.name})")


if __name__ == "__main__":
    main()
