r29: the top's setup margin, four trials on r26's routing
==========================================================

Release 1.2 met setup at the top by +0.086 ns (r26), against +0.213 ns in release 1.1. Its worst
paths run inside the canceller, from ``change_ratio`` to ``estimate_product``, and launch on a
late leaf of the clock tree while they capture on an early one::

    r26  clkbuf_leaf_208 (launch)  2.485 ns    clkbuf_leaf_70 (capture)  9.631 - 7.5 = 2.131 ns
         clock reconvergence pessimism 0.151 ns    slack +0.0865 ns

Reading the routed tree shows why. At the slow corner its 367 leaf buffers fall into two groups,
176 between 2.25 and 2.42 ns and 191 between 2.45 and 2.63 ns. At the clock tree stage, on
placement parasitics, the same tree spans only 2.30 to 2.49 ns, so the split appears with the
routed clock wires, after the tree builder has balanced it. Synthesis also merges the
canceller's two copies of the ratio (``estimate_ratio`` is gone from ``1_synth.v``), so
``change_ratio`` drives both multipliers through four buffers (0.63 ns) and every one of the
five worst paths starts there. In a small test module, ``(* keep *)`` on such a register did
not stop Yosys 0.69 from merging it.

Each trial copied r26's build and ran the top's ECO rounds again by hand on 4 to 6 threads, all
with the scan-enable budget of r30, then ``signoff run --only timing``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Sign-off setup, slow
     - Hold, fast
     - Router
   * - A1
     - scan_en budget only (r30); the ECO no longer works on it
     - -0.0001 ns (canceller)
     - +0.094 ns
     - clean
   * - A2
     - A1, and leaf delays in the first round (``flow/demod/leaf_skew.tcl``)
     - +0.127 ns (``phase_ready``); canceller +0.242 ns
     - +0.050 ns
     - 31 shorts on TopMetal1
   * - A3
     - A1's first round, second round at a 0.6 ns margin
     - +0.084 ns (canceller)
     - +0.093 ns
     - clean
   * - A4
     - A1's first round, second round at 0.6 ns with the leaf delays
     - +0.273 ns (``phase_ready``); canceller +0.287 ns
     - +0.056 ns
     - clean

A1 took the scan-enable paths out of the ECO's way, but its second round still reported the
canceller's worst path at +0.287 ns after its repairs, where sign-off found -0.0001 ns. The
repairs time each net they change with no wire (EST-0027), so on the nets of that path the
estimate ran about 0.3 ns optimistic. A3 doubled the margin of the second round, which holds
sign-off at r26's level on the same first round.

A2 and A4 delay early leaves. After the first round's extraction, each leaf whose registers
capture a path under 0.3 ns and launch with more room gets sg13g2_buf_2 cells ahead of it,
until it has moved by half the difference of its capture and launch slack, at most 0.3 ns and
never past the 90th percentile of the leaves' arrivals. A2's first version set a variable of
the ECO's own scope (``before``), so the ECO took every cell as changed, rerouted the whole top
(27,179 cells, 26,765 nets) and left 31 shorts on TopMetal1 over the partitions. With that
fixed, A4 put the delays into the second round: 16 leaves with 27 buffers, 153 cells changed,
321 nets rerouted, no routing violation. The canceller's capture leaf now arrives 0.21 ns
later::

    A4   clkbuf_leaf_208 (launch)  2.492 ns    leaf_delay (2 x buf_2), clkbuf_leaf_70 (capture) 9.848 - 7.5 = 2.348 ns
         clock reconvergence pessimism 0.152 ns    slack +0.2873 ns

The worst path of A4 is the ``phase_ready`` input into the output stage's ``occupancy``
(+0.273 ns), whose budget counts from the mean register, so the delays can move it either way.

The own clock check on A4, with r26's partition, reads 0.483 ns of core_clk skew over the
registers of both levels at the slow corner and 0.233 ns at the fast one (r26: 0.539 and 0.272),
0.716 ns with the SRAM clock pins (r26: 0.782) and 2.685 ns of insertion::

    clock: func   slow   core_clk       7873      2.685  0.483
    clock: func   fast   core_clk       7873      1.192  0.233
    CLOCK PASS: 6 mode and corner sessions, insertion, skew and clock-tree slew within limits

Decision
--------

The flow takes A3's margin (1244ddc) and A4's leaf delays in the second round (3d16f3c). The
release build (r31) rebuilds both levels from synthesis with them, and its figures decide
item by item. Holding the canceller's two ratio registers apart in synthesis is left for later.

Not run
-------

drc, lvs, power and the other own checks on these trials; the own clock check ran on A4 only.
The partition was not rebuilt.
