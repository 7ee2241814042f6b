r26: release 1.2, the top's clock tree of small buffers, built from an empty build
===================================================================================

r23 cleared the partition's hot spot, but the top's own drop rose, under its own sg13g2_buf_16
clock buffers beside dec_b and at the core's east edge. r24 gave the top the partition's tree
settings and cut its drop by a third at a cost of 0.13 ns of setup. r25 kept buf_16 in the
trunk to win that back, and did not (runs/r25_leaf_buffer_trials.rst): the top's worst few
paths lie within about 0.1 ns of each other and trade places with every tree. Commit 75fa517
therefore takes r24's settings into the flow, the same at both levels, and this run built both
levels from it with one ``make signoff`` in a fresh clone with an empty ``build/`` (8 flow
threads, 4 sign-off cores).

Change
------

``flow/cts.tcl``: the tree builder may use only buf_4 and buf_8 at both levels (the root stays
a buf_16), and clock buffers get two sites of padding on each side at both levels. Before, the
top used buf_4, buf_8 and buf_16 with one site of padding, and the tree builder took buf_16 for
every trunk and leaf buffer (367 leaves, 50 trunk buffers).

The run repeats earlier builds exactly. The partition's final database is r23's
(``md5sum`` 0667e72d...), and so is the top's placed database (744418c0...). From the clock
tree on, the top repeats r24, whose trial had restarted from r23's placement on the same 8
threads: the routed and final databases are byte for byte r24's (final.odb 19dc21ae...).

make signoff
------------

Started 05:53, ended 07:55 (2 h 02 min), exit status 2 from the record.
build/make_signoff/summary.txt::

    fiber_build: passed
    fiber_signoff: SIGNOFF PASS fiber: 31 passed; not applicable: frozen, rebuilt, levels
    demod_build: passed
    demod_signoff: SIGNOFF FAIL demod (not signed off): 31 passed; failed: record; not applicable: frozen, rebuilt
    own: OWN PASS: own-clock own-flat-timing own-layout own-scan own-power

The top failed only its record, as expected, since its smaller tree draws less and takes less
area::

    FAIL  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 3.9269e+05, recorded as 4.0134e+05 (within 8.03e+03)
            fail power_mw: 109.42, recorded as 114.55 (within 2.29)

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Notes
   * - partition flow, GDS and views
     - 20 min
     - own power checks of r25 beside it
   * - partition sign-off
     - 9 min
     - its record of release 1.1 held
   * - top flow and GDS
     - 58 min
     - detailed routing 1,899 s, first ECO round 659 s, second 346 s
   * - top sign-off
     - 19 min
     - views, activity and the BIST simulation beside it from 07:32
   * - own checks
     - 16 min
     - the BIST simulation and the record run beside them

``signoff run signoff/demod.toml --record`` then wrote the top's record in a clean clone of
75fa517 over the same build (SIGNOFF PASS, 31 checks, 07:48 to 08:09), committed as 72f5c26.
The partition's record of release 1.1 stands.

Release runs
------------

In the same clone, checked out at 944bcbb (the record, and a fix to the stricter antenna
script that make signoff does not run), with the build unchanged:

* ``signoff run signoff/fiber.toml --release --out build/signoff/fiber_release -j 4``:
  ``SIGNOFF PASS fiber: 31 passed; not applicable: frozen, rebuilt, levels`` (goals 3 of 3,
  faults 3 of 3, record 18 of 18).
* ``signoff run signoff/demod.toml --release --out build/signoff/demod_release -j 4``:
  ``SIGNOFF PASS demod: 32 passed; not applicable: frozen, rebuilt`` (levels 1 of 1, goals 2 of
  2, faults 7 of 7, record 20 of 20).

Both ran from 08:13, beside the BIST simulation and the stricter antenna deck. The tag
``release-1.2`` is on 944bcbb. make signoff was not run again at 944bcbb.

Before and after, by level and rail
-----------------------------------

