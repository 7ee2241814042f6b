r37: revision 2's ECO rectified gate by gate
===========================================

r36 left the ECO with four sign-off misses (runs/r36_revision2_eco.rst): setup -0.208 ns at the
slow corner, two new gates over the fanout limit, 849 nets routed again against 533, and no
record. 973e394 changes the patch at their causes, and the build of its scripts on release
1.3's routed top (the same start database as r36, ``build/demod/final.odb`` of the release
build) signs off every item but the record.

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - Miss in r36
     - Cause
     - Change (973e394)
   * - setup -0.208 ns, ``access_address[9]`` to ``read_hold[2]``
     - release 1.3's read path, +0.913 ns in the release at sign-off's slow parasitics, now
       ended in the rectifying ``mux2`` (``A0`` to ``X``, 0.382 ns) placed by the mean of its
       pins, which put 29 fF of new wire after the release's ``_40284_`` (0.426 ns where it
       took 0.164 ns)
     - eco/cones.py rectifies with an ``a21o``, ``(cover & value) | old``, wherever z3 proves
       the old next state 0 under the cover, so the release's path enters the fast ``B1``
       input; eco/patch.tcl puts each rectifying gate on its register's place before
       legalisation, so the release's wire keeps its length
   * - fanout: ``eco_41298/Y`` and ``eco_41302/Y`` drive 10 pins
     - synthesis has no fanout repair, and the patch split only release nets
     - every new net past 8 loads drives them through ``buf_2`` buffers, one to each group of
       up to 8 loads in order of place
   * - 849 nets routed again: 296 new, 54 removed, 163 with changed pins, 336 moved by the
       router (counted from the frozen check's DEFs of r36)
     - 11 of the 16 ``read_hold`` bits took their whole new read multiplexer (the search
       found a single-net cover for 7 registers only), which also swept 54 release gates; 69
       release nets fed new pins through a split buffer each, one new net and one changed net
       apiece
     - a cover may also be the AND of two nets of the new cone, which costs one ``and2`` that
       every register with that cover shares: all 18 changed release registers (16
       ``read_hold`` bits and the TAP's ``data_shift[28]`` and ``[29]``) are now rectified,
       14 of them by ``a21o``, so the release's read logic stays in use and nothing is swept.
       A release net takes its new pins directly when the driver stays within 8 loads and the
       new pins lie within 40 um of it; only 4 nets are split

eco/cones.py on the same netlists now reports::

    cones: 34 registers changed (16 new), 0 removed; their cones hold 411 cells
    cones: 159 nets proved equal to nets of the release or their inverse (27 candidates refuted), 22 buffers passed through, 133 cells to add, 4 of them inverters of release nets
    cones: 18 registers of the release rectified on their old next state, 2 covers of two nets
    cones: rectified u_reg_block.read_hold[2] by a21o, cover 22772&22711, value 18945

The 133 gates are the dropped-word count's next state (with the write decode of 0x004), the two
covers and their cones, the 18 rectifying gates and the new ``local_rdata`` bits 0 and 1 that
the two ``mux2`` of ``read_hold[0]`` and ``[1]`` select (identification and 0x004 both change
those bits). The resynthesised cones themselves hold 411 gates and 16 flops, so the ECO's
``cells_added`` target is 2 x 427 = 854.

The ECO build
-------------

``make eco-final eco-gds`` with the scripts of 973e394 (the only difference of the build from
that commit is the frozen list's comment, which no stage reads), on 8 flow threads, beside
another 8-thread build, from 05:45 to 06:03:

.. list-table::
   :header-rows: 1

   * - Stage
     - What it did
     - Time
   * - eco_patch (eco/patch.tcl)
     - 133 gates, 16 scan flops, 2 ties; swept nothing (every release gate keeps a load); 9
       cone inputs moved to nearer nets of their signal's buffer tree; 4 release nets split
       (``_10015_``, ``_10020_``, ``_13842_``, ``overflow_event``), 10 taken directly;
       ``eco_net_cover_1`` (14 loads) through 2 buffers; the new flops on 10 clock leaves, 7
       scan-enable and 11 reset nets of the register block and in chain 16 ahead of
       ``read_hold[11]``; 225 nets new or with changed pins routed, 0 violations after 7 min
     - 525 s
   * - eco_routed (flow/finish.tcl)
     - extraction
     - 47 s
   * - eco_repair (eco/repair.tcl)
     - on the extraction scaled as sign-off scales it: slow setup +0.284 ns, fast hold
       +0.057 ns, one endpoint under the 0.3 ns margin (the release's own), so no cell changed
       and no net was routed again
     - 42 s
   * - eco_fill (eco/fill.tcl)
     - 5 diodes beside gate pins over the router's antenna rule in round 0, none left in
       round 1; fill
     - 179 s
   * - final, gds
     - database, DEF, netlist, extraction, GDS
     - 52 s

That is 845 s (14 min) from the release database to the GDS, against 28 min in r36 and the
target of one hour. The flow's own timing of the final database (unscaled extraction) reads
func slow +0.284 ns, shift slow +2.319 ns, hold at the fast corner +0.057 ns (func) and
+0.062 ns (shift).

Picture: runs/images/demod_route_r37.png (2000 pixels) and demod_route_r37_small.png (800).

Sign-off
--------

``signoff run signoff/demod_eco.toml --out build/signoff/demod_eco_r37 -j 6`` (06:03 to 06:28,
on the tree of 973e394 with r36's pending rows) gave::

    SIGNOFF FAIL demod_eco (not signed off): 29 passed; failed: slack, electrical, goals; open: record; not applicable: rebuilt

Each failure was a pending row of r36 under which nothing failed any more::

    fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row demod_eco:slack:setup/*/slow_1p08V_125C: remove the row
    fail pending/fanout/*: nothing fails under the pending row demod_eco:electrical:fanout/*: remove the row
    fail pending/setup_slack_*_slow_1p08V_125C_ns: nothing fails under the pending row ...: remove the row
    fail pending/nets_rerouted: nothing fails under the pending row demod_eco:goals:nets_rerouted: remove the row

and the record was open for want of a row in runs/signoff.csv. Every other check passed:
equiv, rtl, frozen (ports, pins, pin order, outline, placement and clock tree, with only the new
flops under ``except``), bench (16 runs), gatesim (22), coverage, mutants, faults, DRC, LVS,
antenna, routing, grid, power (109.45 mW) and IR.

.. list-table::
   :header-rows: 1

   * - Figure
     - r36
     - r37
     - Target
   * - setup, func and bist, slow
     - -0.208 ns
     - +0.285 ns
     - at least +0.213 ns
   * - setup, shift, slow
     - +2.223 ns
     - +2.263 ns
     - met
   * - hold (worst: shift, fast)
     - +0.057 ns
     - +0.057 ns
     - met
   * - cells_added / removed / resized / moved
     - 296 / 54 / 0 / 0
     - 157 / 0 / 0 / 0
     - at most 854 added, 0 moved
   * - nets_rerouted
     - 849
     - 444
     - at most 533
   * - fanout over 8
     - 2 gates
     - none
     - none
   * - ECO stages
     - about 28 min
     - 14 min
     - under 1 hour

By the frozen check's DEFs, the 444 are 157 new nets, 70 release nets whose pins changed and 218
release nets that the detailed router moved next to them (336 in r36); none was removed.

Worst paths
-----------

Before (r36), func slow::

    fail setup/func/slow_1p08V_125C: -0.20767 ns (at least 0), u_reg_block.access_address[9]$_DFFE_PN0P_/Q to u_reg_block.read_hold[2]$_DFFE_PP_/D

After (r37), the top's worst setup path at the slow corner is release 1.3's own, +0.285 ns
(+0.284 ns in r33). OpenSTA on the ECO's final database with its extraction scaled by 1.12 (the
flow's own session, not sign-off) gives the 16 ``read_hold`` endpoints +0.563 to +0.835 ns,
against +0.812 to +1.061 ns on release 1.3's database: the ``a21o`` costs them about 0.25 ns. The
read path of r36's miss, into ``read_hold[2]``, reads +0.711 ns (+0.913 ns in the release); the
``dropped_words`` flops read +1.157 ns and more.

Record
------

After d84c48b dropped the pending rows, ``signoff run signoff/demod_eco.toml --record --out
build/signoff/demod_eco_record -j 6`` on the same build (06:29 to 06:57) gave::

    SIGNOFF PASS demod_eco: 32 passed; not applicable: rebuilt, record

and wrote the configuration's 18 figures to runs/signoff.csv, committed at d2ba852.

Own checks (``make eco-own``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock
     - CLOCK PASS: ``core_clk`` insertion 2.708 ns, skew 0.534 ns (slow), 7,889 registers in
       func; 1.010 ns to the partition pins and 1.656 ns inside
   * - flat timing
     - FLAT TIMING PASS: setup +0.142 ns (func and bist, slow; the partition's own path), hold
       +0.042 ns (fast)
   * - layout
     - LAYOUT PASS and LAYOUT GDS PASS: keep-out clear, channels 29.76 to 29.82 um
   * - scan
     - SCAN PASS: 20 chains of the top shifted; chain 16 holds 616 flops, the new ones ahead of
       ``u_reg_block.read_hold[11]``
   * - power and IR
     - POWER PASS: through both levels 0.682% VDD and 0.407% VSS at the worst runs, 0.852% and
       0.508% at 1.25 times virus power (at most 2%)

Revision 2's netlist and views
------------------------------

* ``make eco-bist`` (the memory BIST through the TAP on the ECO's final netlist with SDF at the
  slow and fast corners, revision 2's netlist bench, which also shifts out IDCODE 0x2DE30001),
  on 3 threads from 06:08 to 06:59: ``BIST PASS: 43 cases, bist_en high for 10568 core
  cycles``.
* ``make eco-activity`` (07:09 to 07:27): ``ACTIVITY PASS: demod, SAIF of virus, workload, bist
  in build/activity_eco/demod; the bist run draws most, 102.33 mW``.
* ``make eco-views-compare`` (eco-views, then views-compare and port-arrivals in the ECO's root
  against this build's sign-off run): VIEW SDC PASS; the LEF is byte for byte release 1.3's;
  ``core_clk`` loads 152.6 fF at the slow corner (152.2 fF in release 1.3). Every Liberty arc
  compared is within 6 ps of flat timing under the view's conditions (``adc3_data[10]`` setup,
  slow: view 0.521 ns, flat 0.527 ns) and within 2 ps of release 1.3's view; the clock reaches
  the sample-bus registers at 2.262 to 2.316 ns (slow), the phase-stream registers at 2.341 to
  2.516 ns.

The stricter antenna deck then passed on the partition's GDS and the ECO's (``ANTENNA PASS:
fiber and demod``), and ``make eco-own`` ended::

    OWN PASS: own-clock own-flat-timing own-layout own-scan own-power antenna-strict
    ECO CHECKS PASS: stage time and the frozen table's list
