r16: virus activity of both levels on the final netlists
=========================================================

``make activity`` runs the virus, workload and BIST runs of each level's own bench on that
level's final netlist and writes their switching activity as SAIF. The partition runs
``tb/fiber_tb.sv`` on ``build/fiber/final.v``, and the top runs ``tb/demod_tb.sv`` on
``build/demod/final.v`` with four copies of the partition netlist. It uses the gate-level build
of the own power check (Verilator 5.032, ``scripts/signoff/power_bench.cpp``), then times
power in OpenSTA at the typical corner with the extracted parasitics and the platform's cell
Liberty 0.1.3, and counts toggle rates by unit. Every figure here comes from the r11 final
netlists, with the partition database of r10, on 3 threads. With both benches built, the
target took 4 minutes. Building the top's traced bench took about 6 minutes.

The partition's virus case
--------------------------

The virus runs at both levels are defined alike: full-scale input near the Nyquist rate, every
slot enabled, and at the top the decimator and output busy. Before this run the partition's
case drove 8,188 of 8,191 codes at 0.4917 of the sample rate, with all 64 slots enabled and
their NCOs on the carrier. The loop state changed 41 of its 128 bits per update (34 in the
workload, counted with the model). Input, slots and loop were therefore as strong as a virus
should be. We also tried loop gains at their highest (kp = ki = 0), four noise bits, and the
NCO a quarter of the sample rate off the input, and none of them moved the power by more than
0.6%.

Two things made it read low. First, it ran 6 frames where the workload runs 16. Over a
whole run, which is the window that ``signoff`` takes by default, the register loading and the
final reads then weigh more in the virus. Our own whole-run figures were 13.23 mW for the virus
and 13.72 mW for the workload. Second, the three partition SRAMs sat idle with ``A_REN`` high,
because the bench's last register access before traffic was a read. Inside the top the
register port stays on a write after setup, so ``A_WEN`` is high between accesses. The SRAM
Liberty charges the clock of a deselected macro by these pins:

.. list-table::
   :header-rows: 1

   * - ``A_CLK`` energy, macro deselected
     - pJ per clock
   * - ``!A_MEN & A_WEN & !A_REN``
     - 2.5876
   * - ``!A_MEN & !A_WEN & A_REN``
     - 0.2514

We found this by comparing the toggle rates by unit. The partition's units toggled as much in
their own virus as in the top's, yet each partition drew 15.96 mW in the top against 14.87 mW
alone. The three macros accounted for the difference (3.03 mW against 1.86 mW), with the same
access counts and opposite duty on ``A_REN`` and ``A_WEN``.

``model/gen_fiber_cases.py`` now makes the virus 16 frames long and rewrites ``frame_delay``
with its own value at the first sample, which leaves the register port on a write. The
partition bench passes with the regenerated cases (``signoff run signoff/fiber.toml --only
lock,design,bench``: 12 of 12 bench runs). The bench now also prints ``window_start_ns`` and
``window_end_ns``. For the bist run they bracket the second memory test, where all three
macros take one access a cycle on checkerboard and stripe backgrounds.

.. list-table:: Partition alone, own bench, typical corner
   :header-rows: 1

   * - Run
     - Window
     - Before
     - After
   * - virus, traffic window
     - 6,201 cycles before, 16,441 after
     - 14.87 mW (macros 1.86)
     - 16.05 mW (macros 3.03)
   * - virus, whole run
     - 73.1 us before, 149.9 us after
     - 13.23 mW
     - 14.99 mW
   * - workload, traffic window
     - 16,441 cycles
     - 14.55 mW
     - 14.55 mW
   * - workload, whole run
     - 149.9 us
     - 13.72 mW
     - 13.72 mW

Power by run and level
----------------------

Flat in OpenSTA at the typical corner (1.2 V, 25 C), over each run's window.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Window (ns)
     - Cycles
     - Total (mW)
     - Clock (mW)
     - Macros (mW)
     - Each partition (mW)
   * - fiber
     - virus
     - 15,062 to 138,369
     - 16,441
     - 16.05
     - 5.28
     - 3.03
     -
   * - fiber
     - workload
     - 15,062 to 138,369
     - 16,441
     - 14.55
     - 5.28
     - 1.88
     -
   * - fiber
     - BIST, second memory test
     - 44,177 to 48,264
     - 545
     - 27.66
     - 5.37
     - 13.90
     -
   * - demod
     - virus
     - 181,853 to 689,108
     - 67,634
     - 110.25
     - 36.69
     - 18.01
     - 15.96
   * - demod
     - workload
     - 181,853 to 934,868
     - 100,402
     - 103.88
     - 36.69
     - 17.83
     - 15.37
   * - demod
     - parallel BIST, first BIST pulse
     - 88,166 to 167,426
     - 10,568
     - 113.62
     - 37.07
     - 36.21
     - 15.04

