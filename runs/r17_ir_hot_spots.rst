r17: IR hot spots in both grids
===============================

The r15 maps showed one hot spot at each level. Inside the partition it was the band between
the two SRAM strips, where the mixer, the NCO and the CORDIC's first stages switch every cycle.
At the top it was the column's east edge beside the output buffer and the decimator SRAMs.
Both levels were changed in their grid scripts and run again in a build of their own. The
partition went through its whole flow and a sign-off run; the top went through placement and
the flow's early IR (``flow/demod/ir.tcl``). Commits 08ae45a to 7bb7a0d.

Cause
-----

In both grids the drop sat on Metal1 rails far from the nearest via stack.

* Partition, VSS, 2.50 mV at (392, 257). The TopMetal1 straps are 50 um apart per net, and
  two ``sg13g2_buf_16`` clock buffers (``clkbuf_4_5_0_core_clk_regs`` and ``clkload5``)
  sat beside the NCO, 11 to 25 um from the nearest VSS strap. The VDD worst (1.23 mV) was at
  the west end of the rows (5, 193), which are fed from one side only, 37 um from the first
  VDD strap and next to a third one (``clkbuf_leaf_15_core_clk_regs``).
* Top, VSS, 6.57 mV at (2474, 412). The column's straps stopped at x = 2435 um, so the cells
  between the output buffer and dec_b, up to the core's edge at 2488 um, hung 65 um off the
  last VSS strap.

Changes
-------

* ``flow/fiber/grid.tcl``: the TopMetal1 straps over the band between the SRAM strips come
  at 25 um per net instead of 50. The band is found from the lower strip's east edge, so it
  follows the floorplan. East of it the straps keep 50 um, at the same places as before.
  Metal5 was left off the core, because it would cut the via stacks. Sign-off now counts 141
  supply pin shapes a net on TopMetal1, against 96 (VSS) and 93 (VDD) before.
* ``flow/cts.tcl``: clock buffers are padded by two sites on each side instead of one, at
  both levels. Its effect was not measured apart from the grid's.
* ``flow/eco.tcl``: the upsizing of weak drivers of SRAM inputs now runs at the partition too
  (see Partition below).
* ``flow/demod/grid.tcl``: over the SRAMs the column straps come at 25 um per net, phased on
  the decimator SRAMs' west edge, and one more pair runs at the core's east edge. TopMetal2
  is unchanged, so the TM2.bR spacing is as before.
* ``flow/demod/ir.tcl`` writes the die, macro and pin table that
  ``scripts/signoff/ir_map.py`` needs for the top's map.

The top took three tries. Rows beside an SRAM end at its halo, so their rails are fed from one
side only, and a strap that overlaps a rail's last 0.3 um gets no via.

.. list-table::
   :header-rows: 1

   * - Try
     - Column straps
     - VDD worst
     - VSS worst
   * - r15
     - 50 um, ending at x = 2435 um
     - 2.39 mV at (2477, 333)
     - 6.57 mV at (2474, 412), east edge
   * - 1
     - + pair at the east edge
     - 2.84 mV at (1667, 831)
     - 10.04 mV at (1855, 661), rail ends beside dec_a, 49 um from the last via
   * - 2
     - 50 um phased on dec_b's west edge
     - 2.20 mV at (1868, 7)
     - 8.59 mV at (2036, 291), rail ends beside the output buffer, 34 um from the last via
   * - 3 (committed)
     - 25 um over the SRAMs, phased on dec_b's west edge
     - 1.98 mV at (1663, 1240)
     - 2.00 mV at (1722, 41)

Try 1 failed its own ``check_grid`` at first. The east pair had been made by adding one strap
to the column, which put its VSS strap on the SRAM halo edge, and 48 VSS rail pieces east of
the SRAMs had no via (PSM-0038, PSM-0069). The committed pair is placed from the core's east edge.

Partition
---------

The first full run (grid, clock tree padding) was clean in routing but failed sign-off on one
pin::

    FAIL  electrical   25 of 28 items passed, 175 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_config.u_macro/A_REN 0.6273 ns (at most 0.5952)
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.006602, recorded as 0.16143 (within 0.15)

``u_config.u_macro/A_REN`` is driven by an ``sg13g2_inv_1`` placed in the band at
(392, 284). The ECO already
upsized such drivers at the top, so that rule now runs at both levels. In the second run it
upsized 242 drivers and rerouted 523 nets.

The second run passed (``build/signoff/fiber_ir2``, ``signoff -j 3``)::

    PASS  electrical   28 of 28 items passed, 533 s
    PASS  ir           2 of 2 items passed, 543 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fiber: 31 passed; not applicable: frozen, rebuilt, levels

Sign-off reads the partition at its BIST window (28.3 mW), where the SRAMs draw half the
power. It moved the VSS worst out of the band, from ``_28643_`` at (392, 257) to
``clkbuf_leaf_52_core_clk_regs`` at (1215, 265). The VDD worst stayed under u_state_a, at
``delaybuf_10_core_clk`` (1200, 283), and rose by 0.017 mV with the new placement there.
The setup slack fell from +0.145 to +0.015 ns, on ``frame_in`` to ``u_nco.cos_out[5]``,
which starts at a port flop and ends in the band. It is still met, and the record check
passes with 0.147 ns of its 0.15 ns allowance used.

Figures
-------

The partition's own map is ``scripts/signoff/ir_session.tcl`` on the final database with the
r16 virus activity of ``u_fiber1`` at the typical corner. The after-run has 335 of 60,689 pins
without activity, because of cells renamed by the new clock tree and the ECO. The top's figure is the flow's
early IR on the placed database, at the flow's virus estimate (304 mW, each partition 58.3 mW
from r15's placed partition). That estimate toggles every net at 0.5, so it is far above the
112 mW of sign-off's BIST run, and it is used here only to compare the grids. The drop is
linear in the current, so the 1.25 times column is the measured drop times 1.25.

