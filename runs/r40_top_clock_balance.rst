r40: the top laid out again with its clock slew and skew mended
===============================================================

r39's layout of revision 2 missed the clock slew limit behind the decimator's line gates and
the clock skew over every sink (0.980 ns, 0.804 ns on a second ECO attempt). This run builds the
top again from r39's placed database (``build/demod/6_place.odb``, the same RTL, synthesis,
floorplan, scan and placement) with a mended clock tree stage and new clock steps in both ECO
rounds, on r39's partition, with ``make build/demod/routed.odb FLOW_THREADS=8`` and then ``make
demod-final demod-gds FLOW_THREADS=8``. It is the third attempt at the skew over every sink.

Clock slew: the cause
---------------------

r39's record and pending row said that the line gates drove their 25 flops with no buffer. The
clock tree database says otherwise: behind each line gate the tree builder put a ``buf_16``
root and four ``buf_16`` leaves, but it mixed the gate's two groups of registers, ten
``time_tag`` flops about 300 um north of the fifteen others, so that single leaves drove up to
443 um of wire (``clkbuf_2_3__f_...g_line[2]``). Those leaves gave the 188.6 ps.

``flow/demod/clock_leaves.tcl`` now splits, right after the tree is built, every tree buffer whose
sinks span more than 200 um in half-perimeter, by the widest gap along the longer side until
no group spans more than 120 um; each new group gets a buffer of the same kind from the same
input net. On this placement::

    flow: clkbuf_5_8__f_core_clk_regs spanned 365 um over 5 sinks, now 3 groups
    flow: clkbuf_2_2__f_u_result_path.u_decimator.g_line\[3\].line_clk spanned 364 um over 6 sinks, now 2 groups
    flow: clkbuf_2_3__f_u_result_path.u_decimator.g_line\[2\].line_clk spanned 441 um over 6 sinks, now 2 groups
    flow: clkbuf_3_0__f_u_reg_block.access_clk spans 232 um over 6 sinks; 2 groups would give clknet_0_u_reg_block.access_clk 9 loads, left as built
    flow: clkbuf_2_2__f_u_result_path.u_decimator.g_line\[1\].line_clk spanned 443 um over 6 sinks, now 2 groups
    flow: clkbuf_2_2__f_u_result_path.u_decimator.g_line\[2\].line_clk spanned 422 um over 6 sinks, now 2 groups
    flow: clkbuf_2_3__f_u_result_path.u_decimator.g_line\[4\].line_clk spanned 373 um over 6 sinks, now 2 groups
    flow: clkbuf_2_3__f_u_result_path.u_decimator.g_line\[5\].line_clk spanned 372 um over 6 sinks, now 2 groups
    flow: clkbuf_2_2__f_u_result_path.u_decimator.g_line\[5\].line_clk spanned 350 um over 6 sinks, now 2 groups
    flow: clkbuf_2_3__f_u_result_path.u_decimator.g_line\[6\].line_clk spanned 397 um over 6 sinks, now 2 groups
    flow: clkbuf_2_3__f_u_result_path.u_decimator.g_line\[7\].line_clk spanned 339 um over 6 sinks, now 2 groups
    flow: clkbuf_2_3__f_u_result_path.u_decimator.g_line\[8\].line_clk spanned 325 um over 6 sinks, now 2 groups
    flow: clkbuf_2_3__f_u_result_path.u_decimator.g_line\[9\].line_clk spanned 312 um over 6 sinks, now 2 groups
    flow: clkbuf_4_15__f_u_result_path.u_decimator.stage9_clk spanned 214 um over 4 sinks, now 2 groups
    flow: clkbuf_4_4__f_u_result_path.u_decimator.stage9_clk spanned 229 um over 5 sinks, now 2 groups
    flow: clkbuf_4_13_0_adc_clock spans 356 um over 4 sinks; 2 groups would give clknet_1_1_0_adc_clock 9 loads, left as built
    flow: 14 tree buffers split with 15 new buffers, 2 left as built

The register block's ``access_clk`` leaf (232 um) and one ADC leaf (356 um) were left as built,
since a split would give their input nets nine loads; r39 read them at 44 and 64 ps of slew at
the slow corner.

Clock skew: the causes on r39
-----------------------------

A probe of r39's routed database (the ECO's timer: slow corner, extraction scaled by 1.12, the
partitions through their views) against the own check's flat arrivals of r39's second attempt
showed:

* The partitions' clock pins at 1.136 to 1.414 ns, their slews 0.13 to 0.49 ns; flat timing put
  the partitions' sinks 0.075 to 0.155 ns after the view's shortest clock-tree path and 0.133
  to 0.235 ns after its longest, more where the pin's slew was larger. ``u_fiber3``'s latest
  sink (3.01 ns flat) was the latest of the partitions.
* The ungated register tree 0.06 to 0.09 ns later in flat timing than in the ECO's estimate;
  the clock gates' trees within 0.02 ns; the ADC capture registers 0.02 ns later.
