r28: the top's antennas repaired after routing, from the stricter deck's report
===============================================================================

The stricter antenna deck failed r26's top on six nets (52 items, cumulative ratios 200.2 to
237.6, no diode), and r27 showed that diodes placed before routing only move such failures to
other nets. The router's check cannot see them, because it credits the driver's diffusion to
every gate of the net. So the repair now works from the deck's own report on the routed top.

Change
------

A new top stage, ``14_antenna`` (``flow/demod/antenna_strict.tcl``), runs after the second ECO
round. It reads ``eco2``, which is ``flow/finish.tcl`` run on ``13_eco`` as for ``eco1``, so
that the stage starts with the ECO's scaled extraction and reports the flow's setup and hold
before and after. Each round then:

1. writes the DEF, streams it with ``flow/gds.py`` and the gds rule's LEF and GDS lists, and
   runs ``scripts/signoff/antenna_strict.py`` with its new ``--items`` table (rule, marker box
   in the top frame, cumulative ratio and each metal layer's own ratio). The stage stops if the
   deck does not end in a pass or in a report that was read whole;
2. finds the instance under each flagged gate. Gates of one instance with one ratio are one
   net. Its pin is one of the instance's inputs within 2 um of the nearest, the one whose net
   best matches the deck's per-layer ratios from Metal3 up against the partial ratios of
   ``check_antennas -net -verbose``. A gate inside a partition is looked up in the
   partition's own final database and maps to the partition pin on its net;
3. places an sg13g2_antennanp beside the cell, or 3 um outside the macro edge nearest the pin,
   legalises it with every other cell locked, destroys the wires of the nets that got one,
   reroutes them incrementally, fills and runs ``global_connect``;
4. goes back to 1, at most three repairs, with a ``flow:`` line for each round's item count.
   Items left after the last round are printed and stay for ``make antenna-strict`` to fail.

``make demod-final`` now runs ``eco2``, ``14_antenna`` and then ``final`` from ``14_antenna``.
``antenna-strict`` is one of the checks of ``make own``.

The pin match matters at the SRAMs. The address and BIST address pins of a column lie about
39 um below the flagged gates, all four at the same distance to within 0.05 um, so the nearest
pin is a guess. The deck's per-layer ratios match the router's partial ratios exactly on the top's own
metal (for ``A_BIST_ADDR[6]`` of u_ratio, Metal3 126.85 in both), which settles it. A first
try that took the highest cumulative ratio of the router picked outbuf's ``A_WEN`` (1010.06),
whose net the stricter deck passes.

Run
---

On a copy of r26's build. ``eco2`` was made by hand with the stage's command (44 s). The stage
first ran on 4 threads through a wrapper in /tmp whose round 0 read the items of the deck's run
on r26's ``final.gds``, the same routing as ``eco2`` since both are finished from ``13_eco``
(947 s). It then ran from ``make build/demod/14_antenna.odb FLOW_THREADS=2 ANTENNA_THREADS=2``
as written, with its own round 0 (1852 s: the deck's rounds 709 and 655 s, DEF and GDS
included, and 2 min 43 s of detailed routing). Both runs wrote the same database, byte for
byte (``md5sum`` 68da0e3a...). ``make demod-final demod-gds FLOW_THREADS=2`` then built the
final database, its timing and the GDS from it (1 min 59 s).

Round 0 mapped the 12 flagged gates to six pins::

    flow: timing before the antenna repair
    flow: slow setup WNS  -0.321 ns TNS     -6.89 ns, hold WNS   0.253 ns TNS      0.00 ns
    flow: antenna round 0: 52 items of the stricter deck (709 s)
    flow: antenna round 0: gates at (2324.00, 1008.96) (2324.00, 1010.77) (ratio 237.627582773)
      on u_result_path.u_ratio.u_macro/A_BIST_ADDR[7], net net6528 (match 0.00, router's ratio 332.59)
    ...
    flow: antenna_strict_0_1 at (2323.68, 948.78) beside u_result_path.u_ratio.u_macro/A_BIST_ADDR[6]
    ANTENNA PASS: demod: no item in 18 rules of the stricter deck
    flow: antenna round 1: 0 items of the stricter deck (655 s)
    flow: antenna repair: 0 routing violations in the last reroute
    flow: antenna repair: 6 diodes on 6 nets: net6528 net6531 net7785 net6588 net6583 _13899_
    flow: timing after the antenna repair
    flow: slow setup WNS  -0.321 ns TNS     -6.88 ns, hold WNS   0.254 ns TNS      0.00 ns

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
     - Deck ratio
     - Diode at (um)
   * - u_ratio ``A_BIST_ADDR[7]``
     - net6528
     - 237.6
     - (2322.24, 948.78)
   * - u_ratio ``A_BIST_ADDR[6]``
     - net6531
     - 213.6
     - (2323.68, 948.78)
   * - outbuf ``A_ADDR[4]``
     - net7785
     - 211.5
     - (2257.92, 321.30)
   * - dec_b ``A_DIN[12]``
     - net6588
     - 203.7
     - (2001.12, 487.62)
   * - dec_b ``A_DIN[17]``
     - net6583
     - 200.3
     - (2062.08, 483.84)
   * - place5662 ``A``
     - _13899_
     - 200.2
     - (1855.68, 687.96)

One of the six is not an SRAM input. The gate at (1858.99, 689.11) is the buffer place5662
just west of dec_a, so r26's record was wrong to put all six nets inside the SRAMs. The
legaliser moved the SRAM diodes up to 25.4 um from their spots, because the rows beside the
macros are cut and taken, and they still cleared their gates in one round. The reroute of the
six nets took 2 min 43 s of detailed routing and ended with no violation.

On the new final GDS, ``make antenna-strict ANTENNA_THREADS=2`` (12 min 41 s after the first
run, 13 min 17 s after the run from make)::

    ANTENNA PASS: fiber: no item in 18 rules of the stricter deck
    ANTENNA PASS: demod: no item in 18 rules of the stricter deck
    ANTENNA PASS: fiber and demod

``signoff run signoff/demod.toml --only antenna,drc --out build/signoff/demod_ant -j 2``::

    PASS  antenna      1 of 1 items passed, 22 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of fiber

The drc check of that run was stopped unfinished after 1 h 54 min, in the kit's maximal deck
(single-threaded with -j 2), so it gave no verdict. Its
``wells`` and ``front`` decks finished with no marker. The ``back`` deck's report holds 12,288
``metal1_pin_Offgrid`` markers, all on Metal1 pin shapes of the kit's bit-line driver cells
(RM_IHPSG13_1P_BLDRV) in the partitions' SRAMs, which neither the partition nor this stage
changed. The GDS that sign-off assembled for this run keeps 193 cells, while r26's held 50 and
had no such shape, so the difference lies in how the check built its input, not in the
routing. Whether the check counts these markers is not known from this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - r28
   * - Stricter deck, top
     - 52 items on 6 nets
     - 0 (in the stage's round 1 and ``make antenna-strict``)
   * - Stricter deck, partition
     - pass
     - pass (``make antenna-strict``)
   * - Flow's view in the stage, slow (setup / hold)
     - -0.321 / +0.253 ns
     - -0.321 / +0.254 ns
   * - Flow's view in the stage, fast (setup / hold)
     - +2.339 / +0.099 ns
     - +2.339 / +0.099 ns
   * - Final timing, func slow (setup / hold)
     - +0.326 / +0.236 ns
     - +0.327 / +0.237 ns
   * - Final timing, shift fast hold
     - +0.084 ns
     - +0.083 ns
   * - Router's violations after the reroute
     - 0
     - 0
   * - sign-off's antenna check (kit deck)
     - pass
     - pass
   * - sign-off's drc check
     - pass
     - stopped unfinished (see above)

The flow's view inside the stage reads the flow's constraints on the ECO's extraction scaled
by 1.12, as ``flow/eco.tcl`` does. Its negative setup is that view's, and the same before and
after. The final timing rows are the flow's ``final_timing.txt``.

Not run
-------

Only one repair round was needed, so the later rounds and the fall-back to a gate's next pin
have not run on a real report. No gate inside a partition was flagged. Its lookup in the
partition's database was tried only on a port's own load (``u_fiber1/adc_data[0]`` and four
more came back right). Sign-off as a whole, the other own checks and the views were not run on
this build.
