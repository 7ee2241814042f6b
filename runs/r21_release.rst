r21: release 1.0, one make signoff from an empty build
======================================================

r20 signed off both levels, but its final top was redone from its ECO on the clean build of an
earlier commit. This run is the one that a release needs: ``make signoff`` of a fixed commit,
c9688ea, in a fresh clone with an empty ``build/`` (a link to an empty folder under
/var/cache), on 8 flow threads and 4 sign-off cores, followed by ``signoff run --release`` at
each level in that clone and by the hand-off targets on the same build. Nothing in the flow,
constraints or RTL changed between c9688ea and the documentation commits that follow it; e0fbac1
adds only the stricter antenna check, which ``make signoff`` does not run.

make signoff
------------

Started 18:26, ended 21:05 (2 h 39 min). From 20:09 ``make views``, ``make activity``,
``make bist-netlist`` and the release runs shared the machine with it.
build/make_signoff/summary.txt::

    fiber_build: passed
    fiber_signoff: SIGNOFF PASS fiber: 31 passed; not applicable: frozen, rebuilt, levels
    demod_build: passed
    demod_signoff: SIGNOFF PASS demod: 32 passed; not applicable: frozen, rebuilt
    own: OWN PASS: own-clock own-flat-timing own-layout own-scan own-power

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Notes
   * - partition flow, GDS and views
     - 16 min (1,018 s of stages)
     - detailed routing 411 s, ECO 266 s
   * - partition sign-off
     - 8 min
     - build/signoff/fiber_final
   * - top flow and GDS
     - 77 min (4,761 s of stages)
     - detailed routing 2,142 s, first ECO round 1,563 s (1,163 s in r20, when the machine was
       less loaded)
   * - top sign-off
     - 30 min
     - build/signoff/demod_final, with the record check
   * - own checks
     - 28 min
     - clock, flat timing, layout, scan, power