* The early sinks: the ADC capture subtree (2.27 ns), four line gates' leaves (2.34 ns) and
  ``dec_a``'s clock after the SRAM clock shift (2.23 ns). The late ones: the register tree's
  leaves (2.95 ns, 3.03 ns after the second round's leaf delays) and ``u_fiber3``.

So the ECO, which reads the extracted wires, is where the spread can be set. Each round now
reads the spread over every ``core_clk`` sink (``flow/demod/clock_window.tcl``: the partitions'
sinks from their pin arrival and slew with the offsets above, the register tree's latest with
its 0.09 ns), and delays the early parts of the tree until every sink lies within 0.62 ns of the
latest (``flow/demod/clock_balance.tcl``). The SRAM clock shift keeps the SRAM clocks within that
span, and the second round's leaf delays stop 0.09 ns inside it.

First try of these steps
------------------------

The first ECO round stopped at once: the fanout split of the ECO named its buffers
``clkbuf_split_N``, which the tree stage's split now uses (029fc2d renames the ECO's). Run again,
its estimate went from 2.269-3.069 ns to 2.425-3.069 ns with 18 delay buffers. But the SRAM
clock shift had hung ``dec_a``'s branch on ``clknet_2_1_0_core_clk_regs``, two levels below the
register tree's root, for a shift of -0.077 ns, and the wire to the SRAM delayed every register
below that net: the second round read the latest sink at 3.096 ns (3.186 ns with the offset),
and a line gate's far leaves, whose siblings the first round had delayed and so taken off
their parent net, had come 0.1 ns earlier (2.347 ns). Its estimate after 26 more buffers was
2.434-3.186 ns (0.752 ns). The run was stopped there, in the second round, and three mends
went in:

* the SRAM clock shift takes only a register-tree leaf net within 150 um, and leaves the clock
  where none moves it nearer (3aa08c4);
* the balance step reads the tree again after each pass, three passes at most (3aa08c4);
* it delays the highest part with a sink before the bound whose latest sink can move as far and
  stay before the latest of all, not only parts whose sinks all lie before the bound
  (82ce43b).

Each was tried first on r39's routed database in a separate folder (first round only).

The layout
----------

The ECO rounds were started again from the routed database (``make demod-final demod-gds
FLOW_THREADS=8``) at 3aa08c4. The first round therefore ran 3aa08c4's balance step (parts whose
sinks all lie before the bound, three passes), and the second round 82ce43b's (82ce43b was
committed while the first round ran); a build of 82ce43b runs the latter in both rounds, which
this run did not try. The tree stage, global and detailed routing are those of the first try.

Tree stage (7_cts, 307 s)::

    flow: 20 delay buffers removed; top registers at 2.587 ns, partitions' at 2.557 ns
    flow: clock tree 952 buffers
    flow: slow setup WNS   0.072 ns TNS      0.00 ns, hold WNS   0.060 ns TNS      0.00 ns

Global routing had no overflow (-0.580 ns of setup at the slow corner, as in r39); detailed
routing took 70 minutes beside the partition's sign-off and the trials.

First ECO round (12_eco, 42 minutes)::

    flow: u_result_path.u_dec_a.u_macro keeps its clock, the nearest leaf net (2.903 ns) moves it no nearer
    flow: pass 1: core_clk sinks from 2.269 to 3.069 ns; parts wholly before 2.449 ns are delayed
    flow: 16 parts of the tree lie wholly before the bound
    flow: pass 2: core_clk sinks from 2.425 to 3.069 ns; parts wholly before 2.449 ns are delayed
    flow: 4 parts of the tree lie wholly before the bound
    flow: pass 3: core_clk sinks from 2.433 to 3.069 ns; parts wholly before 2.449 ns are delayed
    flow: 21 delay buffers; core_clk sinks now from 2.433 to 3.069 ns (0.637 ns)

Second ECO round (13_eco, 22 minutes), on the first round's extraction::

    flow: pass 1: core_clk sinks from 2.402 to 3.053 ns; parts with sinks before 2.433 ns are delayed
    flow: clkbuf_0_core_clk sinks 2.402 ns on, now 2.488 to 3.050 ns, 1 buffers
    flow: 1 delay buffers; core_clk sinks now from 2.488 to 3.050 ns (0.562 ns)
    flow: core_clk sinks from 2.488 to 3.050 ns; leaves move up to 2.901 ns
    flow: 9 leaves delayed with 9 buffers

The second round's one buffer sits ahead of the tree builder's macro-tree root, which clocks
the partitions and the top's other early branches, so the four partitions' clocks moved 0.086 ns
later with it. The stricter antenna stage took 37 minutes (3 diodes). From the tree stage to
GDS the top took 3 h 10 min on 8 threads, with other runs beside it.

