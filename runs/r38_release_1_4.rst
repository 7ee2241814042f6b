r38: make signoff with revision 2's ECO from an empty build
============================================================

One ``make signoff`` in a fresh clone with an empty ``build/`` (a link to an empty folder under
/var/cache), on 8 flow threads and 4 sign-off cores, from 05:41.

How the checkout changed during the run
---------------------------------------

The clone was made of c4fb4e1 and ``make signoff`` started on it. While the partition and the
top were being built, the clone was brought by ``git pull --ff-only`` to 7ec716f (07:09) and to
574570c (07:44). The commits in between change only eco/, signoff/demod_eco.toml,
signoff/pending, runs/ and doc/ (``git diff --name-only c4fb4e1 574570c``): no file that the
builds of release 1.3's two levels read. Both pulls came before the top's sign-off, the own
checks and every ECO step, which therefore read 574570c. The partition's sign-off in this run
(06:03 to 06:12) read c4fb4e1's signoff/pending, whose rows all name the ECO's configuration,
and found no lock to compare, because the clone's sibling folder that holds it was made
available only after that run; ``signoff run signoff/fiber.toml --release`` in the same clone
at 7ec716f (below) compared the lock and passed.

Release 1.3 rebuilt unchanged
-----------------------------

The clean build's final netlists and DEFs of both levels are byte for byte those of the
release 1.3 build that r37 started from (``cmp`` of ``build/demod/final.v``,
``build/demod/final.def`` and ``build/fiber/final.def``).

The steps
---------

``build/make_signoff/summary.txt`` and the file times of its logs:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Ended
   * - fiber_build
     - passed
     - 06:03
   * - fiber_signoff
     - ``SIGNOFF PASS fiber: 30 passed; not applicable: lock, frozen, rebuilt, levels``
     - 06:12
   * - demod_build
     - passed
     - 08:35
   * - demod_signoff
     - ``SIGNOFF PASS demod: 32 passed; not applicable: frozen, rebuilt`` (setup +0.284 ns,
       hold +0.056 ns, 109.33 mW)
     - 08:51
   * - own
     - ``OWN PASS: own-clock own-flat-timing own-layout own-scan own-power antenna-strict``
     - 09:17
   * - eco_build
     - passed: 133 gates, 16 flops and 2 ties added, 225 nets new or with changed pins, 5
       diodes; the stages took 610 s (eco_patch 360 s, eco_routed 36 s, eco_repair 39 s,
       eco_fill 136 s, final 35 s, gds 4 s)
     - 09:31
   * - eco_signoff
     - ``SIGNOFF PASS demod_eco: 33 passed; not applicable: rebuilt`` (record of r37 compared)
     - 10:01
   * - eco_own
     - ``OWN PASS: own-clock own-flat-timing own-layout own-scan own-power antenna-strict`` and
       ``ECO CHECKS PASS`` (ECO stages 610 s against 3600 s)
     - 10:31
   
The whole run took 290 minutes. The ECO's final netlist and DEF are byte for byte those of
r37's build.

Release runs, in the same clone at 574570c's files
--------------------------------------------------

* ``signoff run signoff/fiber.toml --release -j 3`` (07:16, clone at 7ec716f, whose fiber files
  are 574570c's): ``SIGNOFF PASS fiber: 31 passed; not applicable: frozen, rebuilt, levels``,
  the lock compared.
* ``signoff run signoff/demod.toml --release -j 4`` (08:57): ``SIGNOFF PASS demod: 32 passed;
  not applicable: frozen, rebuilt``.
* ``signoff run signoff/demod_eco.toml --release -j 4`` (10:52): ``SIGNOFF PASS demod_eco: 33
  passed; not applicable: rebuilt`` (goals 7 of 7, record 20 of 20).

CI: ``.ci/run`` in a fresh clone of 574570c with an empty HOME passed in 963 s.

The tag ``release-1.4`` is on the commit that adds this record, which changes only README, doc/
and runs/ after 574570c. What is short of the letter of a clean run: the clone began at c4fb4e1
and was pulled twice during the run, and the partition's sign-off inside the run compared no
lock (its --release run did).
