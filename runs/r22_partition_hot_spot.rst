r22: the partition's IR hot spot, two trials after the release
==============================================================

Release 1.0 (r21) leaves one requirement of the Power section unmet in the partition: its hot
spot between the SRAM strips stays, because the denser straps that cleared it in r17 cost
0.13 ns of setup. These two trials ran the partition alone through routing, its ECO and a
sign-off run, on 8 flow threads, each in a fresh work tree with one flow file changed (not
committed): trial 1 from an empty build at 312e393, trial 2 at c146b8c from a copy of the
release build's partition, restarting at the clock tree. Neither change is in the flow; the top
was not rebuilt on either.

Where the hot spot is
---------------------

Sign-off's IR check of r21's partition (BIST window, 28.15 mW) puts the worst VSS drop at
``_28643_`` (392.3, 256.8), 0.788 mV (0.0657%), and the own check's virus map at the same
tile, 2.58 mV (0.215%, runs/images/ir_fiber_VSS.png). The TopMetal1 straps stand 50 um apart
per net, and the tile lies between those at x = 362.5 and 412.5 um. Within 16 um of it r21's
final database (``read_db build/fiber/final.odb``, every buffer within 30 um) holds five
``sg13g2_buf_16`` clock buffers::

    clkbuf_leaf_27_core_clk_regs             sg13g2_buf_16            383.8   270.3 d= 15.9
    clkload5                                 sg13g2_buf_16            384.2   262.7 d= 10.0
    clkbuf_4_5_0_core_clk_regs               sg13g2_buf_16            384.2   255.2 d=  8.2
    clkbuf_1_0_2_core_clk_regs               sg13g2_buf_16            397.7   270.3 d= 14.5
    clkbuf_leaf_26_core_clk_regs             sg13g2_buf_16            387.6   247.6 d= 10.3

``clkload5`` is a dummy load that the tree builder added for balance.

Trial 1: straps at 25 um over the band (r17's grid)
---------------------------------------------------

flow/fiber/grid.tcl as in 08ae45a: TopMetal1 straps at half the pitch from the core's west
edge to the lower SRAM strip's east edge, 50 um east of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (release)
     - Trial 1
   * - flow, placed setup WNS (ideal clocks)
     - +0.163 ns
     - +0.216 ns
   * - flow, after the tree, slow setup WNS
     - +0.083 ns
     - +0.185 ns
   * - flow, global route after repair, slow setup WNS
     - -0.027 ns
     - -0.088 ns
   * - flow, final func slow setup / hold
     - +0.355 / +0.087 ns
     - +0.218 / +0.166 ns
   * - sign-off setup (func and bist, slow)
     - +0.146 ns
     - -0.025 ns, 1 endpoint
   * - sign-off hold
     - +0.054 ns
     - +0.064 ns
   * - sign-off IR, VSS
     - 0.0657% at ``_28643_`` (392.3, 256.8)
     - 0.0589% at ``clkbuf_leaf_52_core_clk_regs`` (1215.1, 265.0)
   * - sign-off IR, VDD
     - 0.0658% at ``delaybuf_9_core_clk``
     - 0.0683% at ``delaybuf_10_core_clk`` (1199.3, 283.0)

Sign-off (build/signoff/fiber_r22)::

    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: -0.02473, recorded as 0.16143 (within 0.15)
    SIGNOFF FAIL fiber (not signed off): 29 passed; failed: slack, record; not applicable: frozen, rebuilt, levels
    slack setup/func/slow_1p08V_125C fail -0.02473 ns (at least 0),
      u_cordic.g_stage[0].g_vector.y_out[19]$_DFF_PN0_/Q to u_cordic.g_stage[1].g_vector.x_out[18]$_DFF_PN0_/D;
      1 of 3267 endpoints miss

The hot spot moves out of the band (the worst VSS drop is now at the east end, under a leaf
clock buffer), but the first CORDIC stages, which lie in the band under the denser via stacks,
lose 0.17 ns after routing, as r17's run lost 0.13 ns on another path into the band. Global
routing's wire length is the same (1,145,246 against 1,148,673 um), so the loss is local. The
trial confirms r17: straps across the whole band cost the partition its timing.

Trial 2: smaller clock buffers, spread wider
--------------------------------------------

flow/cts.tcl changed for the partition only: its tree may use ``sg13g2_buf_4`` and
``sg13g2_buf_8`` (the root stays ``sg13g2_buf_16``), and clock buffers get two sites of
padding on each side instead of one. The run restarted from r21's placed partition, so the
placement before the tree is r21's. The patch, against c146b8c (whose flow/cts.tcl is c9688ea's)::

    diff --git a/flow/cts.tcl b/flow/cts.tcl
    index 85cf6dd..5af34c4 100644
    --- a/flow/cts.tcl
    +++ b/flow/cts.tcl
    @@ -18,8 +18,14 @@ if {$level eq "demod"} {
       source flow/demod/clock_sinks.tcl
       set buffer_distance 200
     }
    +# Trial: in the partition, only the root may be a buf_16, so that the tree's current spreads
    +# over more, smaller buffers
    +set clock_buffer_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    +if {$level eq "fiber"} {
    +  set clock_buffer_list {sg13g2_buf_4 sg13g2_buf_8}
    +}
     repair_clock_inverters
    -clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    +clock_tree_synthesis -buf_list $clock_buffer_list -root_buf sg13g2_buf_16 \
       -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 40 \
       -distance_between_buffers $buffer_distance -repair_clock_nets
     set_propagated_clock [all_clocks]
    @@ -35,7 +41,11 @@ foreach inst [[ord::get_db_block] getInsts] {
         lappend clock_buffers [$inst getName]
       }
     }
    -set_placement_padding -instances [get_cells $clock_buffers] -left 1 -right 1
    +if {$level eq "fiber"} {
    +  set_placement_padding -instances [get_cells $clock_buffers] -left 2 -right 2
    +} else {
    +  set_placement_padding -instances [get_cells $clock_buffers] -left 1 -right 1
    +}
     
     # At the top, the tree's buffers can land over a partition or a closed channel, far from a
     # free row

