r13: memory BIST on the final netlists through the TAP
======================================================

We ran ``make bist-netlist`` on the final netlists of r10 (``fiber``) and r11 (``demod``), the
top with four copies of the partition, in Icarus Verilog 13.0 with the kit's cell and SRAM
models. The SDF of each level came from OpenSTA in OpenROAD, from ``final.odb`` and
``final.spef`` under the BIST constraints, at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V, -40 C). The simulation copies of the slow corner came out as::

    bist: build/bist/net/slow/fiber.v: 18955 instances, 17465 physical-only cells dropped, 41564 wire delays, 71 wire delays to ports or whole buses left out
    bist: build/bist/net/slow/demod.v: 27486 instances, 58420 physical-only cells dropped, 58213 wire delays, 88 wire delays to ports or whole buses left out

The 43 cases of ``tests/cases/bist/cases.tsv`` ran on 3 threads in 41 minutes of wall time. A
case with delays took about 9 minutes (4 of them for the SDF annotation), one without delays
about 2 minutes.

::

    BIST PASS: 43 cases, bist_en high for 10568 core cycles

Run length
----------

Every case gave the same run length, with and without delays. The partitions see ``bist_en``
for 10,568 ``core_clk`` cycles (79.26 us at 7.5 ns):

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - drain of the top's pipeline
     - 64
   * - guard before the first access
     - 4
   * - March C-, 10 operations x 256 addresses x 4 backgrounds
     - 10,240
   * - clear sweep
     - 256
   * - guard after the last access
     - 4
   * - total
     - 10,568

From the Update-DR of ``BIST_START`` to the ``BIST_RESULT`` scan that first showed done took
80.85 us. That figure includes the crossings and the polling, since one ``BIST_RESULT`` scan
takes about 33 ``tck`` cycles (1.65 us).

Delays seen
-----------

The bench measures the clock insertion from the ``core_clk`` pin to fiber 0's ``config`` macro
and that macro's read delay:

.. list-table::
   :header-rows: 1

   * - Delays
     - Clock insertion (ps)
     - Read delay (ps)
   * - slow SDF
     - 2,187
     - 5,148
   * - fast SDF
     - 1,023
     - 1,857
   * - none
     - 0
     - 0

Fault cases
-----------

Each entry gives the fail bits read on ``tdo`` (``BIST_RESULT`` bits 15:0) and what they name.
"Missed" is the run with that background replaced by solid in the simulation. Every entry was
the expected outcome. Entries marked (slow) or (fast) also ran with that corner's delays, with
the same fail bits.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Fault
     - 256x16 ``ratio``
     - 256x48
     - 256x32 ``outbuf``
     - 64x64
   * - stuck-at 0
     - 0x1000, ratio
     - 0x2000, dec_a
     - 0x8000, outbuf
     - 0x0001, fiber 0 config (also slow)
   * - transition 0 to 1
     - 0x1000, ratio
     - 0x4000, dec_b
     - 0x8000, outbuf
     - 0x0010, fiber 1 state_a
   * - coupling
     - 0x1000, ratio
     - 0x2000, dec_a (also fast)
     - 0x8000, outbuf
     - 0x0100, fiber 2 state_b
   * - NPSF, checkerboard
     - 0x1000, ratio
     - 0x4000, dec_b
     - 0x8000, outbuf
     - 0x0200, fiber 3 config
   * - same, checkerboard removed
     - 0x0000, missed
     - 0x0000, missed
     - 0x0000, missed
     - 0x0000, missed
   * - NPSF, row stripe
     - 0x1000, ratio
     - 0x2000, dec_a
     - 0x8000, outbuf
     - 0x0400, fiber 3 state_a
   * - same, row stripe removed
     - 0x0000, missed
     - 0x0000, missed
     - 0x0000, missed
     - 0x0000, missed
   * - NPSF, column stripe
     - 0x1000, ratio
     - 0x4000, dec_b
     - 0x8000, outbuf
     - 0x0800, fiber 3 state_b (also slow)
   * - same, column stripe removed
     - 0x0000, missed
     - 0x0000, missed
     - 0x0000, missed
     - 0x0000, missed (also slow)

The fault-free runs read ``BIST_RESULT`` as 0x10000 (done, no fail bit) without delays and
with the slow and the fast delays.

The check itself
----------------

A case table that expects a clean run from a macro with a stuck-at cell
(``tests/cases/bist/bad_expectation.tsv``) failed as it should::

    bist: stuck_at_ratio_expected_clean  zero  -  0000  11000  ...  FAIL  BIST ERROR at 87628 ns: fail bits 1000, expected 0000
    BIST FAIL: 1 of 1 cases, see build/bist_bad/run/results.tsv
    make: *** [scripts/bist/bist.mk:29: bist-netlist] Error 1

With a netlist that does not exist the target stopped before any simulation::

    BIST FAIL: no build/demod/none.v

Not run
-------

* Setup and hold checks in simulation. Icarus does not evaluate the models' timing checks, so
  the annotated runs show function with the routed delays only.
* The typical corner, and fault cases with delays beyond the four above.
* A start from the register port on the netlists. The RTL bench covers it.
* Faults in the first or last word or bit of a macro, and in the macros not named above.
* The netlists are the r10 and r11 final netlists. ``make bist-netlist`` must be run again when
  the flow writes new ones to ``build/demod/final.v`` and ``build/fiber/final.v``.

Rerun on the final netlists of r15 (commit 273b68c's layouts, same cases and make target):
``BIST PASS: 43 cases, bist_en high for 10568 core cycles``.

The same target, with the same 43 cases, has since passed on the final netlists of r19, r20,
r21, r23, r26 and r33, each recorded in its run. From r23 on, the SDF is written with the
platform's cell Liberty (6995c75), the one that sign-off reads. ``bist_en`` stays high for
10,568 core cycles in every one of them.
