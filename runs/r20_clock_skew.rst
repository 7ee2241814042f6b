r20: the top's clock tree meets the partitions
=============================================

r19 left one own check open: the core_clk skew over all registers of both levels was 0.706 ns
in func and bist and 0.790 ns in shift at the slow corner (scripts/signoff/clock.py, limit
0.7 ns). This pass finds the cause in the tree plan and fixes it there, at the clock-tree
stage; the ECO's two clock edits of r19 (7c6bebe, 1bc2ca7) stay reverted. Every run here is on
8 flow threads, on the stages of r19's layout up to placement (identical databases: the
placed top of the clean run of 95e61dd and of this work tree have the same checksum).

Cause
-----

The own flat session of r19 (``build/own/flat/func_slow/registers.tsv``) puts the registers'
late clock arrival, slow corner, at:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Earliest
     - Median
     - Latest
   * - u_fiber0 / u_fiber2 (pins at 0.772 / 0.792 ns)
     - 1409 each
     - 2.026 / 2.041 ns
     - 2.170 / 2.186 ns
     - 2.286 / 2.302 ns
   * - u_fiber1 / u_fiber3 (pins at 0.909 / 0.846 ns)
     - 1409 each
     - 2.122 ns
     - 2.267 ns
     - 2.383 ns
   * - u_adc_capture (own subtree)
     - 60
     - 2.124 ns
     - 2.139 ns
     - 2.154 ns
   * - the top's other registers
     - 2,193
     - 2.213 ns (u_ratio)
     - 2.66 ns
     - 2.732 ns (u_output)
   * - u_reg_port, shift mode (behind u_reg_clock_mux)
     - 86
     - 2.805 ns
     - 2.809 ns
     - 2.815 ns

Every top register outside the ADC subtree is late against every partition register. The
clock path to a top register (r19, final database, routed extraction, slow corner) shows why:

::

     0.171    0.171 ^ core_clk (in)
     0.206    0.376 ^ delaybuf_4_core_clk/X (sg13g2_buf_16)
     ...      nine delay buffers, 0.10 to 0.12 ns each
     0.125    1.255 ^ delaybuf_12_core_clk/X (sg13g2_buf_16)
     0.165    1.420 ^ clkbuf_regs_0_core_clk/X (sg13g2_buf_16)
     0.123    1.543 ^ clkbuf_0_core_clk_regs/X (sg13g2_buf_16)
     ...
     0.136    2.608 ^ clkbuf_leaf_348_core_clk_regs/X (sg13g2_buf_16)

The tree builder balances its register tree against the partitions' clock pins
("Balancing latency for clock core_clk, inserted 13 delay buffers"), counting a partition's
inside from its view's ``max_clock_tree_path`` (1.31 ns rise, 1.39 ns fall, slow), and nine of
the delay buffers stand in one chain ahead of the register tree's root. Read right after the
tree was built (placement estimates, slow), the top's registers averaged 2.381 ns and the
partitions' pins 0.90 to 0.99 ns; routed, the difference between the top's mean register and
the partitions' mean register grew from 0.225 ns (estimate, with the view's middle clock-tree
path of 1.22 ns inside) to 0.353 ns (flat, 2.573 against 2.220 ns). So the register tree
carries about three delay buffers more than the partitions need.

In shift the register port's flops come behind ``u_reg_clock_mux``, whose core_clk branch the
tree plan aimed at 1.770 ns and which the same stage then read at 1.951 ns: the branch buffer
was chosen with a fixed 0.12 ns buffer and 0.1 ns/mm wire, and the wire to the mux, which sits
far from the tree's upper nets, was longer than that.

Changes (flow/demod/register_latency.tcl, flow/demod/clock_branches.tcl)
------------------------------------------------------------------------

* After the tree is built, the chain ahead of ``clkbuf_regs_0_core_clk`` loses delay buffers,
  one at a time and each where it leaves the shortest wire, until the top's mean register
  arrival lies at the partitions' mean register arrival (pin plus the middle of the view's
  min and max clock-tree paths) less 0.06 ns, both read from placement estimates. The offset
  comes from r19's two readings above: routing adds 0.128 ns to the difference, and the top's
  span (-0.36 to +0.16 ns about its mean, the ADC subtree aside) holds the partitions' span
  (-0.19 to +0.16 ns about theirs) while the top stays 0.0 to 0.15 ns behind them; 0.07 ns
  routed is the middle.
