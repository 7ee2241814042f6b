r23: the partition's clock tree of small buffers, built from an empty build
===========================================================================

r22's second trial spread the partition's clock current over sg13g2_buf_4 and sg13g2_buf_8
buffers and cleared the VSS hot spot between its SRAM strips, but one net then broke the kit's
antenna rule. Commit 1aa63a2 takes the trial into the flow with a fix for that net, and this run
built both levels from it with one ``make signoff`` in a fresh clone with an empty ``build/``
(8 flow threads, 4 sign-off cores), then took new records.

Changes
-------

* ``flow/cts.tcl``: in the partition the tree builder may use only buf_4 and buf_8 (the root
  stays a buf_16), and clock buffers get two sites of padding on each side instead of one. The
  top is unchanged.
* ``flow/eco.tcl``: after the ECO's antenna rounds, one more ``repair_antennas -ratio_margin 30
  -diode_only`` at both levels, with a detailed route only when it added a diode. In r22 the
  router's own check read 195.82 on Metal3 for the scan-enable net into the clock gates
  (``net6011``), under its limit of 200, while the kit's deck in sign-off read 229.65. Here the
  round gave that net one diode in the partition and added none at the top::

      [INFO GRT-0012] Found 1 antenna violations.
      [INFO GRT-0015] Inserted 1 diodes.
      flow: margin round added 1 diodes

The partition's final database is byte for byte r22's second trial with this fix
(``md5sum``: 0667e72d...), which had restarted from r21's placement, so the flow repeats.

make signoff
------------

Started 23:11, ended 01:11 (2 h 00 min). CI ran beside it for its first 13 minutes.
build/make_signoff/summary.txt::

    fiber_build: passed
    fiber_signoff: SIGNOFF FAIL fiber (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
    demod_build: passed
    demod_signoff: SIGNOFF PASS demod: 32 passed; not applicable: frozen, rebuilt
    own: OWN PASS: own-clock own-flat-timing own-layout own-scan own-power

The partition failed only its record, as expected, since the smaller tree draws less::

    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 26.68, recorded as 28.146 (within 0.563)

Its clock power fell from 5.40 to 3.96 mW and its total from 28.15 to 26.68 mW in sign-off's
BIST window. The top's figures stayed inside its old record. ``signoff run --record`` then
wrote both records in a clean clone of 1aa63a2 over the same build (fiber: SIGNOFF PASS, 30
checks; demod: SIGNOFF PASS, 31 checks), committed as a415c8a and 378f38a.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Notes
   * - partition flow, GDS and views
     - 19 min (1,138 s of stages)
     - CI beside it
   * - partition sign-off
     - 8 min
     - 
   * - top flow and GDS
     - 59 min
     - detailed routing 1,497 s, first ECO round 970 s, second 411 s
   * - top sign-off
     - 18 min
     - with the old record, which held
   * - own checks
     - 16 min
     - 

Release runs
------------

In the same clone, checked out at 378f38a (records only) with the build up to date:

* ``signoff run signoff/fiber.toml --release --out build/signoff/fiber_release -j 4``:
  ``SIGNOFF PASS fiber: 31 passed; not applicable: frozen, rebuilt, levels`` (goals 3 of 3,
  faults 3 of 3, record 18 of 18).
* ``signoff run signoff/demod.toml --release --out build/signoff/demod_release -j 4``:
  ``SIGNOFF PASS demod: 32 passed; not applicable: frozen, rebuilt`` (levels 1 of 1, goals 2 of
  2, faults 7 of 7, record 20 of 20).
* ``make signoff`` again, which found both builds up to date and ran the sign-off and own
  steps::

      fiber_build: passed
      fiber_signoff: SIGNOFF PASS fiber: 31 passed; not applicable: frozen, rebuilt, levels
      demod_build: passed
      demod_signoff: SIGNOFF PASS demod: 32 passed; not applicable: frozen, rebuilt
      own: OWN PASS: own-clock own-flat-timing own-layout own-scan own-power

  It ran from 01:22 to 02:07, beside the release runs, the BIST simulation and r24, and its
  own checks printed the same figures as the first run's.

Before and after, by level and rail
-----------------------------------

Worst static drop in mV and in % of 1.2 V. "Own" is the own power check at the typical corner
on each level's worst run (virus, workload or parallel BIST, final netlists of each run), and
"sign-off" is sign-off's IR check (partition at its own bench's BIST window, top at the parallel
BIST run). The 1.25 times figures are scaled, not solved. The sum through both levels adds the
top's worst drop to the partition's, which bounds the drop seen by any partition's cells,
``u_fiber0`` beside the keep-out included.

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Own, r21
     - Own, r23
     - At 1.25 times, r21 / r23
     - Sign-off, r21
     - Sign-off, r23
   * - fiber, VSS
     - 2.575 mV, 0.215% (virus)
     - 1.437 mV, 0.120% (virus)
     - 0.268% / 0.150%
     - 0.0657%
     - 0.0611%
   * - fiber, VDD
     - 1.234 mV, 0.103% (virus)
     - 1.289 mV, 0.107% (BIST)
     - 0.129% / 0.134%
     - 0.0658%
     - 0.0743%
   * - demod, VDD
     - 6.091 mV, 0.508% (virus)
     - 7.526 mV, 0.627% (BIST)
     - 0.635% / 0.784%
     - 0.563%
     - 0.585%
   * - demod, VSS
     - 4.337 mV, 0.361% (BIST)
     - 6.416 mV, 0.535% (BIST)
     - 0.452% / 0.668%
     - 0.522%
     - 0.514%
   * - both levels, VDD
     - 0.610%
     - 0.735%
     - 0.763% / 0.918%
     - 
     - 
   * - both levels, VSS
     - 0.576%
     - 0.654%
     - 0.720% / 0.818%
     - 
     - 