The top's ``final_timing.txt``::

    func   slow setup worst slack   0.371 ns, TNS     0.00 ns, hold worst slack   0.039 ns, TNS     0.00 ns
    func   fast setup worst slack   2.465 ns, TNS     0.00 ns, hold worst slack   0.049 ns, TNS     0.00 ns
    shift  slow setup worst slack   2.102 ns, TNS     0.00 ns, hold worst slack   0.039 ns, TNS     0.00 ns
    shift  fast setup worst slack   3.046 ns, TNS     0.00 ns, hold worst slack   0.027 ns, TNS     0.00 ns

Sign-off
--------

``signoff run signoff/fiber.toml --out build/signoff/fiber_final -j 4`` at 029fc2d gave
``SIGNOFF PASS fiber: 31 passed; not applicable: frozen, rebuilt, levels`` on the partition
that r39 and this run use (setup +0.142 ns, hold +0.051 ns).

``signoff run signoff/demod.toml --record --out build/signoff/demod_final -j 4`` on this build
passed lock, design, size, structure, placement, grid, equiv, crossings (22 of 22), antenna,
routing, parasitics, electrical, slack (60 of 60), corners, bench (16 of 16), power,
constrained, exceptions, sdc, coverage, lvs, macros, ir (0.46% VDD, 0.42% VSS), rtl, drc,
gatesim (22 of 22), mutants (28 of 30, 17 of 20 control; survivors 18 and 28 as before),
levels and goals, and failed the clock slew::

    fail slew/func/typ_1p20V_25C: 190.47 ps (at most 150), u_result_path.u_decimator.g_line[7].time_tag[1]$_DFF_PN0_/CLK; 13 of 2429 pins over

The pin's clock comes from ``clkbuf_2_2__f_u_result_path.u_decimator.g_line[7].line_clk``, a
``buf_16`` at (2236, 491) whose six ``time_tag`` flops stand at (2254 to 2311, 779 to 801): the
sinks lie within 80 um of each other, so the split left the leaf alone, but the leaf stands
300 um from them. The mend, for the next layout: the tree stage moves every tree buffer to the
middle of its sinks where they lie far from it, before the split.

The faults check passed (10 of 10). The verdict::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row demod:record: remove the row
            note: 18 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4.1018e+05 wire_length_um=1.544e+06 power_mw=97.844 period_ns=7.5 setup_slack_ns=0.23399 hold_slack_ns=0.031253 timed_endpoints=26357 exceptions=19 excepted_endpoints=5674 max_delays_ns=67.5
    SIGNOFF FAIL demod (not signed off): 30 passed; failed: record; open: clocks; not applicable: frozen, rebuilt

The run recorded r40's figures in runs/signoff.csv, and the ``demod:record`` pending row was
removed, so the verdict on this layout is SIGNOFF OPEN with the clock slew as its open item.
Sign-off reads setup +0.234 ns and hold +0.031 ns, where the flow's final report reads +0.371 ns
and +0.027 ns.

``make own OWN_FIBER_OUT=build/signoff/fiber_final OWN_DEMOD_OUT=build/signoff/demod_para``,
with ``signoff run --only parasitics --out build/signoff/demod_para`` of the same database,
gave ``OWN PASS: own-clock own-flat-timing own-layout own-scan own-power antenna-strict``::

    clock: mode   corner clock     registers  srams  insertion   skew  register_skew  sram_skew
    clock: func   slow   core_clk       7899     16      3.102  0.571          0.541      0.508
    clock: func   fast   core_clk       7899     16      1.348  0.270          0.270      0.178
    CLOCK PASS: 6 mode and corner sessions, insertion, skew and clock-tree slew within limits
    flat timing: func   slow        0.142      0.000     0.037     0.000
    flat timing: shift  fast        3.037      0.000     0.035     0.000
    power: VDD through both levels 0.656% at the worst runs, 0.821% at 1.25 times (at most 2.0%)

The skew over every sink, SRAM clock pins included, is 0.571 ns at the slow corner, against
0.804 ns on r39's best attempt and 0.744 ns on release 1.3's layout; the ECO's last estimate was
0.562 ns. The own power check reads the top at 89.3 mW in the virus run and 90.7 mW in the bist
run. The scan check shifted all 20 chains; chains 16 to 19 hold 607, 607, 607 and 608 flops.
``make views`` wrote the hand-off views from this build (VIEW SDC PASS); the ``core_clk`` pin of
the slow Liberty view has 101.5 fF.

Not run or unchecked
--------------------

* ``make views-compare``, ``make port-arrivals``, ``make bist-netlist`` and ``make activity``
  were not run on this layout, so the integration notes' section Views keeps release 1.3's
  figures.
* The first ECO round of this build ran 3aa08c4's balance step; a build of the committed flow
  (82ce43b and later) runs 82ce43b's in both rounds, which was not tried at the first round on
  this layout (only on r39's routed database).
* CI was not run again: its stages stop at global placement, which this run did not change.
* The clock slew miss above is not mended.
