r12: flat timing against sign-off on the r11 top
================================================

On the r11 databases the own flat check (both final netlists, each partition copy with its own
SPEF) read the top's decimator path ``written_sensor[4]`` to ``stage7_error[24]`` at -0.423 ns
(71 endpoints), where sign-off's run of the top on the partition views reads -0.216 ns. It also
read hold -0.018 ns at the fast corner on 4 endpoints where sign-off reads +0.014 ns. The path
lies wholly inside the top, so the partition views could not explain it.

Cause
-----

The two sessions time the standard cells on different Liberty files. Sign-off, like synthesis,
reads the platform's copy of the IHP SG13G2 cell Liberty, revision 0.1.3. The flat session read
the kit's ``libs.ref`` copy, revision 0.1.4. The kit's release notes for 0.1.4 say that the
Liberty models were re-characterized with newer characterizer and simulator versions, so timing
values differ. 0.1.4 also gives 392 of the 412 input capacitance ranges two different ends,
where 0.1.3 has one value (``sg13g2_buf_16`` pin A rises at 14.95 to 17.28 fF against
16.24 fF). So the late path sees heavier loads and the early path lighter ones. Every stage of the data path is slower in 0.1.4,
by 0.7% to 6.8%, and its loads are larger (0.1.3 above, 0.1.4 below)::

     8   81.3030    0.5174    0.5879    5.4889 ^ fanout14018/X (sg13g2_buf_1)
     7   61.2151    0.3932    0.5300    6.0189 ^ place10629/X (sg13g2_buf_1)
                              0.1725    9.7455   clock reconvergence pessimism

     8   84.5079    0.5374    0.6027    5.5584 ^ fanout14018/X (sg13g2_buf_1)
     7   63.0536    0.4047    0.5430    6.1014 ^ place10629/X (sg13g2_buf_1)
                              0.2019    9.7486   clock reconvergence pessimism

We forced a session through exactly the pins of sign-off's path and summed each part of it.
The data path accounts for most of the gap. The wider early/late split of the clock is largely
given back by the larger reconvergence credit on the 1.81 ns of clock path that launch and
capture share (to ``clkbuf_2_1_0_core_clk_regs``). Under 0.1.4 a second
route through ``_19518_`` becomes the worst path at -0.423 ns.

.. list-table::
   :header-rows: 1

   * - Part of the path (ns)
     - Cell Liberty 0.1.3
     - Cell Liberty 0.1.4
     - Change (ps)
   * - launch clock latency
     - 2.8129
     - 2.8389
     - +26.0
   * - data path
     - 6.7887
     - 6.9615
     - +172.8
   * - capture clock latency (early)
     - 2.2930
     - 2.2664
     - -26.6
   * - clock reconvergence pessimism
     - 0.1725
     - 0.2019
     - +29.4
   * - library setup time
     - 0.3598
     - 0.3613
     - +1.5
   * - slack
     - -0.2161
     - -0.4132
     - -197.1

Once the flat session reads the 0.1.3 Liberty, its setup WNS, TNS and violating endpoint count
at the slow corner are the same as in sign-off's ``sta.tsv``. So is its hold WNS at both corners.
Every cell and net delay, slew and load on the path, both clock latencies and the reconvergence
term then match sign-off's ``setup.rpt`` line for line, so the remaining candidates are ruled out
on this path. Both sessions read the same ``demod_func.sdc``, with 5% derates on cells and nets,
0.22 ns setup uncertainty, ``sg13g2_buf_4`` drivers and 20 fF loads. They also read the same sign-off SPEF, with every driver annotated (the
616 that the flat report lists are dummy clock loads with no net). The SRAM views match as well,
because sign-off's copies of the 64x64 and 256x48 Liberty differ from the kit's only in the
unit of ``max_capacitance``. The partitions take their clock from a separate branch
(``clkbuf_0_core_clk``), not from the register trunk that starts at ``delaybuf_3_core_clk``, so
the clock-pin capacitance of the partition view does not reach this path.

The fast-corner hold misses have the same cause. All four are data inputs of the decimator SRAMs
(``u_dec_a`` pins ``A_DIN[3]`` and ``A_DIN[27]``, ``u_dec_b`` pins ``A_DIN[30]`` and
``A_DIN[19]``), with a hold time of 0.38 to 0.41 ns. At the fast corner 0.1.4 makes the launch
clock 16.0 ps and the data path 16.4 ps faster on ``stage7_carry[2]`` to ``u_dec_a`` ``A_DIN[3]``.
The later capture (+14.3 ps) is cancelled by the reconvergence credit (-14.5 ps), so the slack
goes from +0.0138 to -0.0184 ns.

Fix
---

