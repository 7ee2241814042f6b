r15: third pass of both levels
==============================

Both levels were rebuilt on the platform's cell Liberty (revision 0.1.3), which synthesis and
the signoff command read, after r12 found that the flow's kit copy (0.1.4) reads the top's long
paths about 3% slower. The top also took two RTL changes, each named with its report line in
its commit, and the flow changes listed below. Commits b8ad944 to b4e5b9d.

What changed and why
--------------------

* RTL, decimator and canceller (b8ad944). The r11 setup misses were logic depth. The restart
  entry's sensor compare moves to cycle 5 and is carried as a flag, both arms of the start-over
  select are formed ahead so that ``restart`` only picks at the flops, and the canceller's
  change product takes its operands straight from flops, with V[40:24] x t_prev on a 17 x 11
  multiplier of its own. A 2-induction proof (tests/equiv/run.sh, doc/design_review.rst) shows
  the same outputs in every cycle.
* RTL, decimator write-back (3fd5d36), after the first sign-off of this pass put the decimator's
  write data into dec_b at -0.308 ns. The products of e0 = y[17:0] - rem move to cycle 6, so that
  cycle 7 keeps a 6 x 6 product and two adds ahead of the SRAM's 0.76 ns setup time.
* Keep-out. The core ends short of the quarter by the widest N-well overhang in the kit's cell
  layouts, read from the cell GDS at the floorplan (0.30 um beside, 0.39 um above and below).
  The obstructions start at the quarter itself: starting them at the core's corner, as before,
  made the grid drop the Metal1 rail on the core's edge east of the corner, and check_grid
  stopped the first placement of this pass on 39 unconnected VSS shapes.
* Shared partition inputs. Each of the 183 partition pins on a net shared by the four
  partitions (configuration and BIST buses, resets, test controls) gets its own buf_4 at
  placement, placed at the nearest rows east of its pin, so that the routed ECO has no
  1.6 mm bus to buffer.
* The top's flow reads SRAM views whose pin slew limits are a quarter tighter.
* Placement aims at +0.3 ns at the top. The ECO's useful skew is gone.
* ECO at both levels. It reads the routed extraction with sign-off's capacitance scaling
  (1.12 at the slow corner, 0.88 at the fast one), repairs slew, load and setup at the
  partition too, buffers SRAM outputs over 56 fF, takes the smallest gate that drives an SRAM
  pin one size up, and moves the cells whose pins the extraction does not reach by a site
  before routing their net again.
* Sign-off of the top counts each partition at 15.2 mW, its power in the top's BIST window.

Partition
---------

The partition was rebuilt from its floorplan. Its first sign-off on the new Liberty failed::

    FAIL  parasitics   fail slow_1p08V_125C: 1 of 19014 loaded nets have no or partial
                       parasitics (unrouted or open?): net4431
    FAIL  electrical   u_registers.u_staging_gate.u_cell/GATE 2.744 ns (at most 2.507);
                       u_mixer.i_sum[24]$_DFF_PN0_/Q 300.3 fF (at most 300)
    FAIL  slack        setup/func/slow_1p08V_125C: -0.085217 ns, u_mixer.i_sum[24]$_DFF_PN0_/Q
                       to u_cordic.fold_x[18]$_DFF_PN0_/D

The partition's ECO had repaired only the SRAM outputs and hold. ``net4431`` drives two
abutting sinks whose pins the extraction does not reach; the flow's own extraction reads the
same (``report_parasitic_annotation``: one partially unannotated driver, place4432/X).

.. list-table::
   :header-rows: 1

   * - Attempt
     - ECO
     - Sign-off
   * - 1
     - SRAM outputs and hold only
     - FAIL: parasitics, electrical, setup -0.085 ns
   * - 2
     - + slew, load and setup repair, the partial net routed again
     - FAIL: net4431 partial again; setup +0.008 ns (the ECO read +0.315)
   * - 3
     - + sign-off's scaled capacitance, the two sinks moved by a site
     - SIGNOFF PASS, setup +0.161 ns, hold +0.056 ns
   * - 4
     - + SRAM outputs over 56 fF buffered (committed ECO)
     - SIGNOFF PASS, setup +0.154 ns, hold +0.054 ns, 31 checks

Attempt 2's 0.31 ns gap between the ECO and sign-off was a string of buf_1 cells on the
``bist_en_in`` net, which sign-off's 1.12 times capacitance slowed by that much. Attempt 3 was
recorded (``--record``), and attempt 4 passes the record check against it. Power and IR are
taken at the partition's BIST window (r16): 28.15 mW and 0.066% static drop.

