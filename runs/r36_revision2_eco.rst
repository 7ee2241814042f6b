r36: revision 2 as an ECO of release 1.3's top
===============================================

Held wires
----------

Run c of r35 changed 448 nets of the top by its patch, and the detailed router moved 284 more
next to them. eco/route.py (6617a58) tried to hold those: every routed wire of the release
within 20 um of the new routes was copied into special wiring of its net, the net was marked
special so that the router left it, and only the nets without a wire were routed. Held wires
beside a violation that the router could not clear went back to it for a second pass.

The router crashed at its end, writing access points back for the pins of the special nets::

    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

With access points from the standalone ``pin_access`` command and ``detailed_route
-no_pin_access`` it ran through, but 20 violations beside new cells' pins stayed in every pass,
also in a last pass with nothing held and the router's own pin access::

    flow: 9754 wires of the release held as special wiring, 2830 over the pins of the nets to route left free
    flow: routing pass 1 left 20 violations
    flow: routing pass 2 left 20 violations
    flow: last pass with nothing held left 20 violations

The same placement routed clean in a plain run (``detailed_route`` alone, 0 violations after 9
minutes). So the ECO routes plainly, and the router's moves of release wires stand in the count
of rerouted nets.

The ECO build
-------------

``make eco-final eco-gds`` at 90c29c7 ran the stages on a copy of r33's routed top (the release
build of e5cd799), on 8 flow threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - What it did
     - Time
   * - eco_patch (eco/patch.tcl)
     - 208 cone gates, 16 scan flops and 2 ties from eco/cones.py; 54 dead gates swept; 37 cone
       inputs moved to nearer nets of their signal's buffer tree; 69 release nets hand their new
       pins to a ``buf_4`` at the driver; the 16 flops on clock leaves of the register block
       and in chain 16 ahead of ``u_reg_block.state[1]``; 455 nets new or with changed pins
       routed (0 violations)
     - 677 s
   * - eco_routed (flow/finish.tcl)
     - extraction
     - 42 s
   * - eco_repair (eco/repair.tcl)
     - setup from -0.781 to -0.163 ns on the flow's extraction (17 new cells sized up, one
       ``buf_8``), hold repaired in both test settings, 44 nets routed again
     - about 590 s (file times; the stage's time line is missing, see below)
   * - eco_fill (eco/fill.tcl)
     - 14 diodes beside gates over the router's antenna rule, fill
     - 301 s
   * - final, gds
     - database, DEF, netlist, extraction, GDS
     - 44 s

That is about 28 minutes from the release database to the GDS. The repair stage's own time
line is missing from build/eco/build/demod/logs/times.txt: the first pass of that stage saved
its database and then stopped on a line of the script that had been edited while it ran, and
the database was taken as it was. ``make eco-checks`` on this build therefore reads an older
repair time, and its figure is not used here.

Picture: runs/images/demod_route_r36.png (2000 pixels) and demod_route_r36_small.png (800).

Sign-off
--------

``signoff run signoff/demod_eco.toml --out build/signoff/demod_eco_final -j 8`` on that build (with the
``[files]`` paths that 7adea0f commits),
with the frozen table's list written by eco/frozen.py from the sweep report, gave::

    SIGNOFF FAIL demod_eco (not signed off): 29 passed; failed: slack, electrical, goals, record; not applicable: rebuilt

Every check of function, equivalence, layout and decks passed: bench (16 runs, 112 s), gate
simulation (22 items), coverage (lines 99.69%, branches 99.57%), mutants (28 of 30, 17 of 20),
faults (both bench faults caught), equiv and rtl against the resynthesised copy, frozen (ports,
pins, pin order, outline, placement and clock tree kept, with the 54 removed gates and 16 new
flops under ``except``), DRC, LVS, antenna, routing, grid, power (109.45 mW) and IR (0.516%).
The failures:

* ``slack``: setup -0.208 ns in func and bist at the slow corner, 3 of 5,500 endpoints::

      fail setup/func/slow_1p08V_125C: -0.20767 ns (at least 0), u_reg_block.access_address[9]$_DFFE_PN0P_/Q to u_reg_block.read_hold[2]$_DFFE_PP_/D

  The path is release 1.3's own read path into ``read_hold[2]``, which now ends in the
  rectifying ``mux2`` (``eco_rectify_4``, 0.382 ns) after a new 29 fF wire from the release's
  ``_40284_`` (0.426 ns where it took 0.164 ns). The flow's timing of the final database read
  +0.169 ns because it reads the extraction unscaled, and the repair stage saw -0.163 ns with
  no wire on its new nets. Shift setup is +2.223 ns and hold +0.057 ns.
* ``electrical``: ``fanout`` in every mode and corner, ``eco_41298/Y`` and ``eco_41302/Y``
  (new gates of the read select) drive 10 pins against 8. Synthesis left them so, and the ECO
  splits only release nets.
* ``goals``: ``nets_rerouted`` 849 against 533, and the two setup goals (-0.208 ns against
  0.213). ``cells_added`` is 296 against 854 and ``cells_moved`` 0.
* ``record``: no record of the configuration, which is taken once it signs off.

Own checks (``make eco-own``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock
     - CLOCK PASS: ``core_clk`` insertion 2.708 ns, skew 0.534 ns (slow), 7,889 registers in
       func
   * - flat timing
     - FLAT TIMING FAIL: setup -0.208 ns in func and bist at the slow corner (the path above),
       hold +0.042 ns
   * - layout
     - LAYOUT PASS and LAYOUT GDS PASS: keep-out clear, channels 29.76 to 29.82 um
   * - scan
     - SCAN PASS: 20 chains shifted; chain 16 holds 616 flops (600 in release 1.3)
   * - power and IR
     - POWER PASS: through both levels 0.681% VDD and 0.407% VSS at the worst runs, 0.852% and
       0.508% at 1.25 times
   * - stricter antenna deck
     - ANTENNA PASS: no item in the partition's GDS or the ECO's
   * - ECO stage time, frozen list (``make eco-checks``)
     - ECO CHECKS PASS, but on a repair time of an earlier run (271 s); with the stage's file
       times (about 590 s) the stages take about 1,650 s

``make eco-own`` ended ``OWN FAIL: own-flat-timing``.

signoff/pending lists the four sign-off failures and the flat check's. ``signoff run
signoff/demod_eco.toml --only slack,electrical,goals,record`` then gave OPEN for slack,
electrical and record; goals could not be judged in that partial run (its figures come from the
other checks), so the goal rows were not seen to match in a full run.

Views and the rest
------------------

``make eco-views`` wrote revision 2's views (VIEW SDC PASS). The LEF is byte for byte release
1.3's, and the slow Liberty view puts 152.6 fF on ``core_clk`` (152.2 fF in release 1.3).

``make eco-bist`` (the memory BIST through the TAP on the ECO's netlist with SDF, revision 2's
netlist bench, which also shifts out IDCODE 0x2DE30001) ran on 2 threads beside the other runs
and was stopped after 40 minutes with 4 of its 43 cases done, all four passing (``pass_slow``,
``pass_fast``, ``coupling_dec_a_fast``, ``stuck_at_fiber0_config_slow``).

Not run on this build: ``make eco-activity``, ``signoff run --record`` and ``--release`` for the
ECO configuration, ``make views-compare`` and ``make port-arrivals`` for revision 2, and a
``make signoff`` from a clean checkout with the ECO.

Next
----

* Setup: rectify with an ``a21o`` whose fast input takes the old next state where z3 shows the
  old value to be 0 under the condition, and place the rectifying gate beside its register; time
  the repair stage on extraction of the new nets before it ends.
* Fanout: split new nets past 8 pins in the patch stage as the release nets are.
* Rerouted nets: fewer changed pins (one tap per signal rather than one per cone input) and a
  router run that moves fewer release wires.
