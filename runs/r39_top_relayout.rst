r39: the top laid out again with its reset crossings mended and clock gating
============================================================================

Revision 2 became the RTL in ``rtl/`` (72c2ae3). The register port's acknowledge, the held
access that ``reg_rst_n`` could clear while the core side captured it, and the TAP's capture of
``bist_result`` were mended, and the top's registers that load on an enable were put behind
``clock_gate`` (22d776e). The top was then built from synthesis on the partition of the same
run, with ``make fiber-final fiber-gds fiber-abstract FLOW_THREADS=4`` and ``make demod-final
demod-gds FLOW_THREADS=8``, and signed off with ``signoff run`` at both levels and ``make own``.
The figures below are from that build, at commit 679cb7b's flow for the stages up to 12_eco and
6280d29's sign-off scripts.

Synthesis and placement
-----------------------

The top's own logic is 21,718 cells after synthesis (23,674 in revision 2's ECO build, r37),
because the enables of the gated registers no longer need feedback multiplexers. It holds 36
``sg13g2_slgcp_1`` gates. The floorplan check on the placed top reads::

    floorplan: clock gating: 1393 of 2429 top flops behind 36 clock gates (57.3%)
    FLOORPLAN PASS: demod, build/demod/6_place.odb

and on CI's placed top with every gated flop moved onto its gate's own clock
(tests/cases/faults/top_gates_bypassed.tcl)::

    floorplan: clock gating: 0 of 2429 top flops behind 36 clock gates (0.0%)
    FLOORPLAN FAIL: clock gating: 0.0% of the top flops behind clock gates, below 50%

Clock tree
----------

The first CTS stage stopped::

    flow: register tree behind 16 delay buffers; partitions' registers 2.557 ns (view  inside 1.330 ns), goal 2.497 ns
    Error: cts.tcl, 33 only 931 registers on the register tree

The tree builder hangs the clock gates on the main tree's leaves and on delay chains of their
own, and balances them to the same late target as the register tree. A replay of the stage
read the ungated registers at a mean of 3.030 ns and the gated ones at 2.873 and 2.951 ns, 19
delay chains in all, against the partitions' registers at 2.557 ns. register_latency.tcl now
trims every chain from the root outward (679cb7b). The stage then gave::

    flow: 19 delay chains lead to the top's registers and partitions; ...
    flow: chain from delaybuf_59_core_clk: 4 delay buffers out, its 931 registers now at a mean of 2.634 ns
    flow: chain from delaybuf_51_core_clk: 3 delay buffers out, its 837 registers now at a mean of 2.612 ns
    flow: 20 delay buffers removed; top registers at 2.583 ns, partitions' at 2.557 ns
    flow: clock tree 937 buffers
    flow: slow setup WNS   0.072 ns TNS      0.00 ns, hold WNS   0.075 ns TNS      0.00 ns

The SRAM branches aim 0.1 ns ahead of the mean register (0.3 ns before, 46c8c97) and came out
at 2.404 to 2.498 ns against their aim of 2.483 ns.

Routing and ECO
---------------

Global routing had no overflow. The slow corner read -0.616 ns of setup after global routing
and -0.458 ns on the routed database's extraction (canceller ``result_remainder``, decimator
``stage7_error`` and the read of ``dec_a`` into its collar), which the two ECO rounds repaired.
Detailed routing took 49 minutes, the two ECO rounds 25 minutes each and the stricter antenna
stage 39 minutes for two rounds (10 items, then none). The top's stages took 2 h 39 min.

On the routed database the top's ``core_clk`` registers arrived at 2.273 to 2.950 ns (ADC
capture 2.27 to 2.30 ns, the ungated register tree 2.63 to 2.95 ns), 0.22 ns later than the
CTS estimate for the ungated tree. The ECO's SRAM clock shift read its register range as 1.101
to 2.950 ns, because it counted the synchronizers on reg_clk's side, and moved ``dec_a``'s
clock 0.5 ns early for a read that missed by 0.336 ns::

    flow: top register clock arrivals 1.101 to 2.950 ns
    flow: u_result_path.u_dec_a.u_macro write 1.364 ns, read -0.336 ns, clock to move -0.500 ns

The second ECO round delayed 16 register-tree leaves by one buffer each toward 2.936 ns for
setup (leaf_skew.tcl).

Sign-off
--------