.. list-table::
   :header-rows: 1

   * - Level, source
     - Rail
     - Before, 1.0x
     - After, 1.0x
     - Before, 1.25x
     - After, 1.25x
   * - fiber, own map (virus)
     - VDD
     - 1.232 mV, 0.103%
     - 1.043 mV, 0.087%
     - 1.540 mV, 0.128%
     - 1.304 mV, 0.109%
   * - fiber, own map (virus)
     - VSS
     - 2.496 mV, 0.208%
     - 1.679 mV, 0.140%
     - 3.120 mV, 0.260%
     - 2.099 mV, 0.175%
   * - fiber, sign-off (BIST window)
     - VDD
     - 0.790 mV, 0.066%
     - 0.807 mV, 0.067%
     - 0.988 mV, 0.082%
     - 1.009 mV, 0.084%
   * - fiber, sign-off (BIST window)
     - VSS
     - 0.788 mV, 0.066%
     - 0.685 mV, 0.057%
     - 0.985 mV, 0.082%
     - 0.856 mV, 0.071%
   * - demod, early IR (placed)
     - VDD
     - 2.39 mV, 0.200%
     - 1.98 mV, 0.165%
     - 2.99 mV, 0.249%
     - 2.47 mV, 0.206%
   * - demod, early IR (placed)
     - VSS
     - 6.57 mV, 0.548%
     - 2.00 mV, 0.167%
     - 8.22 mV, 0.685%
     - 2.51 mV, 0.209%

Timing, worst slack in ns. The partition's figures are the flow's final timing and sign-off.
The top's figures are the flow's placed timing with ideal clocks, where hold means nothing yet.

.. list-table::
   :header-rows: 1

   * - Level, source
     - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - fiber, flow final
     - func and bist, slow
     - +0.356
     - +0.267
     - +0.089
     - +0.111
   * - fiber, flow final
     - func and bist, fast
     - +1.778
     - +1.742
     - +0.075
     - +0.057
   * - fiber, flow final
     - shift, slow
     - +13.407
     - +13.290
     - +0.089
     - +0.111
   * - fiber, flow final
     - shift, fast
     - +14.778
     - +14.742
     - +0.075
     - +0.057
   * - fiber, sign-off
     - all modes and corners
     - +0.145
     - +0.015
     - +0.054
     - +0.043
   * - demod, placed
     - func and bist, slow
     - +0.363
     - +0.252
     - n/a
     - n/a
   * - demod, placed
     - shift, slow
     - +3.220
     - +3.254
     - n/a
     - n/a

The partition's routing had no violations in either run (``Number of violations = 0``), with
global route overflow 0.

Maps
----

The maps are drawn by ``scripts/signoff/ir_map.py`` from the voltage files of the runs above,
each pair on one colour scale. For the top's before-map the table was written by the lines of
``flow/demod/ir.tcl`` on r15's placed database.

.. image:: images/ir_r17_fiber_VSS_before.png
.. image:: images/ir_r17_fiber_VSS_after.png
.. image:: images/ir_r17_fiber_VDD_before.png
.. image:: images/ir_r17_fiber_VDD_after.png
.. image:: images/ir_r17_demod_VSS_before.png
.. image:: images/ir_r17_demod_VSS_after.png
.. image:: images/ir_r17_demod_VDD_before.png
.. image:: images/ir_r17_demod_VDD_after.png

Not run, and open
-----------------

* The top was not taken past placement with these grids. Its clock tree, routing, ECO,
  sign-off IR and the TM2.bR check on its layout were not run. The denser column straps take
  about twice the column's TopMetal1 that they took before, and the top routes signals there,
  so routing may suffer.
* Timing is met at both levels but with less margin. The partition's sign-off setup slack
  fell from +0.145 to +0.015 ns and its hold slack from +0.054 to +0.043 ns. The top's placed
  setup slack fell from +0.363 to +0.252 ns. The loss was not traced to the grid, the
  padding or the ECO's upsizing, each of which moved the placement.
* The partition's remaining hot spots are in its east half, under u_state_a, where the straps
  are still 50 um apart. They decide the partition's sign-off drop.
* The 1.25 times figures are scaled, not solved.
* The own power check (``make own-power``) and the flat checks were not run on the new
  databases.

What the flow keeps
-------------------

Of the grid work only the top's column straps stay in the flow. The partition's grid, the
wider clock-buffer padding and the ECO's upsizing at the partition were not taken into the
main line: the partition's hot spot was 0.21% against its 0.5% share (0.066% at sign-off), and
its cure cost 0.13 ns of the partition's setup slack, where the requirements allow no loss of
timing.

The top's grid was taken in (75b2dee) and run from a clean checkout with the rest of r18. Its
detailed routing spent over 80 minutes on one thread in its 6th iteration (a guides-tiles pass
at 95 violations)::

    [INFO DRT-0195] Start 6th guides tiles iteration.
        Completing 30% with 95 violations.

The same RTL and floorplan on the old column straps had passed that point in minutes, so the
run was stopped and the top's grid went back to 50 um (3d25ace). That reading was most likely
wrong: the run on the old straps later spent about 40 minutes in one iteration of its second
routing pass and still ended clean (r18), so the clean run may only have been slow. The grid
was put back (63743e3), so that the next run of the top routes on it; its routed result is not
yet measured. The hot spots of both levels' layouts therefore stand as in r15, within their
limits, and clearing them without a timing or routing cost is open.