Near the hot spot the five buffers are now ``sg13g2_buf_8``, 11 to 19 um from it (``clkload5``
moved 10 um west). The tree still holds 188 ``sg13g2_buf_16`` of its 489 cells (r21: 398 of
486), which the later repairs sized up; that was not traced.

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (release)
     - Trial 2
   * - flow, after the tree, slow setup WNS
     - +0.083 ns
     - +0.055 ns
   * - flow, core_clk latency after the tree (max)
     - 1.614 ns
     - 1.754 ns
   * - flow, global route after repair, slow setup WNS
     - -0.027 ns
     - -0.076 ns
   * - flow, final func slow setup / hold
     - +0.355 / +0.087 ns
     - +0.284 / +0.163 ns
   * - sign-off setup (func and bist, slow)
     - +0.146 ns
     - +0.182 ns (the same CORDIC stage 0 to 1 path)
   * - sign-off hold
     - +0.054 ns
     - +0.054 ns
   * - sign-off power, BIST window
     - 28.15 mW
     - 26.68 mW
   * - sign-off IR, VSS
     - 0.0657% at ``_28643_`` (392.3, 256.8)
     - 0.0611% at ``load_slew5798`` (156.8, 90.3)
   * - sign-off IR, VDD
     - 0.0658% at ``delaybuf_9_core_clk`` (1203.6, 284.0)
     - 0.0743% at ``delaybuf_9_core_clk`` (1214.2, 284.0)

Sign-off (build/signoff/fiber_r22b)::

    fail nets: 1 nets break an antenna rule: net6011 on Metal3 at u_registers.u_rdata_gate.u_cell/SCE (ratio 229.65, at most 200.00)
    fail power_mw: 26.68, recorded as 28.146 (within 0.563)
    SIGNOFF FAIL fiber (not signed off): 29 passed; failed: antenna, record; not applicable: frozen, rebuilt, levels

The band's VSS hot spot is gone from sign-off's map and setup is 36 ps better, but the VDD
worst rises by 0.1 mV at the delay buffers beside ``u_state_a``, one net breaks the antenna
rule after the ECO's reroute, and the power falls below the record's 2% (the record would
have to be taken again). The own virus map was not drawn, since it needs the top on the new
partition.

Next
----

Trial 2 is the direction to follow: it spreads the clock current as the requirements ask and
gains setup. Before it can enter the flow it needs the antenna repaired in the flow (a
diode or a repair round after the ECO), the VDD rise at ``delaybuf_9_core_clk`` read on the
virus map, the top rebuilt on the new partition views (its tree balances against their
latency, 0.14 ns longer), a new record and one more ``make signoff`` from an empty build for
the next release.
