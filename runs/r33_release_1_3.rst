r33: release 1.3, make signoff of e5cd799 from an empty build
=============================================================

One ``make signoff`` in a fresh clone of e5cd799 with an empty ``build/``, on 8 flow threads and
4 sign-off cores, built both levels from RTL with every change since release 1.2: scan enable at
the shift clock (r30) with the TAP's falling-edge flops at the crossings' bound (31779d9), the
shift-mode ``[[crossing]]`` entries (07365d4), views at sign-off's parasitics, virus IR maps at
1.0 and 1.25 times, the top's 14_antenna stage (r28), and the second ECO round's 0.6 ns margin
and leaf delays (r29). It started at 18:35 and gave::

    fiber_build: passed
    fiber_signoff: SIGNOFF PASS fiber: 31 passed; not applicable: frozen, rebuilt, levels
    demod_build: passed
    demod_signoff: SIGNOFF FAIL demod (not signed off): 29 passed; failed: crossings, slack; open: record; not applicable: frozen, rebuilt
    own: OWN PASS: own-clock own-flat-timing own-layout own-scan own-power antenna-strict

The partition passed with its record of r31. The top's two failures were the project's
bookkeeping, not the layout:

* ``slack``: every item passed, and the pending row of r31's shift-mode miss failed because
  nothing fails under it any more (``fail pending/setup/shift/slow_1p08V_125C: nothing fails
  under the pending row ... remove the row``). Shift setup at the slow corner is +2.271 ns, on the
  same path that missed in r31 (``scan_en`` to ``u_jtag_tap.tdo_en``, -1.231 ns there).
* ``crossings``: the shift-mode entries of 07365d4 passed, so the pending row of r31's shift
  crossings failed the same way. And this layout ends scan chain 19 on the TAP's ``tdo`` rather
  than ``tdo_en``::

      fail unlisted/func: 1 crossings with no [[crossing]] entry: u_jtag_tap.tdo (tck) to scan_out[19] (core_clk)
      fail other/u_jtag_tap.tdo_en: u_jtag_tap.tdo_en, scan_out: matches no crossing that an earlier entry has not taken

  The stitching goes by placement, and the entry may name only the flop that the layout has
  (r15 ended on ``tdo`` too, r11, r19, r26 and r31 on ``tdo_en``). 8e051fa names ``tdo`` and
  drops the three pending rows of r31 (shift setup, shift crossings, record).

``signoff run signoff/demod.toml --record`` then took the top's record in a clean clone of
8e051fa over the same build: ``SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt,
record``, committed with the empty signoff/pending at 1b348c7. Nothing that the build reads
changed after e5cd799.

Release runs
------------

In the clone of the record run, brought to 1b348c7 by a pull, with the build unchanged:

* ``signoff run signoff/fiber.toml --release --out build/signoff/fiber_release -j 4``:
  ``SIGNOFF PASS fiber: 31 passed; not applicable: frozen, rebuilt, levels`` (goals 3 of 3,
  faults 3 of 3, record 18 of 18).
* ``signoff run signoff/demod.toml --release --out build/signoff/demod_release -j 4``:
  ``SIGNOFF PASS demod: 32 passed; not applicable: frozen, rebuilt`` (levels 1 of 1, goals 2 of
  2, faults 7 of 7, record 20 of 20).