Top, round 1 (RTL b8ad944)
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold (ns)
     - Notes
   * - placement
     - +0.311
     - n/a
     - 182 partition buffers
   * - clock tree
     - +0.040
     - +0.047 (fast)
     - 782 buffers
   * - global route
     - -0.975
     - -0.637 (fast, before repair)
     - overflow 0
   * - detailed route
     -
     -
     - 0 violations after 23 min; 57 antenna violations, diodes, second pass
   * - ECO, flow extraction
     - +0.005
     - +0.033
     - dec_b clock +0.50 ns, 177 drivers upsized, 491 cells changed
   * - sign-off
     - -0.308
     - +0.020
     - 21 endpoints, all decimator write data into dec_a and dec_b

Sign-off of round 1 passed 28 checks. The canceller and the decimator's cycle 6 were gone from
the failing paths, and so were the configuration nets::

    FAIL  crossings    u_jtag_tap.tdo (tck) to scan_out[19] (core_clk)
    OPEN  electrical   u_result_path.u_dec_b.u_macro/A_MEN 0.6274 ns (at most 0.5952);
                       u_result_path.u_dec_a.u_macro/A_DOUT[26] 67.57 fF (at most 64)
    OPEN  slack        setup/func/slow_1p08V_125C: -0.30793 ns, u_result_path.u_decimator.
                       stage7_index[1]$_DFF_PN0_/Q to u_result_path.u_dec_b.u_macro/A_DIN[29];
                       21 of 4980 endpoints miss, by 2.426 ns in all
    PASS  ir           0.595% at 112.0 mW (each partition at 15.2 mW)

The chain that scan stitching ends on the TAP now ends on ``tdo`` instead of ``tdo_en``; the
crossing entry names both. The dec_a read path had only 0.106 ns to spare, so the ECO could
not move dec_a's clock, and the write data stayed short. That called for the write-back change
of 3fd5d36. The ECO read 62 fF or less on the A_DOUT pin that sign-off put at 67.6 fF, and an
a21oi_1 drove A_MEN; the ECO's threshold and gate sizing followed (b4e5b9d).

The own checks on round 1's layout (runs on copies of its databases)::

    CLOCK PASS: 6 mode and corner sessions, insertion, skew and clock-tree slew within limits
      core_clk slow: insertion 2.608 ns, skew 0.583 ns; fast: 1.155 ns, 0.238 ns
      partition pins 0.907 ns, inside 1.546 ns
    LAYOUT PASS: demod database
    LAYOUT GDS PASS: keep-out clear below TopMetal2 and TM2.bR met

So the keep-out and the skew are closed by the floorplan and by taking the useful skew out.

Top, round 2 (RTL 3fd5d36, reverted)
------------------------------------

3fd5d36 formed the products of e0 = y[17:0] - rem in cycle 6, so that the write-back kept only a
6 x 6 product. Placement read -0.29 ns where round 1 had read +0.31 ns, with a string of 17 buf_1
rebuffers on the new cycle-6 path, and global route read -1.515 ns against round 1's -0.975::

    Startpoint: u_result_path.u_canceller.result_remainder[7]$_DFF_PN0_
    Endpoint: u_result_path.u_decimator.stage7_window_terms[30]$_DFF_PN0_
       2.875 clock network delay (launch)      2.250 clock network delay (capture)
      10.912 data arrival time                 9.396 data required time   -1.515 slack

Cycle 6 now held the 28-bit subtract, the 5 x 28 product and two adds from the canceller's
output flops, which the tree clocks 0.6 ns after the decimator's. Two tries at taking the
rebuffer strings out at placement made it worse (all strings: -3.86 ns; single-load strings:
-1.78 ns), so both were dropped, the run was stopped at detailed routing and the decimator went
back to b8ad944 (commit 8821028). A proof of the restructure was started but is moot.

Top, ECO rounds on round 1's routed database
--------------------------------------------

With the decimator back at b8ad944, synthesis gives round 1's netlist again (every synthesized
cell of round 1's final netlist is in it under the same name), so the ECO stage ran again on
round 1's routed database.

.. list-table::
   :header-rows: 1

   * - Round
     - ECO
     - Sign-off setup, slow (ns)
     - Electrical
   * - 1
     - as in round 1 (b8651b6)
     - -0.308, 21 endpoints
     - A_MEN 0.627 ns, A_DOUT 67.6 fF
   * - 1b
     - SRAM outputs over 56 fF buffered (4 on dec_a), gates on SRAM pins one size up (b4e5b9d)
     - -0.288, 22 endpoints, dec_b A_DIN[29]
     - clean
   * - 1c
     - as 1b, dec_b's clock allowed to move 0.9 ns (it found a leaf 0.58 ns later)
     - -0.360, 20 endpoints, dec_a A_DIN[26]
     - clean
   * - 1d
     - as 1b, a buf_8 beside each flop that drives over 100 fF on a failing path (273b68c):
       stage7_index[0,1,3,4], stage7_error[5], change_ratio[3,4]
     - -0.214, 10 endpoints, -1.55 ns in all
     - clean

