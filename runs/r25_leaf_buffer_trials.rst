r25: two trials of the top's clock tree with buf_16 in the trunk
=================================================================

r24 gave the top the partition's tree of buf_4 and buf_8 buffers and cut the top's drop by a
third, but its setup slack fell from +0.213 to +0.086 ns. The worst path ran inside the
canceller, between two branches of the trunk that arrived 0.35 ns apart, and we suspected the
trunk's buf_8 buffers, whose delay follows their load more than a buf_16's does. Both trials
here keep the trunk and root on buf_16 (``-tree_buf sg13g2_buf_16``) and make only the leaf
buffers small (``-sink_clustering_buffer``), with two sites of padding at the top:

* r25a: leaves of sg13g2_buf_8.
* r25b: leaves of sg13g2_buf_4.

Both copied r23's build, restarted the top at its clock tree stage on 7 flow threads each, side
by side, and ran ``signoff run --only timing,layout`` and ``make own-power`` on the result. The
tree keeps r23's shape in both (367 leaves, 50 trunk buffers, 96 fanout buffers of buf_16), and
at the clock tree stage the slow corner read -0.250 ns in r25a against -0.259 ns in r23 and
-0.328 ns in r24.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r23 (release 1.1)
     - r24 (all small)
     - r25a (buf_8 leaves)
     - r25b (buf_4 leaves)
   * - sign-off setup, top, slow corner
     - +0.213 ns
     - +0.086 ns
     - +0.105 ns
     - +0.090 ns
   * - sign-off hold, top
     - +0.079 ns
     - +0.091 ns
     - +0.073 ns
     - +0.086 ns
   * - sign-off power, top at the BIST run
     - 114.55 mW
     - 109.42 mW
     - 110.44 mW
     - 108.09 mW
   * - sign-off IR, top VDD / VSS
     - 0.585% / 0.514%
     - 0.511% / 0.476%
     - 0.529% / 0.486%
     - 0.510% / 0.471%
   * - own IR, top VDD / VSS (worst run)
     - 0.627% / 0.535%
     - 0.436% / 0.380%
     - 0.456% / 0.304%
     - 0.416% / 0.290%
   * - own IR through both levels, VDD / VSS
     - 0.735% / 0.654%
     - 0.543% / 0.500%
     - 0.564% / 0.424%
     - 0.523% / 0.410%
   * - core_clk port skew, slow
     - 0.154 ns
     - 0.216 ns
     - 0.133 ns
     - 0.174 ns

The worst setup paths moved with every tree, and none of them is the same path twice::

    r25a  0.1051 ns  u_decimator.stage7_index[1] to u_decimator.stage8_weighted[30]
          0.1105 ns  u_dec_b.u_collar.read_word[11] to u_decimator.stage7_error[25]
          0.1494 ns  u_canceller.change_ratio[2] to u_canceller.estimate_product[29]
    r25b  0.090046 ns u_canceller.change_ratio[2] to u_canceller.estimate_product[29]

Keeping buf_16 in the trunk did not give the slack back. In r25a the canceller path is at
+0.149 ns, still 0.06 ns under r23's worst, and two decimator paths that had room in r23 took
its place. Five paths of r25a lie between +0.105 and +0.164 ns, the four trees put three
different paths first (r23's was the canceller's ``serve_slot`` to ``time_product[20]``), and
their worst slacks span 0.13 ns. We read r23's +0.213 ns as the good end of that spread rather
than a gain from its buf_16 leaves. In r25a the worst VSS tile still sits on the trunk buffer
``clkbuf_4_9_0_core_clk_regs`` (sign-off: 5.83 mV at (1853.52, 608.19)), so a buf_16 trunk
keeps the top's original hot spot.

Decision
--------

Every variant meets timing in every mode and corner and lowers the top's drop. The flow takes
r24's settings, the same at both levels (75fa517), because they move the worst tile off the
clock buffer column, and a build from r23's placement on 8 flow threads repeats r24 exactly
(r26 did, byte for byte). r25b's buf_4
leaves gave the lowest drop, and are the next step if the top needs more room under its 1.1%.

Not run
-------

No drc, lvs, own clock, flat timing or scan checks on these trials, and no record or release
run. Their builds ran on 7 threads, so their routing is not what an 8-thread run gives.