Every figure is inside its share (0.5% for the partition, 1.1% for the top, 2% through both
levels at 1.25 times). In the partition the band's hot spot is gone. Its worst VSS tile moved
from ``_28643_`` (392.3, 256.8) between the SRAM strips to (171.4, 98.3), and fell by 44%. The
five buffers that stood within 16 um of the old spot are now buf_8.

At the top the drop rose, although the top draws less (107.9 against 113.6 mW in the BIST run).
Nothing in the top's flow changed, but it was rebuilt on the new partition views, and its own
tree of buf_16 buffers landed differently. Both of its worst tiles sit on such buffers::

    VDD 7.526 mV at (1844.2, 619.9): clkbuf_4_9_0 and clkbuf_leaf_75 (sg13g2_buf_16), stacked
        in one column at x = 1853.5 um beside dec_b, 10 to 16 um away
    VSS 6.416 mV at (2486.2, 449.8): clkbuf_leaf_268 (sg13g2_buf_16) 2 um from it, at the
        core's east edge, with clkload126 beside it

The maps show the same broad slope from the taps in both runs. The rise is in single tiles
under those buffers. This is the top's share of the same cause that the partition had, so the
same change at the top is the next step (run r24).

Timing, worst setup and hold slack in ns of sign-off's slack check, by mode and corner, from the
two runs' report.json files (``scripts/records/slack_table.py``). Partition:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, r21
     - Setup, r23
     - Hold, r21
     - Hold, r23
   * - func
     - slow_1p08V_125C
     - +0.146
     - +0.182
     - +0.127
     - +0.195
   * - func
     - typ_1p20V_25C
     - +1.369
     - +1.586
     - +0.086
     - +0.115
   * - func
     - fast_1p32V_m40C
     - +1.934
     - +2.059
     - +0.054
     - +0.054
   * - shift
     - slow_1p08V_125C
     - +13.368
     - +13.750
     - +0.127
     - +0.194
   * - shift
     - typ_1p20V_25C
     - +14.369
     - +14.586
     - +0.086
     - +0.115
   * - shift
     - fast_1p32V_m40C
     - +14.934
     - +15.059
     - +0.054
     - +0.054
   * - bist
     - slow_1p08V_125C
     - +0.146
     - +0.182
     - +0.127
     - +0.195
   * - bist
     - typ_1p20V_25C
     - +1.369
     - +1.586
     - +0.086
     - +0.115
   * - bist
     - fast_1p32V_m40C
     - +1.934
     - +2.059
     - +0.054
     - +0.054

