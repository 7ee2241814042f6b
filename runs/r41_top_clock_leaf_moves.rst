r41: the top's ECO moves far clock buffers to their sinks
=========================================================

r40's layout of revision 2 met the clock skew over every sink (0.571 ns) and missed the clock
slew limit at the typical corner: 190.5 ps against 150 ps at 13 of the top's 2,429 clock pins,
all ``time_tag`` flops of the decimator's result lines. This run redoes the top's ECO stages
and everything after them on r40's routed database (``build/demod/routed.odb``: the same RTL,
synthesis, placement, clock tree and routing), with one new step in the first ECO round, by
``make demod-final demod-gds demod-route-image FLOW_THREADS=8`` at 7ce6555.

The cause on r40
----------------

A probe of r40's final database at the typical corner (its nominal extraction,
``build/demod/final_typ.spef``, functional constraints) read each clock net's worst sink slew
and the distance from its driver to the middle of its sinks. It gave the sign-off figure
exactly (190.5 ps on ``g_line[7]``'s leaf), and showed:

* the worst nets were ``buf_16`` leaves behind the line gates, standing 300 to 400 um from the
  six or seven ``time_tag`` flops they clock (``g_line[7]``: 348 um, 190.5 ps; ``g_line[3]``:
  310 um, 164.1 ps), and one ``buf_8`` of the register tree, ``clkbuf_leaf_3_core_clk``, 317 um
  from the three clock gates it drives (165.3 ps);
* leaves whose sinks lay 150 to 300 um away read 28 to 90 ps, and leaves beside their sinks
  under 50 ps; the slew at a given distance varies with the routed layers;
* the tree stage's split (``flow/demod/clock_leaves.tcl``) did not apply, since each such
  leaf's sinks lie within 80 um of each other.

The mend
--------

``flow/demod/clock_leaf_moves.tcl``, sourced at the end of the first ECO round's SRAM clock step
(after its balance, so that the balance reads the routed wires of every leaf), moves every
buffer whose output is a clock net with register, SRAM or clock gate clock pins on it to the
middle of its loads when that middle lies more than 150 um from its output pin: half the
distance of the nearest failing net. The moved buffers join the cells that the ECO legalises,
so both of their nets are routed again, and the second round reads their extracted wires and
balances what the moves changed. It was tried first on r40's routed database in a scratch
session (the moves only); a first version took the middle of the sinks alone and would have
pulled ``clkbuf_5_10__f_core_clk_regs``, which drives one flop and six buffers, to its one
flop, so the middle is taken over all loads.

First ECO round (12_eco, 2,433 s)::

    flow: pass 1: core_clk sinks from 2.269 to 3.069 ns; parts with sinks before 2.449 ns are delayed
    flow: delaybuf_51_core_clk sinks 2.269 ns on, now 2.514 to 2.925 ns, 2 buffers
    flow: 2 delay buffers; core_clk sinks now from 2.441 to 3.069 ns (0.628 ns)
    flow: clkbuf_2_2__f_u_result_path.u_decimator.g_line\[7\].line_clk (sg13g2_buf_16) moves 296 um to the middle of its 7 loads, 6 of them sinks, ...
    flow: clkbuf_2_0__f_u_result_path.u_decimator.g_line\[3\].line_clk (sg13g2_buf_16) moves 310 um to the middle of its 7 loads, 7 of them sinks, ...
    flow: clkbuf_leaf_3_core_clk (sg13g2_buf_8) moves 175 um to the middle of its 5 loads, 3 of them sinks, ...
    flow: 17 clock buffers moved to their sinks
    flow: ECO changed 457 cells
    flow: ECO reroutes 910 nets

The 17 moved buffers are 14 leaves behind the decimator's line gates, one behind the
canceller's reference gate and two of the register tree, besides ``clkbuf_leaf_3_core_clk``.
The same probe on the first round's database and extraction (``eco1``) read the worst clock
sink slew at 116.5 ps (``clkbuf_leaf_3_core_clk``'s gates), ``g_line[7]``'s leaf at 55.4 ps and
``g_line[3]``'s at 84.9 ps.

Second ECO round (13_eco, 807 s), on the first round's extraction::

    flow: pass 1: core_clk sinks from 2.447 to 3.114 ns; parts with sinks before 2.494 ns are delayed
    flow: clkbuf_1_0_0_core_clk sinks 2.447 ns on, now 2.558 to 3.085 ns, 1 buffers
    flow: 1 delay buffers; core_clk sinks now from 2.531 to 3.110 ns (0.579 ns)
    flow: core_clk sinks from 2.531 to 3.110 ns; leaves move up to 2.912 ns
    flow: 11 leaves delayed with 11 buffers

The stricter antenna stage took 2,435 s and added one diode (``u_outbuf``'s ``A_ADDR[4]``).
From the first ECO round to the route picture the top took 2 h 6 min on 8 threads, with probes beside it.

The top's ``final_timing.txt``::

    func   slow setup worst slack   0.303 ns, TNS     0.00 ns, hold worst slack   0.067 ns, TNS     0.00 ns
    func   fast setup worst slack   2.404 ns, TNS     0.00 ns, hold worst slack   0.042 ns, TNS     0.00 ns
    shift  slow setup worst slack   2.040 ns, TNS     0.00 ns, hold worst slack   0.067 ns, TNS     0.00 ns
    shift  fast setup worst slack   3.008 ns, TNS     0.00 ns, hold worst slack   0.034 ns, TNS     0.00 ns

.. image:: images/demod_route_r41_small.png
   :alt: Routed top of r41

Sign-off
--------

``signoff run signoff/fiber.toml --out build/signoff/fiber_final -j 4`` at 7ce6555 gave
``SIGNOFF PASS fiber: 31 passed; not applicable: frozen, rebuilt, levels`` on the partition of
release 1.3 (setup +0.142 ns, hold +0.051 ns).

A first ``signoff run signoff/demod.toml --record`` was started beside the partition's, whose
run empties ``build/signoff/fiber_final``; the top's LVS then found no sign-off of the
partition (``error inside/fiber: nothing shows that this macro is clean``), and the run was
stopped. Started again once the partition's run had finished, it passed every check up to the
clock check, which failed only on its pending row::

    FAIL  clocks       27 of 28 items passed, 1181 s
            fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row demod:clocks:slew/*/typ_1p20V_25C: remove the row

The slew item itself passed. The row was removed from signoff/pending, which now holds no row,
and this run was stopped and started a third time, ``--record``, on the same database.

It passed every check::

    PASS  clocks       28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  ir           2 of 2 items passed   (0.46% VDD at clkbuf_5_16__f_core_clk_regs, 0.42% VSS)
    PASS  mutants      2 of 2 items passed   (28 of 30, 17 of 20 control; survivors 18 and 28 as before)
    PASS  faults       10 of 10 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4.1075e+05 wire_length_um=1.5454e+06 power_mw=97.858 period_ns=7.5 setup_slack_ns=0.15447 hold_slack_ns=0.036738 timed_endpoints=26356 exceptions=19 excepted_endpoints=5672 max_delays_ns=67.5
    SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, record

Sign-off's worst setup path runs from ``u_canceller.change_ratio[9]`` to ``change_upper[15]``
(+0.154 ns; the flow's report read +0.303 ns), and its worst hold is +0.037 ns. The figures
replace r40's in runs/signoff.csv.

``make own OWN_FIBER_OUT=build/signoff/fiber_final OWN_DEMOD_OUT=build/signoff/demod_para``,
with ``signoff run --only parasitics --out build/signoff/demod_para`` of the same database,
gave::

    clock: mode   corner clock     registers  srams  insertion   skew  register_skew  sram_skew
    clock: func   slow   core_clk       7899     16      3.123  0.533          0.503      0.509
    clock: func   fast   core_clk       7899     16      1.357  0.260          0.260      0.189
    CLOCK PASS: 6 mode and corner sessions, insertion, skew and clock-tree slew within limits
    flat timing: func   slow        0.142      0.000     0.054     0.000
    flat timing: func   fast        2.413      0.000     0.037     0.000
    power: demod virus       1.00     89.25   4.913  0.409    3.003  0.250
    power: demod bist        1.00     90.73   4.766  0.397    3.191  0.266

    OWN PASS: own-clock own-flat-timing own-layout own-scan own-power antenna-strict

The IR of both levels together at 1.25 times is 0.828% on VDD and 0.431% on VSS (at most 2%).
``make views`` wrote the hand-off views from this build (VIEW SDC PASS); the ``core_clk`` pin of
the slow Liberty view has 114.8 fF (101.5 fF on r40).

The skew over every sink, SRAM clock pins included, is 0.533 ns at the slow corner (r40:
0.571 ns; the ECO's last estimate 0.579 ns). The scan check shifted all 20 chains, chains 16
to 19 holding 607, 607, 607 and 608 flops as in r40.

Not run or unchecked
--------------------

* The tree stage (``flow/demod/clock_leaves.tcl``) still leaves a leaf far from sinks that lie
  together; the ECO's move mends it on the routed database. A layout built from the tree
  stage runs both, which is what this run did from the routed database on.
* ``make views-compare``, ``make port-arrivals``, ``make bist-netlist`` and ``make activity``
  were not run on this layout, so the integration notes' section Views keeps release 1.3's
  figures.

Release runs
------------

After 2028c60 recorded this run, ``signoff run signoff/demod.toml --release --out
build/signoff/demod_release -j 4`` on the same build gave ``SIGNOFF PASS demod: 32 passed; not
applicable: frozen, rebuilt`` (record 20 of 20 against the figures above), and ``signoff run
signoff/fiber.toml --release --out build/signoff/fiber_release -j 4`` gave ``SIGNOFF PASS fiber:
31 passed; not applicable: frozen, rebuilt, levels``. ``.ci/run`` on a fresh clone of 2028c60
with an empty HOME gave ``CI: make ci passed in 1536 s``, beside those two runs. This build is
release 1.5.