At both levels the virus draws more than the sustained workload, by 10% in the partition and
6% at the top. The parallel BIST run draws most at the top, 3% above the virus, so the top
signs off on it as ``signoff/demod.toml`` already states (window 88,166 to 167,426 ns, each
partition counted at 15.2 mW).

In its own bench the partition draws most in its BIST run, because its second memory test
writes and reads checkerboard and stripe patterns through all three macros at one access a
cycle. In the top's parallel BIST the same macros are busy for only a quarter of each march
element, because their collars skip addresses 64 to 255, so a partition averages 15.04 mW
there. ``signoff/fiber.toml`` now takes the partition's power and IR from the bist run between
its window figures, where it took the whole workload run before. ``signoff run
signoff/fiber.toml --only power,ir`` on the r10 partition gave::

    PASS  power        3 of 3 items passed, 49 s
            note: activity is counted from 44177 to 48264 ns of the run's 155462
    PASS  ir           2 of 2 items passed, 89 s
    figures: power_mw=28.114

with a static drop of 1.035 mV (0.086%) against 0.875 mV (0.073%) at the workload's
13.75 mW. The limit is 0.5%. ``runs/signoff.csv`` was renewed with ``--record`` for
``power_mw`` and for the bench's two window figures, which the record check otherwise failed
as missing. ``signoff run signoff/fiber.toml --only bench,power,record`` then passed.

.. list-table:: Which run each level signs off on
   :header-rows: 1

   * - Level
     - Run
     - Power
     - Configured in
   * - fiber
     - bist, second memory test
     - 28.11 mW (sign-off), 27.66 mW (own session)
     - ``signoff/fiber.toml`` ``[power]``
   * - demod
     - bist, first BIST pulse at the partitions
     - 113.62 mW (own session)
     - ``signoff/demod.toml`` ``[power]``

Toggle rates by unit
--------------------

A unit's toggle rate is the number of toggles on the nets that its cells drive, divided by the
number of nets and the cycles of the window, in percent. A net that changes every cycle has
100%, and a clock net has 200%. Cells are counted with the unit in their instance name. The
anonymous cells of synthesis and the flow (``_12345_``, ``place12767``) count with the nearest named
cells of their fan-out, clock buffers and clock gates make up the clock tree, and port buffers
count as ports. At the top, ``u_fiber*`` gathers the four partitions. Every net of both
netlists was found in the SAIF.

.. list-table:: Partition, own bench (%)
   :header-rows: 1

   * - Unit
     - Nets
     - Virus
     - Workload
     - BIST
   * - u_slot_gate
     - 365
     - 11.16
     - 9.84
     - 4.01
   * - u_nco
     - 1,035
     - 30.30
     - 32.55
     - 30.95
   * - u_mixer
     - 3,402
     - 38.41
     - 34.31
     - 33.76
   * - u_cordic
     - 7,666
     - 4.48
     - 4.42
     - 2.01
   * - u_track_loop
     - 2,285
     - 3.84
     - 3.65
     - 3.12
   * - u_config
     - 888
     - 1.39
     - 1.26
     - 17.60
   * - u_state_a
     - 997
     - 3.31
     - 3.46
     - 14.92
   * - u_state_b
     - 927
     - 3.39
     - 3.24
     - 16.69
   * - u_registers
     - 724
     - 0.50
     - 0.48
     - 4.00
   * - u_strobe_delay
     - 130
     - 0.12
     - 0.13
     - 0.01
   * - ports
     - 307
     - 9.43
     - 7.49
     - 9.10
   * - clock tree
     - 406
     - 85.07
     - 85.07
     - 86.70
   * - all but the clock tree
     - 18,735
     - 11.75
     - 11.02
     - 11.88