The partition of this run gave ``SIGNOFF PASS fiber: 31 passed; not applicable: frozen,
rebuilt, levels`` (setup +0.142 ns, hold +0.051 ns, 867,860 um of wire, as in release 1.3).

The top's ``final_timing.txt``::

    func   slow setup worst slack   0.466 ns, TNS     0.00 ns, hold worst slack   0.140 ns, TNS     0.00 ns
    func   fast setup worst slack   2.505 ns, TNS     0.00 ns, hold worst slack   0.048 ns, TNS     0.00 ns
    shift  slow setup worst slack   2.388 ns, TNS     0.00 ns, hold worst slack   0.140 ns, TNS     0.00 ns
    shift  fast setup worst slack   3.145 ns, TNS     0.00 ns, hold worst slack   0.043 ns, TNS     0.00 ns

``signoff run signoff/demod.toml --out build/signoff/demod_final -j 4`` passed lock, design,
size, structure, placement, antenna, routing, crossings (22 of 22, with the rewritten reasons),
equiv, lvs, parasitics, electrical, slack, corners, power, grid, constrained, exceptions, sdc,
rtl, bench (16 of 16), coverage (99.70% of lines, 99.57% of branches), drc and macros, and
failed one check::

    FAIL  clocks       24 of 27 items passed, 1542 s
            fail slew/func/typ_1p20V_25C: 188.6 ps (at most 150), u_result_path.u_decimator.g_line[5].time_tag[8]$_DFF_PN0_/CLK; 16 of 2429 pins over

The pins are flops of the decimator's result lines. Each line gate (``sg13g2_slgcp_1``, the
kit's only clock gate) drives its 25 flops directly: the tree builder made no tree behind these
small gated nets, while it did behind the larger ones (``reference_clk``, ``stage7_clk``,
``stage9_clk`` each have four buffers). The mend belongs in the clock tree stage: a buffer
behind every gate whose net it leaves unbuffered with more than 8 loads, as Liberty's fanout of
8 already asks of the other clock nets. (This cause is wrong: each line gate had a tree of
five ``buf_16``, whose leaves mixed the gate's two groups of registers 300 um apart;
runs/r40_top_clock_balance.rst.)

gatesim (22 of 22), mutants (28 of 30, and 17 of 20 control mutants), levels and goals passed
as well. The verdict was ``SIGNOFF FAIL demod (not signed off): 29 passed; failed: clocks,
faults, record``. The faults check could not apply one planted fault::

    error dropped_wraps: patch exited with 1: 1 out of 1 hunk FAILED

because the gate enable that the patch edits gained its ``~rst_n`` term after the patch was
written. The patch was rewritten against this RTL, and ``signoff run --only faults`` on it is
reported below. The record check fails because the figures moved with the new layout::

    fail cell_area_um2: 4.0866e+05, recorded as 3.9005e+05 (within 7.8e+03)
    fail excepted_endpoints: 5670, recorded as 5806 (within 0.02)
    fail power_mw: 97.734, recorded as 109.33 (within 2.19)
    fail synth_cells: 21710, recorded as 23080 (within 462)

It is taken again once a layout of this RTL is signed off. Sign-off's own power figure falls
from release 1.3's 109.33 mW to 97.73 mW with the clock gates.

``signoff run signoff/demod.toml --only faults`` with the rewritten patch then gave ``PASS faults 10
of 10 items passed``, dropped_wraps and dropped_clear_wins caught by the bench.

``make own`` on this build::

    CLOCK FAIL: 3 findings
    FLAT TIMING PASS: 6 mode and corner sessions without negative slack
    LAYOUT PASS: fiber database build/fiber/final.odb
    LAYOUT PASS: demod database build/demod/final.odb
    LAYOUT GDS PASS: build/demod/final.gds, keep-out clear below TopMetal2 and TM2.bR met
    SCAN PASS: fiber, 4 chains shifted in test_mode with scan_en high
    SCAN PASS: demod, 20 chains shifted in test_mode with scan_en high
    POWER PASS: the bist run draws most; every level within its IR share in every run, and within 2.0% together at 1.25 times; 10 maps drawn

