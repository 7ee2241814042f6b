r35: revision 2's cones in release 1.3's top
=============================================

Revision 2 (eco/revision2.patch) changes three things in the top: a 16-bit count at 0x004, the
identification at 0x000 and the TAP's IDCODE. We synthesised the patched copy with release
1.3's settings (``make eco-synth``) and compared it with release 1.3's netlist by simulation
(eco/cones.py, 4,096 random patterns at every register, macro and port of the same name, and a
check for cones that read a register that only one netlist has)::

    cones: 34 registers changed (16 new), 0 removed; their cones hold 411 cells

The changed registers are the 16 flops of ``dropped_words``, ``read_hold[15:0]`` of the
register block and ``data_shift[28]`` and ``data_shift[29]`` of the TAP. Synthesis restructures
far more than that: 1,407 registers have cones that differ in structure, and simulation shows
that only these 34 differ in function. The resynthesised cones hold 411 gates and 16 flops, so
the ECO may add at most 854 cells.

All runs below start from a copy of r33's routed top (the release build of e5cd799), on 8 flow
threads, and were judged at detailed routing. Net counts are nets of the top whose wire differs
from r33's in length or segment count, plus new and removed nets; the release top has 26,661
nets, so the target of 2% allows 533.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Patch
     - Cells added, removed
     - Nets new, removed, changed
     - Result
   * - a
     - the 411 cone gates and 16 flops as synthesised, every changed net routed again
     - 427, 144
     - 427, 144, 529 (sign-off's ``nets_rerouted`` 1,128)
     - routed after the TopMetal1 fix below; setup -2.702 ns at the first extraction
   * - b
     - nets proved equal to release nets taken from the database, buffer-tree taps, leaf
       drivers for reset and scan enable, no cells in the partition channels
     - 244, 98
     - 242, 98, 423
     - 763 nets; setup -2.260 ns
   * - c
     - b with inverted matches, rectification of 7 of the 18 release registers, fanout splits
     - 229, 54
     - 229, 54, 449 (165 with changed pins, 284 moved by the router)
     - 732 nets

Run a's first detailed route stopped converging at 542 shorts on TopMetal1::

    [INFO DRT-0199]   Number of violations = 573.
    Short                4      5      6      2    542

The incremental global route had laid the partitions' read-data nets (``cfg_rdata``), whose pins
gained loads, across the column's TopMetal1 straps. A lower top layer stopped the router on the
old nets' guides (``DRT-0155``), so eco/patch.tcl gives TopMetal1 no global-route capacity
instead. The first extraction then showed why copying the cones was not enough: the partition's
pin drove the whole new net to the column::

    5.238    6.242 ^ u_fiber1/cfg_rdata[12] (fiber)          0.917 pF, 5.770 ns slew
    3.619    9.860 v eco_41327/Y (sg13g2_a22oi_1)
    -2.702   slack (VIOLATED)

and the reset taken at its root net put 2.088 ns of slew on the root's ``o21ai_1``.

Run b keeps the release's logic where it is the same. A net of the cones whose patterns match
a net of release 1.3 is proved equal by z3 over the same stopping points, and the cone stops
there (146 nets proved, 17 candidates refuted). A new cell reads a release signal on the
nearest net of that signal's buffer tree, and the reset and scan enable of the new flops come
from leaf buffers. That left the read select ``_35087_`` (a ``nor3_1``) with 19 pins at 2.3 ns
of slew (setup -2.260 ns), which the fanout splits of run c answer with a ``buf_4`` beside the
new loads of any release net past 8 pins.

Run c rectifies the release's own registers: where the new next state of ``read_hold[k]`` or
``data_shift[k]`` differs from the old one only under a condition that the new netlist holds as
a net, and equals a register or a constant there, the register takes a ``mux2`` of its old next
state and that value, and the release's read multiplexer stays in use::

    cones: 159 nets proved equal to nets of the release or their inverse (27 candidates refuted), 23 buffers passed through, 208 cells to add, 3 of them inverters of release nets
    cones: 7 registers of the release rectified with a mux on their old next state

Of run c's 732 nets, 284 are wires that the detailed router moved next to the new ones while it
repaired violations; the patch itself changes 448. The next attempt, which holds those wires,
is in r36.

Not judged here: timing after repair, antennas and the sign-off checks, which r36 runs on the
final ECO.