Both ran from 22:20, beside the own checks' stricter antenna deck; the top's took 16 minutes.
The tag ``release-1.3`` is on 1b348c7. make signoff was not run again at 1b348c7.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r26 (release 1.2)
     - r31 (candidate)
     - r33 (release 1.3)
   * - top setup, func and bist, slow
     - +0.086 ns (canceller ``change_ratio[2]`` to ``estimate_product[30]``)
     - +0.359 ns
     - +0.284 ns (``phase_ready`` to ``u_output.occupancy[8]``)
   * - top setup, shift, slow
     - met
     - -1.231 ns
     - +2.271 ns (``scan_en`` to ``u_jtag_tap.tdo_en``)
   * - top hold, every mode
     - +0.091 ns
     - +0.066 ns
     - +0.056 ns (fast, ratio collar's ``bist_address[0]`` to outbuf's ``A_BIST_ADDR[0]``)
   * - partition setup / hold
     - +0.182 / +0.054 ns
     - +0.142 / +0.051 ns
     - +0.142 / +0.051 ns (the same database as r31)
   * - top power at the BIST run (sign-off)
     - 109.42 mW
     - 109.49 mW
     - 109.33 mW
   * - sign-off IR, top, VDD / VSS
     - 0.511% / 0.476%
     - 0.521% (worst rail)
     - 0.516% / 0.480%
   * - core_clk port skew, slow
     - 0.216 ns
     - 0.149 ns
     - 0.128 ns
   * - own clock: skew slow / fast, insertion
     - 0.539 / 0.272 ns, 2.740 ns
     - 0.389 / 0.183 ns, 2.601 ns
     - 0.533 / 0.293 ns, 2.708 ns
   * - own clock: spread with the SRAM clock pins, slow
     - 0.782 ns
     - 
     - 0.744 ns
   * - flat timing, setup / hold
     - +0.086 / +0.047 ns
     - +0.142 / +0.043 ns (func)
     - +0.142 / +0.042 ns (every mode; shift setup +2.306 ns)
   * - own drop of the top at its worst run (BIST), VDD / VSS
     - 0.436% / 0.380%
     - 0.418% / 0.390%
     - 0.418% / 0.323%
   * - stricter antenna deck, top
     - 52 items
     - 54 items before 14_antenna, none after one round
     - 66 items before 14_antenna, none after two rounds
   * - DRC, LVS, antenna, routing (sign-off)
     - clean
     - clean
     - clean
   * - top cell area, wire length
     - 392,694 um2
     - 389,971 um2
     - 390,052 um2, 1,518,581 um

Item by item against the targets of this release: the top's setup in func and bist at the slow
corner is +0.284 ns (at least +0.213 ns asked), with its own drop at its worst run at 0.418%
VDD and 0.323% VSS (no higher than r26's 0.436% and 0.380%), core_clk skew 0.533 ns (at most
0.7), insertion 2.708 ns (at most 5.1), hold met in every mode and corner (+0.056 ns). The
worst path now starts at the ``phase_ready`` input, which leaves 3.4 ns of the 7.5 ns period
outside the block (doc/integration.rst); the canceller's paths that bound r26 and r31 are not
the worst in this build. The stricter antenna deck passes both levels, and sign-off's antenna, DRC and LVS stay clean. The
scan-enable paths are met in shift mode at every corner.

The top's worst VSS node is again a span under a trunk clock buffer at the column's west edge,
now ``clkbuf_1_1_0_core_clk`` at (1648.8, 827.8), as runs/r34_ir_solver_mesh.rst describes for
r31's ``clkbuf_1_0_0_core_clk``. ``write_pg_spice -net VSS`` on r33's database, read the same
way, shows the same 38.7 ohm piece in series with that rail
(``R19289 Node_Metal1_1653835_828315 Node_Metal1_1653870_827325``), so the figure turns on that
one span of the solver's network. Its worst VDD node is the neighbouring row under ``clkbuf_1_0_0_core_clk`` at (1651.2, 453.1).
Sign-off's IR check, which builds its own network, puts the top's worst drop at the BIST run
(109.33 mW) at a hold buffer at dec_a's west edge on VDD (0.516%) and at a clock buffer of the
register tree west of it on VSS (0.480%). The partition drops 0.0665% (VDD) and 0.0618% (VSS)
there at its own bench's BIST window (26.57 mW).

Own checks
----------

Clock (``core_clk`` over the registers of both levels)::

    clock: func   slow   core_clk       7873      2.708  0.533
    clock: func   fast   core_clk       7873      1.236  0.293
    clock: func   slow      1.010   1.656            0.744     2.608    0.052/0.595      13642  liberty
    CLOCK PASS: 6 mode and corner sessions, insertion, skew and clock-tree slew within limits

Insertion is 2.708 ns at the slow corner (1.010 ns to the partition pins and 1.656 ns inside)
and 1.236 ns at the fast one, and skew 0.533 ns slow and 0.293 ns fast, the same in shift and
bist. Counting the top SRAMs' clock pins, which are clocked early on purpose
(doc/specification.rst), the slow spread is 0.744 ns.

Flat timing through the hierarchy::

    flat timing: func   slow        0.142      0.000     0.208     0.000
    flat timing: func   fast        2.537      0.000     0.042     0.000
    flat timing: shift  slow        2.306      0.000     0.208     0.000

