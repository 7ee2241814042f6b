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