Worst static drop in mV and in % of 1.2 V, as in r23's record. "Own" is the own power check at
the typical corner on each level's worst run, "sign-off" is sign-off's IR check (partition at
its own bench's BIST window, top at the parallel BIST run). The 1.25 times figures are scaled,
not solved. The sum through both levels adds the top's worst drop to the partition's, which
bounds the drop seen by any partition's cells, ``u_fiber0`` beside the keep-out included. The
partition is unchanged, so its rows repeat r23.

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Own, r23
     - Own, r26
     - At 1.25 times, r23 / r26
     - Sign-off, r23
     - Sign-off, r26
   * - fiber, VSS
     - 1.437 mV, 0.120% (virus)
     - 1.437 mV, 0.120% (virus)
     - 0.150% / 0.150%
     - 0.0611%
     - 0.0611%
   * - fiber, VDD
     - 1.289 mV, 0.107% (BIST)
     - 1.289 mV, 0.107% (BIST)
     - 0.134% / 0.134%
     - 0.0743%
     - 0.0743%
   * - demod, VDD
     - 7.526 mV, 0.627% (BIST)
     - 5.227 mV, 0.436% (BIST)
     - 0.784% / 0.545%
     - 0.585%
     - 0.511%
   * - demod, VSS
     - 6.416 mV, 0.535% (BIST)
     - 4.562 mV, 0.380% (BIST)
     - 0.668% / 0.475%
     - 0.514%
     - 0.476%
   * - both levels, VDD
     - 0.735%
     - 0.543%
     - 0.918% / 0.679%
     - 
     - 
   * - both levels, VSS
     - 0.654%
     - 0.500%
     - 0.818% / 0.625%
     - 
     - 

The top's drop is now below release 1.0's (0.508% VDD, 0.361% VSS at r21's worst runs) on VDD
and 0.02 points above it on VSS. Its worst tiles moved off the clock buffer column::

    own       VDD 5.227 mV at (1857.3, 665.0)    r23: 7.526 mV at (1844.2, 619.9)
              VSS 4.562 mV at (1648.8, 449.8)    r23: 6.416 mV at (2486.2, 449.8)
    sign-off  VDD 6.13 mV at hold8158 (1850.12, 619.604)
              VSS 5.71 mV at place6144 (1770.68, 631.472)

The buffers that stood at r23's spots (``clkbuf_4_9_0``, ``clkbuf_leaf_75`` and
``clkbuf_leaf_268``) are buf_8 at the same places. The top's clock network draws 26.9 mW in
the own BIST run against 32.0 mW in r23, and the whole block 102.8 mW against 107.9 mW. The
strap-and-via half of the hot-spot work is unchanged: the top's grid already carries the
dense TopMetal1 straps over the SRAMs and the pair at the east edge.

Timing, worst setup and hold slack in ns of sign-off's slack check, by mode and corner, from the
two runs' report.json files (``scripts/records/slack_table.py``). The partition's nine rows are
r23's to the picosecond. Top:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, r23
     - Setup, r26
     - Hold, r23
     - Hold, r26
   * - func
     - slow_1p08V_125C
     - +0.213
     - +0.086
     - +0.198
     - +0.253
   * - func
     - typ_1p20V_25C
     - +1.638
     - +1.661
     - +0.128
     - +0.160
   * - func
     - fast_1p32V_m40C
     - +2.445
     - +2.406
     - +0.079
     - +0.099
   * - shift
     - slow_1p08V_125C
     - +10.854
     - +10.877
     - +0.198
     - +0.253
   * - shift
     - typ_1p20V_25C
     - +11.294
     - +11.306
     - +0.128
     - +0.150
   * - shift
     - fast_1p32V_m40C
     - +11.542
     - +11.549
     - +0.079
     - +0.091
   * - bist
     - slow_1p08V_125C
     - +0.213
     - +0.086
     - +0.198
     - +0.253
   * - bist
     - typ_1p20V_25C
     - +1.638
     - +1.661
     - +0.128
     - +0.160
   * - bist
     - fast_1p32V_m40C
     - +2.445
     - +2.406
     - +0.079
     - +0.099

Setup at the slow corner fell from +0.213 to +0.086 ns and stays met in every mode and corner;
hold rose everywhere. The worst path is inside the canceller, where the launching flop's clock
comes 0.35 ns after the capturing one's::

    slack setup/func/slow_1p08V_125C 0.086493 ns, u_result_path.u_canceller.change_ratio[2]
      to u_result_path.u_canceller.estimate_product[30]
    slack hold/shift/fast_1p32V_m40C 0.090956 ns, u_jtag_tap.ready to
      u_mbist_ctrl.u_tap_ready_sync.stage1

The own checks on the same build::

    clock: func   slow   core_clk       7873      2.740  0.539
    clock: func   fast   core_clk       7873      1.231  0.272
    clock: func   slow      1.007   1.648            0.782     2.624    0.051/0.595      13729  liberty
    flat timing: func   slow        0.086      0.000     0.195     0.000
    flat timing: func   fast        2.422      0.000     0.047     0.000

Skew over all registers is 0.539 ns slow (r23 0.523) and 0.272 ns fast (r23 0.300), against
0.7 ns. Insertion is 2.740 ns (r23 2.605) against 5.1 ns. The top's core_clk port skew is
0.216 ns at the slow corner (r23 0.154) against 0.5 ns.

Maps
----

Drawn by ``scripts/signoff/ir_map.py`` from the own power check's voltage files of r23 and r26,
top at the BIST run, on one colour scale (0 to 7.6 mV). The partition's maps are r23's.

.. image:: images/ir_r26_demod_VDD_before.png
.. image:: images/ir_r26_demod_VDD_after.png
.. image:: images/ir_r26_demod_VSS_before.png
.. image:: images/ir_r26_demod_VSS_after.png

Hand-off on the same build
--------------------------

* ``make views``: ``VIEW SDC PASS: 6 files stand alone``.
* ``make views-compare`` and ``make port-arrivals``: the top's slow Liberty view within 7 ps of
  the flat netlists under its own conditions; doc/integration.rst gives the tables.
* ``make bist-netlist`` (at 75fa517, SDF from the platform's cell Liberty)::

      BIST PASS: 43 cases, bist_en high for 10568 core cycles

  The fault-free run ran at both corners with SDF, and four fault cases with the slow or fast
  SDF. The other 37 cases ran without delays.
* ``make activity``: ``ACTIVITY PASS`` at both levels, the BIST runs drawing most (26.21 mW in
  the partition, 102.80 mW at the top). The top's SAIF files replace r23's in runs/activity;
  the partition's are unchanged.
* ``make antenna-strict`` first failed on the partition without judging it, and its top run
  was stopped: klayout had tried to write the report beside the GDS, since it reads a relative
  report path against the input's folder (``ANTENNA FAIL: no report
  build/own/antenna/fiber_antenna.lyrdb``).
  scripts/signoff/antenna_strict.py now passes absolute paths (944bcbb), and ``make
  antenna-strict-cases`` still fails the planted gate and passes the good one. Run again on
  r26's GDS files, the partition passes and the top fails::

      antenna: demod: Ant.b_Metal3: 4
      antenna: demod: Ant.b_Metal4: 12
      antenna: demod: Ant.b_Metal5: 12
      antenna: demod: Ant.b_TopMetal1: 12
      antenna: demod: Ant.b_TopMetal2: 12
      ANTENNA FAIL: demod: 52 items in 5 rules

  The items are the gates of six nets, inside the four top SRAMs at their input pins, with
  cumulative ratios (Metal1 to TopMetal2) of 213.6 and 237.6 (u_ratio), 200.3 and 203.7
  (dec_b), 200.2 (dec_a) and 211.5 (outbuf), and no diode. r23's top had two such nets. The
  SRAM LEFs carry ANTENNAGATEAREA 0.20085 on each input, so r23's record was wrong to say that
  they carry none. OpenROAD's ``check_antennas -verbose`` on the final database finds no
  violation although it reads such nets above 200 (310.5 on Metal3 for dec_a's ``A_ADDR[6]``),
  because it takes the required ratio from the driver's diffusion (96,852). The stricter deck
  credits that diffusion only where a lower metal joins it. Listed as H4 in
  doc/design_review.rst.

Not run
-------

The 1.25 times drops were scaled, not solved. No own-grid change was tried at the top in this
run; the drop is well inside its share.
