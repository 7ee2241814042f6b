r14: CI without the partition's back end
========================================

Until commit 2b06ad4, ``make ci`` placed the top through detailed placement. The top's synthesis
reads the partition's LEF and Liberty, and those were written from the routed partition, so every
CI run first took the partition through clock tree, routing, ECO and GDS. That run was not timed
here.

We now write the partition's views from its global placement (flow/fiber/placed_views.tcl). Its
outline, pins and TopMetal1 supply pins are fixed by the floorplan and grid stages, so the LEF
has the routed partition's outline and pins (the two LEFs were not compared in this run). The
Liberty is timed with ideal clocks and placement parasitics. That is enough for the top's synthesis,
its stage checks and its early run, none of which judges slack. The top's
own targets run unchanged in build/ci_top, whose ``build/fiber`` holds these views, and stop after
global placement. ``signoff run --early`` and scripts/check_floorplan.tcl then read the two
globally placed databases. The top's early run gets the placed views through
``-D fiber_views=build/ci_top/build/fiber``, so the partition's paths and scan outputs are judged
there too.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (2b06ad4)
     - After (7a0bd0f)
   * - Partition built
     - to GDS, with its ECO and views
     - through global placement
   * - Top built
     - through detailed placement, with timing reports
     - through global placement, on views of the placed partition
   * - ``signoff --early``
     - partition at global placement, top at detailed placement
     - both at global placement
   * - Floorplan check
     - both levels at detailed placement
     - both levels at global placement

The clean run
-------------

``.ci/run`` ran on a fresh clone of commit 7a0bd0f with an empty HOME and 4 threads for every step
(``FUNCTION_CORES=4 FLOW_THREADS=4 SIGNOFF_CORES=4``), beside other runs that kept the machine's
load average between 7 and 10. Its last lines::

    SIGNOFF PARTIAL demod (not signed off): 4 passed; not applicable: placement; ...
    FLOORPLAN PASS: fiber, build/fiber/5_global_place.odb
    FLOORPLAN PASS: demod, build/ci_top/build/demod/5_global_place.odb
    CI: make ci passed in 532 s

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``function``, partition (lock, design, bench, coverage, mutants)
     - 60 s
   * - ``function``, top (bench 78 s, coverage 80 s and mutants 288 s, side by side)
     - 288 s
   * - ``xcheck``
     - 2 s
   * - ``fiber-ci``, synthesis 19 s and global placement 36 s
     - 58 s
   * - ``ci-top``, views 6 s, synthesis 16 s and global placement 58 s
     - 84 s
   * - ``ci-early``, both levels
     - 39 s
   * - ``ci-floorplan-check``, both levels
     - 1 s
   * - total
     - 532 s

The partition's check reads 55.4% utilization at global placement, inside its window of 50% to
57%. The top's gives the outline of r11 (2491.65 x 1661.10 um), 4 own chains of 536 flops and 16
through the partitions.

Planted faults
--------------

Each patch was applied to a clone of commit 83ad2eb, whose flow equals 7a0bd0f's, and ``make -s
fiber-ci`` was run on it. The top's keep-out script was run on that clone's CI top, followed by the
floorplan check. Every one failed, with these lines:

.. list-table::
   :header-rows: 1

   * - Fault (tests/cases/faults)
     - Stage
     - Line
   * - flow_sdc_no_match.patch
     - floorplan
     - ``constraints/fiber_flow.sdc: 2 warnings, first: [WARNING STA-0366] port 'track_ready' not found.``
   * - flow_unconstrained_output.patch
     - floorplan
     - ``check_setup: Warning: There are 3 unconstrained endpoints.``
   * - flow_macro_unfixed.patch
     - floorplan
     - ``illegal macro placement: u_state_b.u_macro is PLACED, not fixed``
   * - flow_sram_ground_loose.patch
     - grid
     - ``3 supply pins on no net: u_config.u_macro/VSS! u_state_a.u_macro/VSS! u_state_b.u_macro/VSS!``
   * - top_keepout_cell.tcl
     - floorplan check
     - ``FLOORPLAN FAIL: _19291_ reaches into the keep-out``

A macro placed over another one, or outside the core, is refused by ``place_macro`` itself
(MPL-0041, MPL-0034) before the flow's own macro check runs, so the planted macro fault leaves
state_b movable instead.

Not checked
-----------

The faults are not ``[[fault]]`` entries, because each would rebuild the partition inside the
sign-off run's copy. They were run by hand once. The run with the default thread counts (12 cores
for the function checks, 8 threads for the flow) was not timed. CI no longer builds the top's
detailed placement or writes its timing reports. Top timing is seen only in ``make signoff``.
