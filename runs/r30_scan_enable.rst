r30: scan enable timed at the shift clock
=========================================

Every sign-off mode held ``scan_en`` by case analysis (0 in func and bist, 1 in shift), so the
scan-enable network into the scan flops and the clock gates' test enables was timed nowhere.
The flow's constraints left it free at the functional period instead, with 40% of 7.5 ns
outside, and there it failed by up to 0.914 ns into the partition's clock gates (r23). The
top's ECO spent its effort on it: r26's second round stopped with the partition pin as its
worst endpoint::

    final | 0 | 65 | 0 | 0 | 46 | +0.0% | -0.333 | -5.8 | -6.0 | 106 | u_fiber2/scan_en
    [WARNING RSZ-0062] Unable to repair all setup violations.

Change
------

* Shift mode leaves ``scan_en`` free at both levels (``constraints/*_shift.sdc``), so sign-off
  times the scan-enable paths at the 40 ns shift period, and the capture paths with them.
  ``test_mode`` stays at 1.
* The flow's constraints give ``scan_en`` the shift budget and no more: three functional
  periods at the top (19.5 ns after its 3 ns outside, against the 24 ns that sign-off leaves)
  and two in the partition (10.5 ns against 16 ns), by ``set_multicycle_path`` from the port.
  Into the register port and the TAP, whose crossings' one-period ``set_max_delay`` would
  otherwise win, a ``set_max_delay`` of 22.5 ns from the port stands in. The partition's
  timing views are written without the exception, so they keep the plain arcs.
* The ECO's hold repair in test mode leaves ``scan_en`` free, so it covers capture as well as
  shift.

The exceptions cover only paths that start at the ``scan_en`` port. Sign-off's shift mode times
each of them at the 25 MHz period with no exception, and func and bist hold the port at 0, so
no path that they relax goes unchecked at the period at which it switches. No testbench
assertion backs them: the scan bench holds ``scan_en`` high throughout.

Run
---

``signoff run --only timing`` at both levels on a copy of r26's databases with the new shift
constraints. Both pass, with the overall figures of r26 (fiber +0.182/+0.054 ns, demod
+0.086/+0.091 ns). The scan-enable paths in shift mode:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst ``scan_en`` setup path
     - Slow
     - Fast
   * - fiber
     - ``scan_en`` to ``u_cordic.g_stage[1].g_vector.x_out[0]``
     - +13.19 ns
     - +14.73 ns
   * - demod
     - ``scan_en`` to ``u_jtag_tap.tdo_en`` (falling edge, half period)
     - +1.97 ns
     - +3.06 ns

No ``scan_en`` path is among the worst hold paths of either level, whose worst slacks are the
figures above.

The top's ECO rounds were then run again from r26's routed database with the new constraints
(r29, attempt A1). The second round no longer names a scan-enable endpoint::

    final | 0 | 11 | 0 | 0 | 37 | +0.0% | 0.287 | -5.5 | 0.0 | 1 | u_result_path.u_canceller.estimate_product\[31\]$_DFF_PN0_/D

The release build (r31) rebuilds both levels with these constraints from synthesis.

Not run
-------

The partition's flow with the new budget was not run on its own; it runs in the release build.
No drc, lvs or own checks on these timing runs.
