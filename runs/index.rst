Runs
====

One row per run that decided something. Slack figures are at the slow corner (1.08 V, 125 C)
with 0.22 ns setup uncertainty and 5% derates; placed figures use ideal clocks and estimated
wire parasitics, so hold is not yet meaningful before the clock tree. Records of each run are
in the files named in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Commit
   * - r01_cordic_timing.rst
     - fiber
     - trial synthesis
     - -1.07
     - -37.7
     - n/a
     - n/a
     - n/a
     - 20,696 cells
     - before 187604b
   * - r01_cordic_timing.rst
     - fiber
     - trial synthesis, 22-bit CORDIC
     - +0.32 (N = 12)
     - 0
     - n/a
     - n/a
     - n/a
     - 14,821 cells (N = 12)
     - 187604b
   * - r02_first_synthesis.rst
     - fiber
     - flow synthesis, N = 12, 14, 16, 18
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,864 logic cells at N = 12
     - 758d983
   * - r03_placement.rst
     - fiber
     - detailed placement
     - +0.210 (func, bist), +13.652 (shift)
     - 0
     - -0.373
     - n/a
     - n/a
     - 1588.32 x 393.12 um, 52.7%
     - 90e8d6f
   * - r03_placement.rst
     - demod
     - detailed placement
     - +0.013 (func, bist), +3.232 (shift)
     - 0
     - -0.734
     - n/a
     - n/a
     - 2582.37 x 1721.58 um
     - 90e8d6f
   * - r04_early_ir.rst
     - demod
     - power grid, static IR
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - VDD 2.58 mV, VSS 3.95 mV
     - 90e8d6f
   * - r05_fiber_first_signoff.rst
     - fiber
     - routed, GDS, full sign-off (26 of 31 checks)
     - +0.179
     - 0
     - -0.014
     - 0
     - 0
     - 624,400 um2 die, 18,638 cells
     - 90e8d6f + back end
   * - r06_demod_first_backend.rst
     - demod
     - clock tree, global route, detailed route started
     - -0.854
     - -67.98
     - -0.012 (fast)
     - 1
     - not run
     - 4.45 mm2 die
     - 90e8d6f + back end
   * - r07_fiber_eco_signoff.rst
     - fiber
     - ECO, GDS, full sign-off (29 of 30 checks)
     - +0.113
     - 0
     - +0.063
     - 0
     - 0
     - 624,400 um2 die, 18,977 cells
     - 0d6d407
   * - r08_demod_first_signoff.rst
     - demod
     - routed, GDS, full sign-off (22 checks pass)
     - -0.798
     - not reported
     - -1.877 (shift)
     - 1 (cleared by the router)
     - 6
     - 28,138 cells, 83,824 over the levels
     - ec320f1
   * - r09_fiber_dout_margin.rst
     - fiber
     - ECO on r07's routing, full sign-off (all checks, pending row left over)
     - +0.114
     - 0
     - +0.063
     - 0
     - 0
     - 624,400 um2 die
     - 92b2532
   * - r10_fiber_53pct_signoff.rst
     - fiber
     - rebuilt at 53%, GDS, SIGNOFF PASS
     - +0.160
     - 0
     - +0.069
     - 0
     - 0
     - 600,385 um2 die, 262,736 um2 of cells
     - 92b2532
   * - r11_demod_second_pass.rst
     - demod
     - rebuilt, routed, seven ECO rounds, GDS, full sign-off (28 checks pass)
     - -0.216
     - -2.16
     - +0.014
     - 0
     - 0
     - 4.14 mm2 die, 28,205 cells at the top
     - 3d0264e
   * - r12_flat_vs_signoff.rst
     - demod
     - own flat timing of the r11 databases, cells on sign-off's Liberty
     - -0.216
     - -2.16
     - +0.014
     - n/a
     - n/a
     - n/a
     - 5af17f9
   * - r13_bist_netlist.rst
     - both
     - BIST through the TAP on the final netlists, slow and fast SDF, 43 cases pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0ab48c5
   * - r14_ci_subset.rst
     - fiber, demod
     - global placement in CI, the top on views of the placed partition
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1588.32 x 378.00 um (55.4%), 2491.65 x 1661.10 um
     - 7a0bd0f
   * - r18_fourth_pass.rst
     - demod
     - global route of 3c26532 with the dec_b/dec_a gap blocked; detailed routing ended clean after about three hours, database lost before saving
     - -0.532
     - -27.8
     - +0.156
     - 0
     - n/a
     - 74% core utilization at global route
     - 26c6a65
   * - r18_fourth_pass.rst
     - fiber
     - make signoff from a clean clone (SIGNOFF PASS, same netlist as r15)
     - +0.145
     - 0
     - +0.054
     - 0
     - 0
     - 600,380 um2 die, 28.15 mW, IR 0.066%
     - 9b41a0d
   * - r17_ir_hot_spots.rst
     - fiber
     - sign-off with the denser grid and the ECO's SRAM-input upsizing (SIGNOFF PASS)
     - +0.015
     - 0
     - +0.043
     - 0
     - 0
     - 600,385 um2 die, IR 0.067% (VDD), 0.057% (VSS)
     - 3444e2c
   * - r17_ir_hot_spots.rst
     - demod
     - placement and early IR with the denser column grid
     - +0.252
     - 0
     - n/a
     - n/a
     - n/a
     - early IR 0.165% (VDD), 0.167% (VSS) at 304 mW
     - 7bb7a0d
   * - r16_virus_activity.rst
     - fiber, demod
     - virus, workload and BIST activity on the r11 final netlists, own power at the typical corner
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fiber 16.05 / 14.55 / 27.66 mW, demod 110.25 / 103.88 / 113.62 mW
     - 7ae4073
   * - r15_third_pass.rst
     - fiber
     - sign-off, fifth ECO attempt (SIGNOFF PASS)
     - +0.145
     - 0
     - +0.054
     - 0
     - 0
     - 600,385 um2 die
     - 273b68c
   * - r15_third_pass.rst
     - demod
     - round 2 (3fd5d36), global route, stopped
     - -1.515
     - -83.81
     - +0.181
     - 0
     - n/a
     - 4.14 mm2 die
     - 3fd5d36
   * - r15_third_pass.rst
     - demod
     - sign-off, ECO round 1d (SIGNOFF OPEN, 30 pass)
     - -0.214
     - -1.55
     - +0.022
     - 0
     - 0
     - 4.14 mm2 die, 21,242 cells after synthesis
     - 273b68c
   * - r19_top_closure.rst
     - demod
     - global route, east channel closed (f6e7469)
     - -0.903
     - -34.06
     - +0.174
     - 0
     - n/a
     - 4.14 mm2 die
     - f6e7469
   * - r19_top_closure.rst
     - demod
     - global route, SRAM stack turned (not kept)
     - -4.971
     - -75.23
     - +0.119
     - 0
     - n/a
     - 4.14 mm2 die
     - f6e7469
   * - r19_top_closure.rst
     - demod
     - final timing of the flow, one ECO round without gate buffers
     - -0.674
     - -3.43
     - +0.042
     - 0
     - 0
     - 4.14 mm2 die
     - f6e7469
   * - r19_top_closure.rst
     - demod
     - sign-off, two ECO rounds (SIGNOFF PASS)
     - +0.070
     - 0
     - +0.057
     - 0
     - 0
     - 4.14 mm2 die, 23,080 cells after synthesis
     - 44e94b6
   * - r19_top_closure.rst
     - demod
     - sign-off, partition clock stages and mux branch (SIGNOFF PASS, skew 0.652 ns; own power fails, reverted)
     - +0.030
     - 0
     - +0.050
     - 0
     - 0
     - 4.14 mm2 die, 23,080 cells after synthesis
     - 7c6bebe
   * - r19_top_closure.rst
     - both
     - make signoff from a clean clone (SIGNOFF PASS both; own clock fails)
     - +0.070
     - 0
     - +0.057
     - 0
     - 0
     - 4.14 mm2 die
     - 95e61dd
   * - r20_clock_skew.rst
     - both
     - clock tree trimmed to the partitions; clean build of 5513e0e, top redone from its ECO at
       4dd3395 (SIGNOFF PASS and --release at both levels; every own check passes, skew 0.562 ns)
     - +0.175
     - 0
     - +0.055
     - 0
     - 0
     - 4.14 mm2 die, 23,080 cells after synthesis
     - 6c7cd67
   * - r21_release.rst
     - both
     - release 1.0: one make signoff from an empty build/ at c9688ea (SIGNOFF PASS at both
       levels, OWN PASS, --release PASS at both levels; final databases equal r20's)
     - +0.175
     - 0
     - +0.055
     - 0
     - 0
     - 4.14 mm2 die, 23,080 cells after synthesis
     - c9688ea
   * - r22_partition_hot_spot.rst
     - fiber
     - two trials on the partition's hot spot after the release (not in the flow): band straps
       (sign-off setup -0.025 ns); clock tree of buf_4 and buf_8 (setup +0.182 ns, one antenna,
       record power off)
     - +0.182
     - 0
     - +0.054
     - 0
     - 1 antenna
     - 0.60 mm2
     - c146b8c
   * - r23_partition_clock_tree.rst
     - both
     - the partition's clock tree of buf_4 and buf_8 and a margin antenna round in the flow;
       make signoff from an empty build/ at 1aa63a2 (top SIGNOFF PASS, partition only off its
       old record, OWN PASS), new records at 378f38a
     - +0.213
     - 0
     - +0.079
     - 0
     - 0
     - 4.14 mm2 die, 23,080 cells after synthesis
     - 1aa63a2
   * - r24_top_clock_tree.rst
     - demod
     - trial: the top's tree of buf_4 and buf_8 (not in the flow), from r23's placement; top drop
       0.627% to 0.436% VDD, setup +0.213 to +0.086 ns
     - +0.086
     - 0
     - +0.091
     - 0
     - n/a (see record)
     - 4.14 mm2 die
     - 7bf0146 + trial
   * - r25_leaf_buffer_trials.rst
     - demod
     - two trials: buf_16 trunk with buf_8 (a) or buf_4 (b) leaves, from r23's placement on 7
       threads; setup +0.105 / +0.090 ns, own top drop 0.456% / 0.416% VDD; not in the flow
     - +0.090
     - 0
     - +0.073
     - 0
     - n/a (not run)
     - 4.14 mm2 die
     - c56edc8 + trial
   * - r26_release_1_2.rst
     - both
     - the top's tree of buf_4 and buf_8 with two sites of padding in the flow; make signoff from
       an empty build/ at 75fa517 (partition SIGNOFF PASS, top only off its old record, OWN
       PASS), new top record at 72f5c26; top drop 0.627% to 0.436% VDD, setup +0.086 ns
     - +0.086
     - 0
     - +0.091
     - 0
     - 0
     - 4.14 mm2 die, 23,080 cells after synthesis
     - 75fa517
   * - r27_sram_input_diodes.rst
     - demod
     - trial: a diode beside every driven SRAM input before global routing (not in the flow);
       the stricter deck no longer flags SRAM gates, but eight other nets of the top's own cells
       now fail it (88 items), before the ECO
     - n/a
     - n/a
     - n/a
     - 0
     - n/a (not run)
     - 4.14 mm2 die
     - 7a2db24 + trial
   * - r28_antenna_repair.rst
     - demod
     - the 14_antenna stage on r26's routing: six diodes from the stricter deck's report in one
       round, its 52 items to none; final timing from the flow; sign-off antenna passes, drc did not finish
     - +0.327
     - 0
     - +0.083
     - n/a
     - 0
     - 4.14 mm2 die
     - see record
   * - r29_top_setup_margin.rst
     - demod
     - trials of the top's ECO on r26's routing: scan_en budget (A1), first-round leaf delays
       (A2), second round at 0.6 ns (A3), both in the second round (A4); timing only
     - -0.0001 / +0.127 / +0.084 / +0.273
     - n/a
     - +0.094 / +0.050 / +0.093 / +0.056
     - n/a
     - A2: 31 shorts; others 0 (router)
     - 4.14 mm2 die
     - 1244ddc, 3d16f3c
   * - r30_scan_enable.rst
     - both
     - sign-off timing with scan_en free in shift mode, on r26's databases
     - fiber +0.182, demod +0.086
     - 0
     - fiber +0.054, demod +0.091
     - n/a
     - n/a (not run)
     - unchanged
     - ffaf1f0
   * - r31_release_candidate.rst
     - both
     - make signoff of 3d16f3c from an empty build: fiber failed only its record (taken again,
       SIGNOFF PASS); the top failed shift setup, shift crossings and its record; own checks
       but flat timing pass, the stricter antenna deck included
     - fiber +0.142, demod +0.359 (func) / -1.231 (shift)
     - demod -2.454 (shift)
     - fiber +0.051, demod +0.066
     - 0
     - 0
     - 4.14 mm2 die, 389,971 um2 of top cells
     - 3d16f3c
   * - r32_tap_scan_enable.rst
     - demod
     - the top's ECO rounds again on r31's routing with the narrowed scan_en bound (31779d9);
       timing only
     - +0.288 (shift +1.404 into tdo_en)
     - 0
     - +0.066
     - n/a
     - n/a (not run)
     - 4.14 mm2 die
     - 31779d9
   * - r33_release_1_3.rst
     - both
     - make signoff of e5cd799 from an empty build: fiber SIGNOFF PASS; the top failed only on
       pending rows with nothing under them and the chain-end crossing entry (mended at
       8e051fa); record, then --release at both levels on the same build; release 1.3
     - fiber +0.142, demod +0.284 (func) / +2.271 (shift)
     - 0
     - fiber +0.051, demod +0.056
     - 0
     - 0
     - 4.14 mm2 die, 390,052 um2 of top cells
     - e5cd799
   * - r34_ir_solver_mesh.rst
     - both
     - reading: the own power check's worst nodes in the solver's network on r26's and r31's
       databases (a 38.7 ohm piece under the top's trunk buffer; pieces on the partition's west
       rail end); no build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0df6e72
   * - r35_eco_cones.rst
     - demod, revision 2 ECO
     - detailed route of three patches
     - -2.702 (patch a, first extraction)
     - n/a
     - n/a
     - n/a
     - 0
     - 427, 244 and 229 cells added
     - 1bf539e to c7f5917
   * - r36_revision2_eco.rst
     - demod, revision 2 ECO
     - sign-off
     - -0.208
     - -0.417
     - +0.057
     - n/a
     - 0
     - 296 cells added, 54 removed, 849 nets routed again
     - 90c29c7
   * - r37_rectified_eco.rst
     - demod, revision 2 ECO
     - sign-off
     - +0.285
     - 0
     - +0.057
     - n/a
     - 0
     - 157 cells added, none removed, 444 nets routed again
     - 973e394
   * - r38_release_1_4.rst
     - both levels and revision 2
     - make signoff from an empty build
     - +0.285
     - 0
     - +0.056
     - n/a
     - 0
     - release 1.3 rebuilt byte for byte
     - 574570c
   * - r39_top_relayout.rst
     - demod
     - final; sign-off fails on clock slew, own clock check on skew
     - +0.466
     - 0
     - +0.043
     - 0
     - 0
     - 21,718 cells after synthesis, 1,393 of 2,429 flops gated
     - 679cb7b
   * - r40_top_clock_balance.rst
     - demod
     - final; sign-off fails on clock slew at 13 pins, skew over every sink 0.571 ns (met)
     - +0.371
     - 0
     - +0.027
     - 0
     - 0
     - 21,718 cells after synthesis, 1,393 of 2,429 flops gated
     - 82ce43b
   * - r41_top_clock_leaf_moves.rst
     - demod
     - final; SIGNOFF PASS at both levels, skew over every sink 0.533 ns
     - +0.303
     - 0
     - +0.034
     - 0
     - 0
     - 21,718 cells after synthesis, 1,393 of 2,429 flops gated
     - 7ce6555

How the closure went
--------------------

r18's ``make signoff`` from a clean clone stalled in the top's detailed routing where the
channel between fiber 2 and fiber 1 meets the east channel. r19 closed that channel to cells
(f6e7469) and gave the top's ECO its own gate buffering and a second round on a fresh
extraction. r20 trimmed the top's clock tree to the partitions' mean register arrival, which
closed the own clock check, and fixed three weaknesses of the ECO at their causes. r21 is
release 1.0's build.

r22 tried two cures for the partition's hot spot, and r23 took the smaller clock buffers into the
flow and is release 1.1's build. r24 and r25 tried them at the top, and r26, with r24's settings,
is release 1.2's build.

r27 to r30 worked on the stricter antenna deck, the top's setup margin and scan enable. r31 was
release 1.3's first candidate and failed two of the top's shift-mode items, which r32 found
mended on r31's routing. r33 is release 1.3's build, and r34 reads the own power check's worst
nodes in the solver's network.

r35 and r36 built revision 2 as an ECO of r33's routed top, first by copying the changed
registers' cones and then with release nets proved equal by z3 and seven registers rectified by
a mux; r36 missed setup, fanout and the count of rerouted nets. r37 rectified every changed
release register with one gate and met every ECO target.

r39 laid the top out again from revision 2's RTL with its reset crossings mended and clock
gates in the top. The tree builder balanced the gates' trees to the register tree's late
target, which the chain trim now covers; setup, IR and every other check of the layout passed,
and sign-off failed on the clock slew behind the decimator's line gates and the own clock
check on the skew over every sink (0.980 ns), which the record traces to three causes.

r40 rebuilt the top from r39's placement with the tree stage splitting far-flung tree buffers
and the ECO rounds delaying every part of the tree more than 0.62 ns before the latest sink, on
an estimate that counts the partitions' sinks and the register tree's offset to flat timing.
The skew over every sink came to 0.571 ns; the clock slew still misses at 13 flops whose leaf
buffer stands 300 um from them.

r41 redid the top's ECO stages on r40's routed database with one step more: the first round
moves every clock buffer whose loads' middle lies over 150 um from it to that middle (17
buffers, 14 of them behind the line gates). The clock slew passed sign-off, and the skew over
every sink fell to 0.533 ns.
