r32: the scan-enable bound into the TAP, checked on r31's routing
==================================================================

r31 failed the top's shift-mode setup at the slow corner::

    fail setup/shift/slow_1p08V_125C: -1.231 ns (at least 0), scan_en to u_jtag_tap.tdo_en$_DFF_NN0_/SCE

The TAP's ``tdo`` and ``tdo_en`` are falling-edge flops, so in test they capture at half the
40 ns shift period, 4 ns after the 16 ns that the tester takes. 3d16f3c gave every scan-enable
path into the register port and the TAP a 22.5 ns bound, these two included, and placement and
repair built a chain of seven buf_1 cells toward them (0.8 ns of slew, 4.1 ns from the port).

31779d9 narrows the 22.5 ns bound to the rising-edge registers of reg_clk and tck, so the two
falling-edge flops keep the crossings' one-period bound that r26 had. Read on r31's final
database, the flow's own timing then shows the path at -2.37 ns against its bound, where it
had been hidden.

A rebuild from synthesis was not possible in this session, so the change was checked where it
acts last: a copy of r31's build ran the top's two ECO rounds again from its routed database
with the new constraints (6 threads), and ``signoff run --only timing`` judged the result. The
14_antenna stage was left out, since it does not change timing (r28, r31)::

    figures: period_ns=7.5 setup_slack_ns=0.28839 hold_slack_ns=0.066493 ...

.. list-table::
   :header-rows: 1

   * - Path, slow corner
     - r31
     - r32
   * - shift, ``scan_en`` to ``u_jtag_tap.tdo_en``
     - -1.231 ns
     - +1.404 ns
   * - func and bist, worst
     - +0.359 ns (``serve_slot`` to ``time_product[25]``)
     - +0.288 ns (``estimate_factor[24]`` to ``estimate_product[36]``)
   * - hold, fast
     - +0.066 ns
     - +0.066 ns

The ECO's repair fixed the chain on the routed layout, so this shows the bound working, not
what the flow builds from placement with it. The next ``make signoff`` builds it from synthesis.

Not run
-------

The flow from synthesis with 31779d9, drc, lvs, crossings and the own checks on this database.