Top:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, r21
     - Setup, r23
     - Hold, r21
     - Hold, r23
   * - func
     - slow_1p08V_125C
     - +0.175
     - +0.213
     - +0.150
     - +0.198
   * - func
     - typ_1p20V_25C
     - +1.657
     - +1.638
     - +0.093
     - +0.128
   * - func
     - fast_1p32V_m40C
     - +2.457
     - +2.445
     - +0.055
     - +0.079
   * - shift
     - slow_1p08V_125C
     - +10.831
     - +10.854
     - +0.150
     - +0.198
   * - shift
     - typ_1p20V_25C
     - +11.319
     - +11.294
     - +0.093
     - +0.128
   * - shift
     - fast_1p32V_m40C
     - +11.556
     - +11.542
     - +0.055
     - +0.079
   * - bist
     - slow_1p08V_125C
     - +0.175
     - +0.213
     - +0.150
     - +0.198
   * - bist
     - typ_1p20V_25C
     - +1.657
     - +1.638
     - +0.093
     - +0.128
   * - bist
     - fast_1p32V_m40C
     - +2.457
     - +2.445
     - +0.055
     - +0.079

The own checks on the same build::

    clock: func   slow   core_clk       7873      2.605  0.523
    clock: func   fast   core_clk       7873      1.210  0.300
    clock: func   slow      0.895   1.631            1.078     2.514    0.051/0.595      13731  liberty
    flat timing: func   slow        0.182      0.000     0.195     0.000
    flat timing: func   fast        2.457      0.000     0.050     0.000

Setup gained 36 ps in the partition and 38 ps at the top. Skew over all registers fell from
0.562 to 0.523 ns (slow) and from 0.346 to 0.300 ns (fast). Insertion rose from 2.562 to
2.605 ns, as the partition's tree is 0.12 ns longer inside (1.631 against 1.512 ns). The
top's port skew fell from 0.231 to 0.154 ns. Nothing was lost in any mode or corner.

Maps
----

Drawn by ``scripts/signoff/ir_map.py`` from the own power check's voltage files of r21 and r23,
each pair on one colour scale (partition at its virus run, top at the BIST run).

.. image:: images/ir_r23_fiber_VSS_before.png
.. image:: images/ir_r23_fiber_VSS_after.png
.. image:: images/ir_r23_fiber_VDD_before.png
.. image:: images/ir_r23_fiber_VDD_after.png
.. image:: images/ir_r23_demod_VDD_before.png
.. image:: images/ir_r23_demod_VDD_after.png
.. image:: images/ir_r23_demod_VSS_before.png
.. image:: images/ir_r23_demod_VSS_after.png

Hand-off on the same build
--------------------------

* ``make views`` (at 1aa63a2): ``VIEW SDC PASS: 6 files stand alone``.
* ``make views-compare`` and ``make port-arrivals`` (at 1aa63a2): the top's slow Liberty view
  within 8 ps of the flat netlists under its own conditions; doc/integration.rst gives the
  tables.
* ``make bist-netlist`` (at 378f38a, SDF from the platform's cell Liberty since 6995c75)::

      BIST PASS: 43 cases, bist_en high for 10568 core cycles

  The fault-free run ran at both corners with SDF, and four fault cases with the slow or fast
  SDF. The other 37 cases ran without delays.
* ``make activity`` (at ab5e3f6): ``ACTIVITY PASS`` at both levels; the BIST runs draw most
  (26.21 mW in the partition, 107.92 mW at the top). Its SAIF files replace r21's in
  runs/activity.

Found on the same build
-----------------------

* ``make antenna-strict`` (the stricter deck, not part of make signoff) passes the partition
  and fails the top: 20 items, four gates inside the output buffer's SRAM near its address
  pins (x = 2255.3 um), on two nets at ratios of 206.3 and 208.6 against 200 (Metal1 to
  Metal3 summed, no diode). The kit's deck in sign-off passes them. The SRAM's LEF carries no
  gate area, so the router's check cannot see these gates. r21's routing happened to stay
  below the limit.
* The partition's ``scan_en`` to the clock gates' SCE pins, which no sign-off mode times
  (``scan_en`` is held by case analysis in each), reads -0.914 ns at the functional period
  under the flow's own constraints, where r21 read +0.241 ns. The final stage ends on a
  sg13g2_buf_1 (``fanout6016``) driving 205 fF. The top's ECO works on the same path
  (``u_fiber0/scan_en``, -0.374 ns with its margin) and cannot reach inside the partition.
* The partition's VDD worst stays at the delay buffers beside ``u_state_a`` (four sg13g2_buf_16
  ``delaybuf_*_core_clk`` at x = 1200 to 1230 um, where r21 had three), 0.05 mV higher at the
  virus run.

Not run
-------

The 1.25 times drops were scaled, not solved. The top's early IR at the clock tree stage was
tried as a quick judge of a top tree change and dropped, because with a flat activity of 0.5 its
worst tiles lie elsewhere than those of the BIST run.