The detailed router's violation counts went 18264, 10825, 10264, 905, 220, 83, 56, 56, ... 0,
the same sequence as r20's. Both levels' final databases are byte for byte those of r20's
build (``md5sum build/*/final.odb``: demod bf754ea6..., fiber e9e4edc3...), and so are both
final netlists. The partition was redone here with the ECO of 4dd3395, whose changes from
5513e0e (SPEF read again after the constraints, buffer removal skipped in the second round, the
weak-driver rule's pin look-up) did not change its result. The GDS files differ only in their
stream header, since the top's route picture, drawn from the GDS, differs by a few bytes and
shows the same layout.

Sign-off figures
----------------

From the two runs of make signoff (``figures:`` lines)::

    fiber: synth_cells=16983 die_area_um2=6.0038e+05 cell_area_um2=2.6185e+05
      wire_length_um=8.7159e+05 power_mw=28.146 setup_slack_ns=0.14585 hold_slack_ns=0.053639
      timed_endpoints=14232 exceptions=6 excepted_endpoints=0
    demod: bench_block_cycles=32768 synth_cells=23080 die_area_um2=4.1389e+06
      cell_area_um2=3.9937e+05 wire_length_um=1.4977e+06 power_mw=114.42 setup_slack_ns=0.17511
      hold_slack_ns=0.054703 timed_endpoints=23763 exceptions=20 excepted_endpoints=5804

Worst paths (report.json, slack check):

* fiber setup, func and bist, slow: 0.14585 ns,
  ``u_cordic.g_stage[0].g_vector.x_out[2]`` to ``u_cordic.g_stage[1].g_vector.x_out[12]``.
* fiber hold, fast: 0.053639 ns (shift), ``cfg_addr_in[3]`` to ``u_config.u_macro/A_ADDR[0]``.
* demod setup, func and bist, slow: 0.17511 ns, ``u_result_path.u_canceller.change_ratio[8]``
  to ``u_result_path.u_canceller.estimate_product[36]``.
* demod hold, fast: 0.054703 ns, ``u_result_path.u_decimator.sensor_line[55]`` to
  ``u_result_path.u_outbuf.u_macro/A_DIN[31]``.
* IR: fiber 0.0657% (VSS, ``_28643_`` at (392.3, 256.8)) and 0.0658% (VDD,
  ``delaybuf_9_core_clk``) at its BIST window, 28.15 mW; demod 0.563% (VDD) and 0.522% (VSS),
  both at ``clkbuf_6_37__f_core_clk_regs`` (1849.2, 567.5) beside dec_b, at the parallel BIST
  run, 114.4 mW.
* Port skew, slow corner: core_clk 0.231 ns (func; 0.234 ns in shift) against 0.5 ns, mean
  register arrival 2.234 ns; reg_clk 0.009 ns, mean 0.651 ns; tck 0.085 ns, mean 0.693 ns.

The record check passed in both runs (fiber 18 of 18, demod 20 of 20 items) against the records
in runs/signoff.csv, which are unchanged: every figure above equals r20's record except the
partition's setup slack, whose record (0.161426 ns) is r17's and lies within the check's 0.15 ns.

Release runs
------------

In the same clone, after its make signoff steps had passed:

* ``signoff run signoff/fiber.toml --release --out build/signoff/fiber_release -j 4``:
  ``SIGNOFF PASS fiber: 31 passed; not applicable: frozen, rebuilt, levels`` (goals 3 of 3,
  faults 3 of 3, record 18 of 18).
* ``signoff run signoff/demod.toml --release --out build/signoff/demod_release -j 4``:
  ``SIGNOFF PASS demod: 32 passed; not applicable: frozen, rebuilt`` (levels 1 of 1, goals 2 of 2,
  faults 7 of 7, record 20 of 20).

signoff/pending is empty.

Own checks
----------

``make own`` inside make signoff, on build/signoff/*_final::

    clock: func   slow   core_clk       7873      2.562  0.562
    clock: func   fast   core_clk       7873      1.232  0.346
    clock: shift  slow   core_clk       8027      2.562  0.562
    clock: func   slow      0.903   1.512            0.724     2.385    0.043/0.595      13697  liberty
    CLOCK PASS: 6 mode and corner sessions, insertion, skew and clock-tree slew within limits
    flat timing: func   slow        0.145      0.000     0.123     0.000
    flat timing: func   fast        2.523      0.000     0.048     0.000
    FLAT TIMING PASS: 6 mode and corner sessions without negative slack
    LAYOUT GDS PASS: build/demod/final.gds, keep-out clear below TopMetal2 and TM2.bR met
    SCAN PASS: demod, 20 chains shifted in test_mode with scan_en high
    power: VDD through both levels 0.610% at the worst runs, 0.763% at 1.25 times (at most 2.0%)
    power: VSS through both levels 0.576% at the worst runs, 0.720% at 1.25 times (at most 2.0%)
    OWN PASS: own-clock own-flat-timing own-layout own-scan own-power

The own power check's runs (typical corner, r21's netlists):

.. list-table::
   :header-rows: 1

   * - Level, run
     - Power (mW)
     - VDD drop
     - VSS drop
   * - demod, virus
     - 109.96
     - 6.091 mV, 0.508%
     - 4.219 mV, 0.352%
   * - demod, workload
     - 104.23
     - 5.893 mV, 0.491%
     - 4.105 mV, 0.342%
   * - demod, parallel BIST
     - 113.64
     - 5.975 mV, 0.498%
     - 4.337 mV, 0.361%
   * - fiber, virus
     - 16.94
     - 1.234 mV, 0.103%
     - 2.575 mV, 0.215%
   * - fiber, workload
     - 15.62
     - 1.187 mV, 0.099%
     - 2.379 mV, 0.198%
   * - fiber, BIST (in the top's run)
     - 16.17
     - 1.023 mV, 0.085%
     - 2.383 mV, 0.199%

The IR maps that it drew (runs/images/ir_*.png until r23, which replaced them; r21's are drawn
again as runs/images/ir_r23_*_before.png) are byte for byte those committed from r20.

Hand-off targets on the same build
----------------------------------

* ``make views``: ``VIEW SDC PASS: 6 files stand alone``.
* ``make views-compare`` (slow corner; view, then flat under the view's conditions). At
  c9688ea::

      views compare: view/views         adc0_data[2] setup                0.704    0.732    0.028
      views compare: view/views         reg_req setup                     0.450    0.465    0.015
      views compare: view/views         phase_data[14] clock to output    3.241    3.270    0.030
      views compare: view/views         tdo clock to output               1.330    1.347    0.017

  Under the view's own conditions the view read 15 to 30 ps optimistic, where r11's views had
  agreed within 7 ps. Both sessions read the same SPEF (``md5sum``: build/demod/final.spef
  equals build/views/demod/demod_slow.spef), and reading it again after the constraints in the
  flat session changed no figure (a trial copy of the script). The cause: the comparison read
  the kit's cell Liberty (libs.ref, revision 0.1.4), while the flow, and with it the views, has
  read the platform's copy (0.1.3) since r12, and so does sign-off (its timing scripts read
  $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib). ``make
  port-arrivals`` read 0.1.4 as well. 312e393 makes both read 0.1.3; on the same build::

      views compare: view/views         adc0_data[2] setup                0.704    0.709    0.005
      views compare: view/views         reg_req setup                     0.450    0.450    0.000
      views compare: view/views         phase_data[14] clock to output    3.241    3.246    0.005
      views compare: view/views         tdo clock to output               1.330    1.333    0.003
      views compare: view/signoff       phase_data[14] clock to output    3.241    3.380    0.139
      views compare: signoff/signoff    phase_data[14] clock to output    3.241    3.834    0.593

  The port arrivals moved by at most 2 ps (slow corner: sample buses 2.003 to 2.033 ns,
  phase stream 2.201 to 2.400 ns). The BIST netlist simulation's SDF (scripts/bist/sdf.tcl)
  still reads 0.1.4.
* ``make port-arrivals`` (at 312e393): the figures of doc/integration.rst, section Port timing.
* ``make activity``: ``ACTIVITY PASS`` at both levels; the bist run draws most at the top
  (113.64 mW) and at the partition's own bench (27.67 mW). The SAIF files in runs/activity/ are
  this run's.
* ``make bist-netlist`` (c9688ea's clone, 3 threads; SDF from the routed databases at the slow
  and fast corners, written with the kit's 0.1.4 cell Liberty): ``BIST PASS: 43 cases, bist_en
  high for 10568 core cycles``. The fault-free run passes without delays and with the slow and
  fast SDF; the fault cases (without delays, and a stuck-at, a coupling and an NPSF case with
  its twin again with SDF) read back on
  ``tdo`` the fail bit of the macro that holds the fault, and each NPSF case's ``_missed``
  twin, run without its background, reads no fail bit, as in runs/r13_bist_netlist.rst. The
  TAP's start to done takes 80,850 ns in every case.
* ``make antenna-strict`` (the stricter deck of scripts/signoff/antenna_strict.py, run on this
  build's GDS from the checkout of e0fbac1 with ``--threads 3``)::

      ANTENNA PASS: fiber: no item in 18 rules of the stricter deck
      ANTENNA PASS: demod: no item in 18 rules of the stricter deck

  ``make antenna-strict-cases`` shows that it fails a planted gate whose diode joins only on
  Metal2 (7 items, Ant.b_Metal1 to Ant.b_TopMetal2), which the kit's own deck passes with no
  item, and passes the same gate with its diode joined on Metal1. The same deck, run before this
  build on r20's GDS, also found nothing.

The partition's timing views are written one corner to a session (flow/fiber/abstract.tcl),
as 'signoff help closing' now asks; this build's fiber_fast.lib gives core_clk's clock tree path
as 0.528 to 0.622 ns, against 1.118 to 1.312 ns in fiber_slow.lib.

Activity by unit
----------------

``make activity`` on r21's final netlists (build/activity; % of a unit's nets that toggle a cycle in
the virus, workload and BIST runs, then power at the typical corner)::

    activity: fiber toggle rate by unit, % of nets a cycle (virus, workload, bist)
    activity: u_config                               861     1.38     1.25    18.42
    activity: u_cordic                              7606     4.48     4.41     2.01
    activity: u_mixer                               3404    38.36    34.25    33.71
    activity: u_nco                                 1034    30.28    32.64    31.04
    activity: u_registers                            708     0.50     0.48     4.04
    activity: u_slot_gate                            365    10.96     9.69     3.84
    activity: u_state_a                              997     3.27     3.41    14.95
    activity: u_state_b                              920     3.38     3.25    17.01
    activity: u_strobe_delay                         125     0.09     0.09     0.01
    activity: u_track_loop                          2270     3.85     3.66     3.14
    activity: unassigned                               9     1.39     1.38     0.06
    activity: ports                                  310     9.60     7.53     9.01
    activity: clock tree                             413    85.08    85.08    86.68
    activity: all but the clock tree               18609    11.80    11.06    11.97
    activity: fiber power, typical corner: run, window (ns), cycles, total_mw, internal_mw, switching_mw, clock_mw, sequential_mw, combinational_mw, macro_mw
    activity: virus       15062.0 to  138369.0   16441   16.06   11.85    4.21    5.30    4.43    3.30    3.03
    activity: workload    15062.0 to  138369.0   16441   14.57   10.55    4.02    5.30    4.33    3.06    1.88
    activity: bist        44177.0 to   48264.0     545   27.67   23.30    4.37    5.40    5.30    3.07   13.90
    activity: demod toggle rate by unit, % of nets a cycle (virus, workload, bist)
    activity: u_adc_capture                          131    39.11    33.73     0.00
    activity: u_core_ready_sync                        3     0.00     0.00     0.00
    activity: u_core_reset_sync                        3     0.00     0.00     0.00
    activity: u_fiber* pins                          549     1.17     1.30     2.67
    activity: u_fiber*/clock tree                   1652    85.10    85.10    86.68
    activity: u_fiber*/ports                        1240     9.17     8.07     4.31
    activity: u_fiber*/u_config                     3444     0.94     0.85     7.30
    activity: u_fiber*/u_cordic                    30424     4.54     4.10     0.00
    activity: u_fiber*/u_mixer                     13616    38.21    36.53     6.17
    activity: u_fiber*/u_nco                        4136    27.82    10.02     8.80
    activity: u_fiber*/u_registers                  2832     0.43     0.48     0.81
    activity: u_fiber*/u_slot_gate                  1460    10.43     9.73     0.00
    activity: u_fiber*/u_state_a                    3988     3.29     3.11     6.83
    activity: u_fiber*/u_state_b                    3680     2.95     2.85     6.30
    activity: u_fiber*/u_strobe_delay                500     0.09     0.09     0.01
    activity: u_fiber*/u_track_loop                 9080     3.08     3.23     0.60
    activity: u_fiber*/unassigned                     36     1.39     1.39     0.00
    activity: u_jtag_tap                             290     0.21     0.21     0.74
    activity: u_mbist_ctrl                           339     0.18     0.18     6.03
    activity: u_reg_block                            727     0.10     0.07     0.00
    activity: u_reg_clock_mux                          2    37.50    37.50    37.50
    activity: u_reg_port                             323     0.14     0.15     0.00
    activity: u_reg_reset_sync                         4     0.00     0.00     0.00
    activity: u_result_path                            3     0.00     0.00     0.01
    activity: u_result_path.u_canceller            16067    19.53    11.15    12.65
    activity: u_result_path.u_dec_a                  642    13.99    12.05    22.99
    activity: u_result_path.u_dec_b                  552    15.19    14.38    24.74
    activity: u_result_path.u_decimator             4163    22.65    19.57    14.41
    activity: u_result_path.u_outbuf                 346     1.40     1.53    19.92
    activity: u_result_path.u_output                1101     0.16     0.22     0.78
    activity: u_result_path.u_ratio                  253     8.44     7.28    22.86
    activity: u_tap_clock_mux                          1    30.00    30.00    30.00
    activity: unassigned                               1   200.00   200.00   200.00
    activity: ports                                  470    27.47    24.23     0.70
    activity: clock tree                             531   189.44   189.44   189.44
    activity: all but the clock tree              102058    14.15    11.57     6.48
    activity: demod power, typical corner: run, window (ns), cycles, total_mw, internal_mw, switching_mw, clock_mw, sequential_mw, combinational_mw, macro_mw, top_mw, u_fiber0_mw, u_fiber1_mw, u_fiber2_mw, u_fiber3_mw
    activity: virus      181853.0 to  689108.0   67634  110.01   81.99   27.99   37.35   33.81   20.83   18.01   46.08   15.98   15.99   15.99   15.98
    activity: workload   181853.0 to  934868.0  100402  104.29   79.55   24.72   37.35   32.79   16.31   17.84   42.79   15.38   15.37   15.37   15.37
    activity: bist        88166.2 to  167426.2   10568  113.64   93.34   20.28   37.74   29.73    9.96   36.22   53.39   15.06   15.06   15.06   15.06
