r31: release 1.3 candidate, make signoff of 3d16f3c
====================================================

One ``make signoff`` in a fresh clone of 3d16f3c with an empty ``build/``, on 8 flow threads and
4 sign-off cores, built both levels from RTL with the changes since release 1.2: scan enable at
the shift clock (r30), views at sign-off's parasitics, virus maps at 1.0 and 1.25 times, the
top's 14_antenna stage (r28), and the second ECO round's 0.6 ns margin and leaf delays (r29). It
started at 15:20 and gave::

    fiber_build: passed
    fiber_signoff: SIGNOFF FAIL fiber (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
    demod_build: passed
    demod_signoff: SIGNOFF FAIL demod (not signed off): 29 passed; failed: crossings, slack, record; not applicable: frozen, rebuilt
    own: OWN FAIL: own-flat-timing

It took 2 h 47 min (10,045 s).

The partition's record moved, since shift mode now times capture (15,638 endpoints against
14,232, one exception less), and its record taken again on this build passes (``signoff run
--record``, SIGNOFF PASS, 502 s). Two of the top's failures are real.

Scan enable into the TAP
------------------------

::

    fail setup/shift/slow_1p08V_125C: -1.231 ns (at least 0), scan_en to u_jtag_tap.tdo_en$_DFF_NN0_/SCE; 2 of 7897 endpoints miss

The TAP's ``tdo`` and ``tdo_en`` are falling-edge flops, which in test capture at half the
40 ns shift period, 4 ns after the 16 ns outside. The flow's constraints of 3d16f3c gave every
scan-enable path into the register port and the TAP 22.5 ns, these two included, so repair
left a chain of seven buf_1 cells there (0.8 ns of slew, 4.1 ns from the port at the slow
corner; r26 reached ``tdo_en`` in 1.2 ns). The flow now leaves those two flops at the
crossings' one-period bound (31779d9), as in r26, and r32 checks it on this build's routing.

Crossings in shift mode
-----------------------

::

    fail unlisted/shift: 2448 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
    u_result_path.u_ratio.u_collar.read_word[9] (core_clk), reg_addr[9] (reg_clk) to
    u_reg_port.held_address[9] (core_clk), reg_req (reg_clk) to u_reg_port.request_in (core_clk) and 9 more

With ``scan_en`` free, shift mode times capture, and in test the register port and the TAP run
on core_clk while their ports keep their reg_clk and tck budgets, and the reset pins bypass the
synchronizers. Three ``[[crossing]]`` entries of scheme other for shift mode now give those
reasons (07365d4). ``signoff run --only crossings`` on this build with them passes. The
partition has one clock and passed as it stood.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r26 (release 1.2)
     - r31
   * - top setup, func and bist, slow
     - +0.086 ns (canceller ``change_ratio[2]`` to ``estimate_product[30]``)
     - +0.359 ns (canceller ``serve_slot`` to ``time_product[25]``)
   * - top setup, shift, slow
     - met
     - -1.231 ns (``scan_en`` to ``u_jtag_tap.tdo_en``)
   * - top hold, every mode
     - +0.091 ns
     - +0.066 ns (fast, ratio collar's ``bist_address[0]`` to outbuf)
   * - partition setup / hold
     - +0.182 / +0.054 ns
     - +0.142 / +0.051 ns
   * - top power at the BIST run (sign-off)
     - 109.42 mW
     - 109.49 mW
   * - sign-off IR, top
     - 0.511% / 0.476%
     - 0.521% (worst rail)
   * - core_clk port skew, slow
     - 0.216 ns
     - 0.149 ns
   * - own clock: skew slow / fast, insertion
     - 0.539 / 0.272 ns, 2.740 ns
     - 0.389 / 0.183 ns, 2.601 ns
   * - flat timing, func setup / hold
     - +0.086 / +0.047 ns
     - +0.142 / +0.043 ns
   * - stricter antenna deck, top
     - 52 items
     - 54 items on six nets before the 14_antenna stage, none after one round
   * - DRC, LVS, antenna, routing (sign-off)
     - clean
     - clean

The own checks passed but for flat timing, which fails on the same scan-enable path (shift,
slow, -1.270 ns flat). Clock: core_clk skew 0.389 ns slow and 0.183 ns fast over the registers
of both levels, insertion 2.601 ns. Layout, keep-out and scan shift (20 chains at the top, 4 in
the partition) pass. The stricter antenna deck passes both levels::

    ANTENNA PASS: fiber: no item in 18 rules of the stricter deck
    ANTENNA PASS: demod: no item in 18 rules of the stricter deck

The own power check passes, with the virus maps at 1.0 and 1.25 times beside the top's BIST
maps (runs/images/ir_r31_*.png, one colour scale a level, 0 to 6 mV at the top and 0 to 4 mV in
the partition)::

    power: level run       factor  power_mW  VDD_mV  VDD_%   VSS_mV  VSS_%
    power: demod virus       1.00     98.56   4.749  0.396    4.490  0.374
    power: demod bist        1.00    102.37   5.016  0.418    4.679  0.390
    power: fiber virus       1.00     15.31   3.167  0.264    0.999  0.083
    power: demod virus       1.25    123.20   5.936  0.495    5.613  0.468
    power: fiber virus       1.25     19.14   3.959  0.330    1.249  0.104
    power: VDD through both levels 0.682% at the worst runs, 0.852% at 1.25 times (at most 2.0%)

The top's own drop at its worst run is 0.418% VDD and 0.390% VSS (r26: 0.436% and 0.380%), so
VSS is 0.010 points over r26's. The partition's VDD drop at the virus run rose from 0.107% (r26)
to 0.264%, at one tile on its west edge beside the ADC pins, with the rest of the partition
under 1 mV. Its cause has not been looked at.

The second ECO round delayed 10 of 366 leaves with 14 buffers (leaves from 2.276 to 2.561 ns)
and ended with the flow's own view at +0.576 ns against its 0.6 ns margin. The 14_antenna stage
found 54 items on six nets (the ratio SRAM's ``A_BIST_ADDR[6]`` and ``[7]``, outbuf's
``A_ADDR[1]``, ``[5]`` and ``[6]``, and one canceller flop's scan input), placed six diodes and
found none in its second round, with the flow's timing unchanged::

    flow: antenna round 0: 54 items of the stricter deck (574 s)
    flow: antenna round 1: 0 items of the stricter deck (596 s)

Run times: the partition's flow 18 minutes and its sign-off 9, the top's flow 1 h 30 min (detailed
routing 31 minutes, the first ECO round 22, 14_antenna 23), its sign-off about 21 minutes.

The picture is the top's final GDS (runs/images/demod_route_r31.png and demod_route_r31_small.png, flow/route_image.py).

Views
-----

After the run, ``make views`` on this build gave VIEW SDC PASS, and ``make views-compare`` put
the top's views, written from sign-off's parasitics, within 6 ps of the flat netlists with
sign-off's SPEF at the slow corner and within 5 ps at the fast one::

    views compare: slow/view/signoff    phase_data[11] clock to output    2.860    2.863    0.003
    views compare: slow/view/signoff    adc0_data[11] hold                0.069    0.063   -0.006
    views compare: fast/view/signoff    adc1_data[4] setup                0.058    0.063    0.005

Not run
-------

``signoff run --release``, ``make bist-netlist`` and ``make activity`` on this build, since it
does not pass. No release was tagged.