* The SRAM and clock-mux branches are read back after they are placed. A branch that misses
  its aim by more than 30 ps takes its input from the tree net that corrects the miss (the
  chain's remaining nets now count as candidates), three passes at most, and each branch then
  keeps the net that gave it the smallest miss, since two branches that share an upper net
  move one another.

The stage's log (``build/demod/logs/7_cts.log``)::

    flow: register tree behind 9 delay buffers; partitions' registers 2.156 ns (view inside 1.220 ns), goal 2.096 ns
    flow: delaybuf_11_core_clk out of the register tree (0.101 ns, 69 um left), top mean 2.381 ns
    flow: delaybuf_10_core_clk out of the register tree (0.104 ns, 148 um left), top mean 2.283 ns
    flow: delaybuf_7_core_clk out of the register tree (0.105 ns, 163 um left), top mean 2.184 ns
    flow: 3 delay buffers removed; top registers at 2.086 ns, partitions' at 2.156 ns
    ...
    flow: u_reg_clock_mux.u_cell clock at 1.506 ns, target 1.475 ns     (r19: 1.951 for 1.770)
    flow: u_tap_clock_mux.u_cell clock at 1.504 ns, target 1.464 ns
    flow: u_result_path.u_dec_a.u_macro clock at 1.770 ns, target 1.786 ns
    flow: slow setup WNS   0.072 ns TNS      0.00 ns, hold WNS   0.057 ns TNS      0.00 ns

A first version hung both clock muxes' branches on ``clknet_0_core_clk_regs`` and the muxes
swung between two nets from pass to pass (1.351 and 1.563 ns for 1.475 ns); keeping each
branch's best net, as above, ended that.

Routing and the ECO
-------------------

On r19's placed top (work tree, 8 flow threads), with the new tree:

.. list-table::
   :header-rows: 1

   * - Stage
     - r19 (clean run of 95e61dd)
     - r20
   * - clock tree, slow (after repair)
     - +0.109 ns
     - +0.072 ns
   * - global route, slow (after repair)
     - -0.903 ns, TNS -34.06 ns, overflow 0
     - -0.804 ns, TNS -94.01 ns, overflow 0
   * - detailed routing
     - 1810 s, 0 violations
     - 1822 s, 0 violations
   * - after the first ECO round (fresh extraction)
     - +0.001 ns
     - -0.091 ns

The higher total at global route was read before routing: the same canceller path
(``time_product[25]`` to ``result_remainder[24]``) led both runs, -0.724 ns in r19 and -1.112 ns
here in a global-route session of its own, with the clock paths alike and 0.21 ns more on one
xor2_1 output that the ECO's gate buffering later takes; and 21 endpoints from the
``phase_ready`` port, -0.40 ns, whose delay now counts from a register 0.25 ns earlier. Both
closed in the ECO.

The second ECO round then stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'eco_gate_buffer_438246/X'
    and net 'net1942' at grid (1760400, 54000): found route to 1 pins, expected 8

in repair_timing's buffer removal, on a gate buffer that the first round had added. r19 had
already taken buffering and gate cloning out of that round for the same error; buffer removal
goes too now (flow/eco.tcl).

Hold at the ports
-----------------

With that, the flow's own timing of the final database read setup +0.331 ns and hold
+0.007 ns, and sign-off failed hold on one endpoint::

    fail hold/func/fast_1p32V_m40C: -0.007949 ns (at least 0), scan_in[17] to
    u_result_path.u_decimator.stage8_window[7]$_DFF_PN0_/SCD; 1 of 5479 endpoints miss

The input delays count from the register nearest the mean clock arrival (at_mean_arrival). With
the top's registers moved 0.3 ns earlier, the ADC capture registers, on their own subtree, came
nearest the fast corner's mean, and sign-off, one corner a session, counted from
``u_adc_capture.fiber0_data[7]`` at 0.990 ns. The ECO read the same path at +0.065 ns: it had
read its constraints before the extraction, so at_mean_arrival had picked its register from
delays without wires. Read in that order in a session of its own, the first round's database
gave -0.007 ns, as sign-off.

* flow/eco.tcl now reads the extraction, the constraints and the extraction again, as the
  flow's timing stage and sign-off do.
* flow/demod/port_hold.tcl, in the last round, finds each corner's reference as sign-off does
  (the register nearest that corner's mean alone) and, since the own flat check counts the
  partitions' registers too, the partitions' mean register (pin arrival plus the middle of the
  view's clock-tree paths at that corner). Every input path from a core_clk port is read
  against the earlier of the two, and a register input left under 30 ps gets a
  sg13g2_dlygate4sd3_1 in front of it, if it has 1 ns of setup to spare.

The own flat check had shown the second case on the database before the port stage::

    flat timing: func fast: hold WNS -0.009 ns, TNS -0.009 ns, 1 endpoints
    Startpoint: phase_ready (input port clocked by core_clk)
    Endpoint: u_result_path.u_output.phase_valid$_DFFE_PN0P_
       0.926    0.926   clock network delay (propagated)

The last round's log in the work tree::

    flow: fast inputs count from u_result_path.u_dec_a.u_collar.read_pending$_DFF_PN0_/CLK (1.040 ns)
      here and from u_result_path.u_dec_a.u_collar.read_pending$_DFF_PN0_/CLK at sign-off, 0.000 ns
      apart; the partitions' mean register at 0.911 ns
    flow: u_result_path.u_output.phase_valid$_DFFE_PN0P_/D at -0.075 ns of hold against sign-off's
      reference, behind a sg13g2_dlygate4sd3_1

That work-tree run took its last ECO round on 4 threads, so its layout is not the clean run's;
its figures are a preview: sign-off SIGNOFF PASS demod (32 checks), setup +0.123 ns, hold
+0.065 ns, port skew 0.187 ns (r19: 0.352 ns), core_clk latency 2.243 ns (r19: 2.406 ns); own
flat timing +0.123 ns / +0.047 ns, own clock check skew 0.557 ns at the slow corner in every mode
and 0.314 ns fast, insertion 2.572 ns.

The builds of record
--------------------

``make signoff`` from a clean clone of 5513e0e, empty ``build/``, 8 flow threads and 4 sign-off
cores: the partition's flow and sign-off took 30 minutes (SIGNOFF PASS fiber, 31 checks; its
ECO now reads the constraints after the extraction too, so its hold cells differ from r19's:
setup +0.146 ns, hold +0.054 ns). The partition's view put a little less inside
(1.215 ns against 1.220 ns), the tree builder put eight delay buffers in the chain, and the
stage took two of them out::

    flow: register tree behind 8 delay buffers; partitions' registers 2.151 ns (view inside 1.215 ns), goal 2.091 ns
    flow: 2 delay buffers removed; top registers at 2.089 ns, partitions' at 2.151 ns
    flow: u_reg_clock_mux.u_cell clock at 1.501 ns, target 1.478 ns
    global route: slow -1.316 ns, TNS -113.79 ns, overflow 0; detailed routing 1916 s, 0 violations

Its last ECO round delayed five register inputs and left
``phase_ready`` to ``u_output.phase_valid`` at -0.093 ns against the partitions' mean register,
since that input had 0.967 ns of setup and the stage then asked for 1 ns before it would put in a
dlygate4sd3_1. The run was stopped in the top's sign-off, and 712e373 lets each input take the
lightest delay cell that covers its hold and leaves 0.1 ns of setup.

``make signoff SIGNOFF_CORES=8`` at 712e373, on the same build, redid the top from its last ECO
round. SIGNOFF PASS fiber again; the top failed two checks::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_result_path.u_canceller.result_remainder[16]$_DFF_PN0_/D
      2.752 ns (at most 2.507), _32596_/X 2.749 ns (at most 2.507)
    fail excepted_endpoints: 5804, recorded as 5822 (within 0.02)

The xor2_1 ``_32596_`` sat 330 um from its register. The ECO's weak-driver rule had looked the
violating pins up with odb's ``findITerm``, which finds no pin of a register (its name holds
brackets), and skipped them without a word; the same lookup had failed in port_hold.tcl's first
try. 4dd3395 finds the pins through the timer, stops on a name it cannot find, and gives a gate
that has no larger size a buf_8 at its output. The endpoint count follows the partition's new
view (the top's timed endpoints 23,763 against 23,772), so the record was written again.

4dd3395 changed only the top's block of the ECO. On the same build, with flow/eco.tcl dated back
so that make would not redo the partition, the top was redone from its first ECO round (which
now buffered ``_32590_``, ``_32595_`` and ``_32596_``), and its last round delayed three inputs::

    flow: u_result_path.u_output.phase_valid$_DFFE_PN0P_/D at -0.076 ns of hold against sign-off's
      reference, 0.974 ns of setup, behind a sg13g2_dlygate4sd2_1
    flow: u_result_path.u_decimator.stage8_carry[10]$_DFF_PN0_/SCD at -0.070 ns ..., behind a sg13g2_dlygate4sd2_1
    flow: u_reg_block.access_wdata[25]$_DFFE_PN0P_/SCE at 0.022 ns ..., behind a sg13g2_dlygate4sd1_1

The flow's own timing of the final database: setup +0.330 ns (func and bist, slow), hold
+0.054 ns (fast).

Results (build of 4dd3395)
--------------------------

``signoff run signoff/demod.toml --record`` (6c7cd67 holds the record) and ``make own`` on that
build; the partition's figures are from ``signoff run signoff/fiber.toml --release`` on the same
build.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (clean run of 95e61dd)
     - r20
   * - own clock check, core_clk skew, slow (func / shift / bist)
     - 0.706 / 0.790 / 0.706 ns
     - 0.562 / 0.562 / 0.562 ns
   * - own clock check, core_clk skew, fast
     - 0.316 / 0.351 ns
     - 0.346 ns in every mode
   * - own clock check, insertion through the hierarchy, slow
     - 2.732 ns (2.815 ns in shift)
     - 2.562 ns
   * - sign-off setup, slow (func, bist)
     - +0.0696 ns
     - +0.175 ns (canceller change_ratio[8] to estimate_product[36])
   * - sign-off hold, fast
     - +0.057 ns
     - +0.055 ns (decimator sensor_line[55] to the outbuf SRAM's A_DIN[31])
   * - sign-off core_clk latency / port skew (slow, func)
     - 2.406 / 0.352 ns
     - 2.238 / 0.234 ns
   * - sign-off power, parallel BIST run / IR VDD, VSS
     - 114.49 mW / 0.563%, 0.512%
     - 114.42 mW / 0.563%, 0.522%
   * - own flat timing, setup / hold
     - +0.070 / +0.046 ns
     - +0.145 / +0.048 ns
   * - own power check, top drop at the worst run (VDD / VSS)
     - 0.689% / 0.370%
     - 0.508% / 0.361%
   * - partition sign-off setup / hold
     - +0.145 / +0.054 ns
     - +0.146 / +0.054 ns

The own clock check's lines::

    clock: func   slow   core_clk       7873      2.562  0.562
    clock: func   fast   core_clk       7873      1.232  0.346
    clock: shift  slow   core_clk       8027      2.562  0.562
    clock: func   slow      0.903   1.512            0.724     2.385    0.043/0.595      13697  liberty
    CLOCK PASS: 6 mode and corner sessions, insertion, skew and clock-tree slew within limits
    OWN PASS: own-clock own-flat-timing own-layout own-scan own-power

``make bist-netlist`` on the same build, slow and fast SDF, passes::

    BIST PASS: 43 cases, bist_en high for 10568 core cycles

The layout pictures runs/images/demod_route.png and fiber_route.png and the IR maps
runs/images/ir_*.png are from this build.

A first ``signoff run --release --record`` stopped at once ("CI and releases compare figures with
the record; write it in a run of your own") without emptying its folder, and ``make own``, started
beside it, read the folder's parasitics of the earlier layout; that own run was stopped and run
again after the record run had extracted the final layout. The figures above are from that
second run.

Not run
-------

* The activity (``make activity``) on r20's netlists; runs/activity/ keeps r19's and r18's SAIF.
* The stricter antenna deck of 'signoff help closing'.
* A ``make signoff`` of 4dd3395 from an empty ``build/`` in one run (see "The builds of record").