Power and IR, on one colour scale a level (runs/images/ir_r33_*.png)::

    power: level run       factor  power_mW  VDD_mV  VDD_%   VSS_mV  VSS_%
    power: demod virus       1.00     98.33   4.747  0.396    3.720  0.310
    power: demod workload    1.00     92.70   4.550  0.379    3.556  0.296
    power: demod bist        1.00    102.21   5.014  0.418    3.880  0.323
    power: fiber virus       1.00     15.31   3.166  0.264    0.999  0.083
    power: demod virus       1.25    122.92   5.934  0.494    4.650  0.387
    power: fiber virus       1.25     19.14   3.958  0.330    1.249  0.104
    power: VDD through both levels 0.682% at the worst runs, 0.852% at 1.25 times (at most 2.0%)
    power: VSS through both levels 0.407% at the worst runs, 0.508% at 1.25 times (at most 2.0%)

The partition's 0.264% VDD at the virus run is r31's figure on the same database, at the rail
end on its west edge that runs/r34_ir_solver_mesh.rst reads. Layout (channels 29.76 to
29.82 um, keep-out clear, partition utilization 52.9% at the start and 60.9% finished) and scan
(20 chains at the top, 4 in the partition) pass, and the stricter antenna deck::

    ANTENNA PASS: fiber: no item in 18 rules of the stricter deck
    ANTENNA PASS: demod: no item in 18 rules of the stricter deck

Bench, size and coverage
------------------------

These figures are from the sign-off runs and records on this build (their ``figures:`` lines
and report.json).

.. list-table::
   :header-rows: 1

   * - Figure
     - fiber
     - demod
   * - Bench
     - a slot every 16 cycles, slot latency 13 cycles (N = 12)
     - 256 words every 32,768 cycles
   * - Cells after synthesis
     - 16,983
     - 23,080 (own cells)
   * - Cells in the layout, buffers and ties aside
     - 15,864
     - 21,823 (own cells)
   * - Outline
     - 1588.32 x 378.00 um (600,380 um2)
     - 2491.65 x 1661.10 um (4,138,900 um2)
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.69% / 99.56%
   * - Mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 28 of 30 / 17 of 20
   * - Slew, capacitance, fanout
     - clean
     - clean

Power of the three bench runs
-----------------------------