``scripts/signoff/flat_session.tcl`` now reads the cell Liberty from
``$FLOW_HOME/platforms/ihp-sg13g2/lib``, as sign-off does, and stops when ``FLOW_HOME`` is not
set. The SRAM views still come from the kit. The planted faults of the flat check still fail,
but the figures that they print moved, so ``signoff/demod.toml`` now expects these lines::

    flat timing: func slow: setup WNS -9.299 ns, TNS -9.299 ns, 1 endpoints   (was -9.292)
    clock: func slow: core_clk skew 1.554 ns over 0.7 ns                       (was 1.556)

The clean copy of the fault case passes both checks.

.. list-table::
   :header-rows: 1

   * - Flat check on the r11 databases
     - Sign-off (top on partition views)
     - Flat, kit Liberty 0.1.4 (before)
     - Flat, platform Liberty 0.1.3 (after)
   * - setup WNS, func and bist, slow
     - -0.216 ns
     - -0.423 ns
     - -0.216 ns
   * - setup TNS, func and bist, slow
     - -2.160 ns, 17 endpoints
     - -11.525 ns, 71 endpoints
     - -2.160 ns, 17 endpoints
   * - hold WNS, slow
     - +0.071 ns
     - +0.011 ns
     - +0.071 ns
   * - hold WNS, fast
     - +0.014 ns
     - -0.018 ns, 4 endpoints
     - +0.014 ns
   * - setup WNS, func, fast
     - +2.484 ns
     - +2.404 ns
     - +2.501 ns
   * - core_clk insertion / skew, slow
     - n/a
     - 2.821 / 0.798 ns
     - 2.799 / 0.799 ns

Flat shift mode reads +2.908 ns of setup at the slow corner and +3.466 ns at the fast one.
Shift mode, like func and bist, holds +0.071 ns at slow and +0.014 ns at fast.

What still differs
------------------

After the fix, top register-to-register paths agree with sign-off to within 10 ps at both
corners. The exceptions are two BIST status paths in ``u_mbist_ctrl``, which differ by up to
51 ps with more than 4 ns of slack. Three other differences remain, and none of them hides a
violation on r11:

* Paths that start at a partition output are read up to 0.196 ns later by the flat session at
  the slow corner (``u_canceller.held_phase[91]`` from ``u_fiber3`` ``track_valid``: 4.467 ns in
  sign-off, 4.271 ns flat). We rebuilt the view in a scratch copy of ``flow/fiber/abstract.tcl``
  and timed the top on it. The view is written with an ideal clock edge on ``core_clk``, which
  is worth 139 ps. The top's tree delivers 0.12 to 0.29 ns of slew at the four partition clock
  pins at the slow corner. Nominal RC and the 0.1.4 cells account for 56 ps. A view written from
  sign-off's slow extraction and the 0.1.3 cells, with 0.2945 ns of clock slew, gives 4.273 ns.
  The view's clock-pin capacitance (92.9 fF, or 97.8 fF from sign-off's extraction) moves the
  top's arrival at the partition pin by only 4 ps. We left the view unchanged. One baked-in slew
  serves four copies at 0.12 to 0.29 ns, and a large value corrects the output arcs but makes
  the input setup arcs optimistic. The flat check therefore stays the judge of boundary paths.
  These paths keep at least 3.3 ns of setup slack at the slow corner and 0.18 ns of hold slack
  at the fast one.
* Port paths differ by up to 0.115 ns at the slow corner. The port delays count from the mean
  clock arrival at the registers. In plain ``sta`` the ``at_mean_arrival`` procedure that the SDC
  sources counts the partitions' flops and the SRAM clock pins in that mean, while in sign-off's
  ``openroad`` session it leaves block masters out. The worst port slacks are 0.398 ns in sign-off against 0.513 ns flat for
  setup at the slow corner, and 0.335 ns against 0.303 ns for hold.
* The flow's own stages read the kit's 0.1.4 cells (``flow/common.tcl``: placement, clock tree,
  routing, ECO and the partition view), as do the power, IR and scan scripts. Synthesis and
  sign-off read 0.1.3. On the same parasitics the flow's repair would read the top's worst path
  about 0.2 ns slower at the slow corner than sign-off does. Which revision is closer to silicon was not judged here,
  and sign-off's slack figures rest on 0.1.3.

What was run
------------

The six flat sessions (func, shift and bist at slow and fast) were run with the fixed script on
the r11 sign-off outputs, followed by ``flat_timing.py`` and ``clock.py``. The two planted faults
and the clean case were run by hand on patched copies of ``tests/cases/faults/flat_case``. The
comparison sessions (path forced through sign-off's pins, every endpoint's slack against
sign-off's ``sta.tsv``, the top on a rebuilt partition view) were scratch ``sta`` and
``openroad`` sessions and are not kept. The following were not run: ``signoff`` itself (its
fault check included), ``make own``, the flow, and the typical corner of the flat check. The
clock check still fails on skew, 0.799 ns against 0.7.