Round 1c was not kept. In every round the failing paths start at ``stage7_index``, whose
sdfrbpq_2 drives 175 fF at 0.57 ns of slew into the write-back multiplier::

     6  175.0085    0.5696    0.7559    3.2486 ^ u_result_path.u_decimator.stage7_index[1]$_DFF_PN0_/Q

Round 1d is the committed state. The partition's ECO took the same rule and buffered
``u_mixer.i_sum[24]`` (300 fF); the partition signs off again (attempt 5: setup +0.145 ns, hold
+0.054 ns, 31 checks).

Sign-off of round 1d (``signoff run signoff/demod.toml``)::

    OPEN  slack        setup/func/slow_1p08V_125C: -0.21436 ns, u_result_path.u_dec_b.u_collar.
                       read_word[10]$_DFFE_PN0P_/Q to u_result_path.u_decimator.
                       stage7_window[29]$_DFF_PN0_/D; 10 of 4980 endpoints miss, by 1.551 ns in all
    OPEN  record       no passing run of the top to record yet
    SIGNOFF OPEN demod (not signed off): 30 passed; open: slack, record
    figures: power_mw=112.05 setup_slack_ns=-0.21436 hold_slack_ns=0.021856 ir 0.596%

The ten failing endpoints::

    -0.2144  u_dec_b.u_collar.read_word[10]  to  u_decimator.stage7_window[29]   (cycle 6)
    -0.1992  u_decimator.stage7_index[2]     to  u_dec_a.u_macro A_DIN        (write-back)
    -0.1644  u_dec_b.u_collar.read_word[10]  to  u_decimator.stage7_window[30]
    -0.1619  u_decimator.stage7_index[2]     to  u_dec_a.u_macro A_DIN
    -0.1562  u_decimator.stage7_index[2]     to  u_dec_b.u_macro A_DIN

What is left is the decimator's own arithmetic. Cycle 6 forms the dump word (a 24-bit add on
dec_b's read data), the anchor shift and the 34-bit re-base of the carried sum; cycle 7 feeds
the 5 x 28 product and a four-operand sum straight to the SRAM inputs. Moving the product into
cycle 6 overloaded that cycle (round 2). The next step is an extra stage that registers the new
sums and writes them a cycle later, two cycles behind the reads, with the restart-entry hazard
widened to match; that is a schedule change and needs its own review, so it was not started.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r15 (round 1d)
   * - setup, slow corner
     - -0.216 ns, 17 endpoints
     - -0.214 ns, 10 endpoints
   * - hold, worst
     - +0.014 ns
     - +0.022 ns
   * - electrical
     - 9 slew and 4 load pins over
     - clean
   * - crossings
     - pass
     - pass
   * - IR at the BIST run
     - 0.58% at 108.6 mW
     - 0.596% at 112.05 mW (partitions at 15.2 mW each)
   * - partition setup / hold
     - +0.160 / +0.069 ns (r10)
     - +0.145 / +0.054 ns

Own checks on round 1d's layouts (``make own``)::

    CLOCK PASS: 6 mode and corner sessions, insertion, skew and clock-tree slew within limits
      core_clk slow: insertion 2.608 ns, skew 0.583 ns; fast: 1.155 ns, 0.238 ns
    flat timing: func slow: setup WNS -0.214 ns, TNS -1.551 ns, 10 endpoints   (FAIL, as sign-off)
    LAYOUT PASS: fiber database, demod database
    LAYOUT GDS PASS: build/demod/final.gds, keep-out clear below TopMetal2 and TM2.bR met
    SCAN PASS: fiber, 4 chains; demod, 20 chains
    POWER PASS: the bist run draws most; every level within its IR share in every run,
                and within 2.0% together at 1.25 times
      demod bist 111.37 mW, VDD 0.576%, VSS 0.571%; both levels 0.679% / 0.779%,
      0.848% / 0.974% at 1.25 times

The flat session now reads the same slack as sign-off on every path that fails, since it times
the cells on the same Liberty (r12).

``make bist-netlist`` on these netlists (4 threads, about 45 minutes)::

    BIST PASS: 43 cases, bist_en high for 10568 core cycles

Not run on these layouts: ``make activity`` and ``make views`` (their records are on r11's
netlists), the stricter antenna deck, and ``make signoff`` end to end. The
top's stage files before the routed database were rebuilt after the ECO rounds by the committed
flow, which gives round 1's routed database again; that rebuild was not carried past the clock
tree, so the identity of the routed database rests on the unchanged flow and netlist, not on a
comparison.