The own power check times both levels flat in OpenSTA at the typical corner (the platform's cell
Liberty 0.1.3), with the final netlists and their extraction, over each run's own window. The
parallel BIST run draws most, so the top's sign-off takes its power and IR from that run, with
each partition at 15.2 mW (signoff/demod.toml, from r11's own check). This build reads 13.48 mW.
The partitions draw most in the virus run.

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Total
     - Top
     - Each partition
     - Top SRAMs
     - IR, top (VDD / VSS)
     - IR, partition (VDD / VSS)
   * - virus
     - 181.9 to 689.1 us
     - 98.4 mW
     - 40.9 mW
     - 14.4 mW
     - 18.0 mW
     - 0.396% / 0.310%
     - 0.264% / 0.083%
   * - sustained workload
     - 181.9 to 934.9 us
     - 92.8 mW
     - 37.7 mW
     - 13.8 mW
     - 17.8 mW
     - 0.379% / 0.296%
     - 0.216% / 0.073%
   * - parallel BIST (first BIST pulse)
     - 88.2 to 167.4 us
     - 102.2 mW
     - 48.3 mW
     - 13.5 mW
     - 36.2 mW
     - 0.418% / 0.323%
     - 0.210% / 0.075%

``make own-power`` draws each level's maps into build/own/power on one colour scale for the
level: the virus run at 1.0 and 1.25 times its power (``ir_LEVEL_RAIL_virus_x1.00.png`` and
``ir_LEVEL_RAIL_virus_x1.25.png``) and the run where the level draws most
(``ir_LEVEL_RAIL_RUN_x1.00.png``, the BIST run at the top). The 1.25 times maps come from a solve
of their own, whose drop at every node must be 1.25 times that of the 1.0 solve within 2 uV, and
the check fails when a map cannot be drawn. The ten maps of this build are
runs/images/ir_r33_*.png. runs/r26_release_1_2.rst sets the top's release 1.2 maps beside r23's,
and runs/r23_partition_clock_tree.rst the partition's against r21's.

Activity
--------

``make activity`` ran each level's own bench on the final netlists of this build and wrote the
SAIF of the virus, workload and BIST runs (now in runs/activity), with power at the typical
corner and toggle rates by unit. The windows are those of runs/r16_virus_activity.rst.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Window
     - Power
     - Macros
   * - fiber
     - virus
     - traffic, 16,441 cycles
     - 14.44 mW
     - 3.03 mW
   * - fiber
     - sustained workload
     - traffic, 16,441 cycles
     - 12.95 mW
     - 1.88 mW
   * - fiber
     - BIST, second memory test
     - 545 cycles
     - 26.10 mW
     - 13.90 mW
   * - demod
     - virus
     - 67,634 cycles
     - 98.39 mW (14.37 mW a partition)
     - 18.02 mW
   * - demod
     - sustained workload
     - 100,402 cycles
     - 92.77 mW (13.77 mW a partition)
     - 17.84 mW
   * - demod
     - parallel BIST
     - 10,568 cycles
     - 102.21 mW (13.48 mW a partition)
     - 36.22 mW

Toggle rates from the same runs, in percent of a unit's nets a cycle (virus / workload / BIST):

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Toggle rate
   * - fiber
     - mixer
     - 38.5 / 34.4 / 33.8
   * - fiber
     - NCO
     - 30.5 / 32.7 / 31.0
   * - fiber
     - all but the clock tree
     - 11.8 / 11.1 / 12.0
   * - demod
     - canceller
     - 19.3 / 11.1 / 12.6
   * - demod
     - decimator
     - 22.6 / 19.5 / 14.4
   * - demod
     - output buffer
     - 2.1 / 2.2 / 19.3
   * - demod
     - all but the clock tree
     - 14.2 / 11.6 / 6.5

The RTL and the benches are those of r26, so the differences from r26 come from the netlists
(scan enable, repair and the ECO's cells). The virus draws more than the sustained workload at
both levels. Each level signs off on the run that draws most: the top on the parallel BIST run
(signoff/demod.toml), the partition on its own bench's BIST run over the second memory test,
where all three macros take one access a cycle (signoff/fiber.toml).

The flow
--------

The partition's final database is byte for byte r31's. The top's flow took 2 h 32 min, an hour
longer than r31's: the stage's detailed routing took 72 minutes where r31's took 31, with 13 passes in its
first routing and 7 in its second where r31 needed 9 and 5 (81 violations after the eighth
pass, none after the stubborn-tile pass), and the 14_antenna stage 41 minutes for two rounds. The ECO's second round delayed 16 of the leaves with 26
buffers. The 14_antenna stage::

    flow: antenna round 0: 66 items of the stricter deck (774 s)
    flow: antenna round 1: 44 items of the stricter deck (749 s)
    flow: antenna round 2: 0 items of the stricter deck (575 s)
    flow: antenna repair: 0 routing violations in the last reroute
    flow: antenna repair: 11 diodes on 7 nets: net7106 net6567 net7079 net7857 net7862 {cfg_addr\[5\]} net8293
    flow: slow setup WNS   0.284 ns TNS      0.00 ns, hold WNS   0.230 ns TNS      0.00 ns

Three of the seven nets feed the partition buffers beside the trunk at the column's west edge,
the others the ratio and dec_a SRAMs' inputs and one register of the register block. The second
round found new items on nets that the first round's reroute had lengthened, and diodes on them
cleared the deck.

Run times: the partition's flow 17 minutes and its sign-off 7; the top's flow 2 h 32 min; its
sign-off 20 minutes; the own checks 34 minutes. In all 3 h 50 min (13,816 s).

The pictures are the final GDS of both levels, drawn by flow/route_image.py: the top at 2000
pixels wide (runs/images/demod_route_r33.png) and at 800 (demod_route_r33_small.png), and the
partition at 2000 (fiber_route_r33.png).

On the same build
-----------------

Run in the clone of e5cd799 beside the top's sign-off, from 21:31:

* ``make views`` gave VIEW SDC PASS, and ``make views-compare`` put the top's views, written
  from sign-off's parasitics, within 6 ps of the flat netlists with sign-off's SPEF at the slow
  corner and within 3 ps at the fast one::

      views compare: slow/view/signoff    adc3_data[10] setup               0.520    0.526    0.006
      views compare: slow/view/signoff    adc3_data[4] hold                 0.015    0.009   -0.006
      views compare: fast/view/signoff    adc3_data[10] setup               0.100    0.103    0.003

* ``make port-arrivals`` ran; doc/integration.rst gives its figures.
* ``make activity``: ACTIVITY PASS at both levels; the BIST runs draw most (26.10 mW in the
  partition, 102.21 mW at the top). The SAIF files are in runs/activity.
* ``make bist-netlist``: BIST PASS, 43 cases: the fault-free run at both corners and four fault cases with
  SDF, ``bist_en`` high for 10,568 core cycles.