.. list-table:: Top with four partitions (%)
   :header-rows: 1

   * - Unit
     - Nets
     - Virus
     - Workload
     - BIST
   * - u_adc_capture
     - 154
     - 42.82
     - 36.30
     - 0.85
   * - u_result_path.u_ratio
     - 268
     - 8.69
     - 7.69
     - 22.07
   * - u_result_path.u_canceller
     - 16,904
     - 27.47
     - 16.44
     - 19.07
   * - u_result_path.u_decimator
     - 1,329
     - 21.23
     - 18.73
     - 12.59
   * - u_result_path.u_dec_a
     - 2,607
     - 14.75
     - 11.17
     - 12.85
   * - u_result_path.u_dec_b
     - 1,857
     - 24.94
     - 23.90
     - 20.31
   * - u_result_path.u_outbuf
     - 363
     - 1.58
     - 1.70
     - 19.91
   * - u_result_path.u_output
     - 1,093
     - 0.16
     - 0.22
     - 0.71
   * - u_mbist_ctrl
     - 346
     - 0.40
     - 0.40
     - 7.15
   * - u_reg_port, u_reg_block, u_jtag_tap
     - 1,338
     - 0.21 or less
     - 0.21 or less
     - 0.78 or less
   * - u_fiber*/u_mixer
     - 13,608
     - 38.25
     - 36.57
     - 6.17
   * - u_fiber*/u_nco
     - 4,140
     - 27.61
     - 10.01
     - 8.79
   * - u_fiber*/u_cordic
     - 30,664
     - 4.54
     - 4.09
     - 0.00
   * - u_fiber*/u_track_loop
     - 9,140
     - 3.08
     - 3.24
     - 0.59
   * - u_fiber*/u_state_a, u_state_b, u_config
     - 11,248
     - 3.33, 2.96, 0.96
     - 3.14, 2.85, 0.88
     - 6.77, 6.12, 7.10
   * - ports
     - 560
     - 30.72
     - 26.84
     - 0.73
   * - clock tree (top only)
     - 533
     - 189.48
     - 189.48
     - 189.48
   * - all but the clock tree
     - 103,790
     - 15.43
     - 12.39
     - 7.49

The whole tables, with every unit, are ``build/activity/LEVEL/toggles.tsv``. The partition's own
virus toggles its datapath units as much as the top's virus does, or more. The top's workload
runs its carrier at a quarter of the sample rate, so the partitions' NCOs toggle less there
(10.01% against 32.55% in the partition's own workload).

Activity files
--------------

Each SAIF holds every net and every cell pin of the level, so it is 7 to 43 MB as text. With
``xz -9`` the six files come to 5.6 MB, and they are kept in ``runs/activity/``. The target
writes these copies itself (``build/activity/LEVEL/LEVEL_RUN.saif.xz``).

.. list-table::
   :header-rows: 1

   * - File
     - Text (MB)
     - xz (MB)
   * - fiber_virus.saif.xz
     - 7.8
     - 0.43
   * - fiber_workload.saif.xz
     - 7.8
     - 0.43
   * - fiber_bist.saif.xz
     - 7.0
     - 0.22
   * - demod_virus.saif.xz
     - 43.4
     - 2.01
   * - demod_workload.saif.xz
     - 43.1
     - 1.89
   * - demod_bist.saif.xz
     - 38.7
     - 0.63

The SAIF scopes are ``TOP/fiber_tb/dut`` and ``TOP/demod_tb/dut``. They belong to the r11
netlists and will not match a rebuilt netlist.

The target fails when a step can't run. We saw it fail on a partition netlist in which one
output buffer of ``track_phase`` took the next bit's net::

    ACTIVITY FAIL: virus: virus: the bench failed on the netlist (exit 0): BENCH FAIL result
    at 92: slot 3 phase 802041, expected slot 3 phase 802049 (cycle 2101, run virus)

Not run or not checked
----------------------

* Neither level had a full sign-off run with the new partition case and configuration. Of the
  partition's checks, ``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` (30 of 30 and
  19 of 20 in control, as in the README), ``gatesim`` (18 of 18)
  and ``power,ir`` ran and passed. ``gatesim`` read a netlist synthesized afresh with the
  current flow beside the r10 final netlist.
* The own power check (``make own-power``) and its IR maps were not rerun. Its top-level runs
  are the same bench runs as ``make activity``. Its r11 figures in the README (112.0, 105.4
  and 114.7 mW) were timed with the kit's cell Liberty 0.1.4, which the own sessions have not
  read since the third pass of the flow.
* Glitch power is not counted, because the runs have no cell delays.
* The sign-off of the top still counts each partition at 15.2 mW, its power in the top's BIST
  window. The partition's own 28.11 mW is not carried to the top, because there its macros are
  busy for a quarter of the march.
* We also tried to time the partition netlist alone with the top's SAIF, read at the scope
  ``TOP/demod_tb/dut/u_fiber0``. It gave some nets activity that they do not have in the file
  (``test_enable`` toggling), so the comparison was made inside the top's session instead. We
  did not find the cause.
* A unit's anonymous cells are assigned by their fan-out, which is a convention. A cell that
  feeds two units counts with the unit that more of its readers belong to.