The own power check reads the top at 89.2 mW in the virus run and 90.6 mW in the bist run
(31.7 and 36.7 mW of them the top's own logic), with the top's static drop at 0.398% (VDD,
bist run) and both levels at 0.814% at 1.25 times virus power (0.852% in release 1.4).
Sign-off's own IR check reads the top at 0.461% VDD and 0.419% VSS, against release 1.4's
0.517%.
Flat timing reads setup +0.142 ns (the partition's own path) and hold +0.038 ns.

The skew miss
-------------

The own clock check, now over every sink::

    clock: mode   corner clock     registers  srams  insertion   skew  register_skew  sram_skew
    clock: func   slow   core_clk       7899     16      3.083  0.980          0.785      0.909
    clock: func   fast   core_clk       7899     16      1.364  0.442          0.356      0.367
    clock: func slow: core_clk skew 0.980 ns over 0.7 ns

Arrivals at the slow corner (``build/own/flat/func_slow/registers.tsv``):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - top, ADC capture
     - 60
     - 2.298
     - 2.310
     - 2.326
   * - top, other registers
     - 2,215
     - 2.348
     - 2.741
     - 3.083
   * - top SRAMs
     - 4
     - 2.103 (``dec_a``)
     - 2.594
     - 2.837
   * - partitions' registers
     - 5,624
     - 2.523
     - 2.760
     - 2.982
   * - partitions' SRAMs
     - 12
     - 2.740
     - 2.889
     - 3.012

Three causes, each about a third of the miss:

* ``dec_a``'s clock at 2.103 ns. The ECO's SRAM clock shift took its register range as 1.101 to
  2.950 ns, because it counted the synchronizers on reg_clk's side (1.07 ns), and moved the
  clock 0.5 ns early for a read that missed by 0.336 ns. Mended in cceb88b and 6280d29 (range
  2.273 to 2.950 ns on the same database).
* The late register-tree leaves (3.08 ns): the ungated tree came out 0.22 ns later routed than
  in the CTS estimate that the chain trim aims with (2.855 against 2.634 ns), and the second ECO
  round then delayed 16 leaves by a buffer each for setup, toward 2.936 ns.
* The ADC capture registers (2.30 ns), on a subtree of their own that no step balances against
  the rest.

Attempts on the skew
--------------------

1. This build (46c8c97, 679cb7b): SRAM branches aimed 0.1 ns ahead of the mean register instead
   of 0.3 ns, the ECO's SRAM clock shift kept inside the top's register range, and every delay
   chain of the tree trimmed toward the partitions' registers. 0.980 ns, because the range was
   read wrong (above).
2. The ECO rounds again on this build's routed database with the range read from the
   ``core_clk`` registers only (6280d29), in a separate build folder with the same stages
   (``make demod-final demod-gds FLOW_THREADS=8`` from 12_eco). The shift moved ``dec_a``'s
   clock by -0.267 ns instead of -0.5 ns::

       flow: top register clock arrivals 2.273 to 2.950 ns
       flow: u_result_path.u_dec_a.u_macro write 1.364 ns, read -0.336 ns, clock to move -0.267 ns

   Setup came to +0.496 ns (func and bist, slow), hold +0.039 ns. On ``signoff run --only
   parasitics`` of that database and ``make own-clock`` with it::

       clock: func   slow   core_clk       7899     16      3.092  0.804          0.804      0.704
       clock: func slow: core_clk skew 0.804 ns over 0.7 ns

   The SRAM clock pins now lie inside the registers' spread, which is the whole miss. This is
   the best figure so far. Its database was not signed off in full.
3. Planned, in the clock tree stage, for the next layout: the chain trim aims 0.22 ns earlier,
   by the difference between the CTS estimate and the routed arrival read here; the ADC
   subtree's root takes its input from the tree net whose arrival meets the mean register, as
   the SRAM and mux branches do; and the second ECO round's leaf delays stop at the latest
   arrival that keeps every sink within 0.7 ns of the earliest, not at the leaves' 90th
   percentile. With the same buffer behind the line gates that the slew miss needs, this is one
   new layout of the top.

Not run or unchecked
--------------------

* The hand-off views, the BIST on the final netlists (``make bist-netlist``) and ``make
  activity`` were not run on this layout.
* The fiber was built with 4 flow threads and the top with 8; ``make signoff`` uses 8 for both.
  The partition's sign-off figures equal release 1.3's, but its database was not compared byte
  for byte.
* The first CTS replay by hand (``flow/demod/register_latency.tcl`` on a saved CTS database)
  is not kept.
