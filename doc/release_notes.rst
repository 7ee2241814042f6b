Pachanga-DEMOD release notes
============================

Release 1.5
-----------

Release 1.5 is revision 2 laid out anew (tag ``release-1.5``): the top of runs r40 and r41 on
the partition of release 1.3. Revision 2 is now the RTL in rtl/, and run r39
(runs/r39_top_relayout.rst) laid the top out again from it, with three faults of release 1.4
mended:

* A core reset at the ``reg_clk`` edge that takes an acknowledge could hang the register port,
  leave ``reg_ack`` low with the access done, or raise it during the reset. The acknowledge is
  now decided by ``reg_ack`` alone and taken whole or not at all.
* ``reg_rst_n`` during a captured register access could have it done to another address or with
  other data (review row E8, the third known weakness of revision 2 below). The held access has
  no reset now, and the rule that the master asserts ``reg_rst_n`` only with ``reg_req`` and
  ``reg_ack`` low is gone from the documents.
* The top had no clock gating. 1,393 of its 2,429 flops now sit behind 36 clock gates.

tests/reset_crossing fails on release 1.4's RTL and passes on this RTL. Run r40
(runs/r40_top_clock_balance.rst) laid the top out again with the clock tree stage splitting
tree buffers whose sinks lie far apart and both ECO rounds delaying the early parts of the
tree, and run r41 (runs/r41_top_clock_leaf_moves.rst) redid its ECO stages with every clock
buffer that stood over 150 um from its loads moved to them. On r41's layout both levels give
SIGNOFF PASS and every own check passes: the clock slew is within 150 ps at every clock pin
(r40: 190.5 ps at 13 result-line flops), and the skew over every sink, SRAM clock pins
included, is 0.533 ns at the slow corner (0.7 ns limit; release 1.3's layout read 0.744 ns on
this measure, r39 0.980 ns).

On r41's build, ``signoff run --release`` gave ``SIGNOFF PASS demod: 32 passed; not
applicable: frozen, rebuilt`` and ``SIGNOFF PASS fiber: 31 passed; not applicable: frozen,
rebuilt, levels``, and ``make own`` gave OWN PASS. CI passed on a fresh clone of 2028c60 in
1,536 s. The release was not built from an empty build folder: r40 started from r39's placed
database and r41 from r40's routed one, each stage as the committed flow runs it.

Known weaknesses of release 1.5:

* The clock tree stage still leaves a leaf buffer far from sinks that lie together; the first
  ECO round moves it to them (flow/demod/clock_leaf_moves.tcl), so the clock slew is mended on
  the routed database, after the tree's balance was set.
* ``make views-compare``, ``make port-arrivals``, ``make bist-netlist`` and ``make activity``
  were not run on this layout; the integration notes' section Views keeps release 1.3's
  figures.
* Sign-off's mutants leave survivors 18 and 28 of all mutants and 101, 107 and 109 of the
  control mutants uncaught, as in release 1.4.

Revision 2 (release 1.4)
------------------------

Revision 2 is an ECO of release 1.3's routed top. Its RTL was release 1.3's rtl/ with
eco/revision2.patch applied: register 0x004 (``dropped_words``) counts the words dropped at a
full output buffer, the identification register reads 0x44454D32 (0x44454D31 in revision 1) and
the TAP's IDCODE is 0x2DE30001 (0x1DE30001 in revision 1). The make rules in eco/ apply the patch
to a copy of the RTL and testbench, synthesise it with release 1.3's settings, find the
changed registers and their cones (eco/cones.py), and run the ECO's stages on release 1.3's
routed database. signoff/demod_eco.toml is its sign-off configuration.

In r36 (the build of 90c29c7, runs/r36_revision2_eco.rst) sign-off failed on setup
(-0.208 ns at the slow corner, on release 1.3's read path into ``read_hold[2]`` that the ECO
ended in a rectifying ``mux2``), on two new gates over the fanout limit, on 849 nets routed
again against 533, and on its record. r37 (the scripts of 973e394, runs/r37_rectified_eco.rst)
rectifies every changed release register with one gate, an ``a21o`` on the old next state where
z3 proves that state 0 under the cover, placed beside its register; buffers new nets past 8
loads; and splits release nets only past 8 loads or 40 um. The patch falls from 208 gates to
133, sweeps nothing, and sign-off reads setup +0.285 ns at the slow corner (release 1.3's own
worst path), 444 nets routed again, 157 cells added, no cell moved, every other check passing;
the ECO's stages take 14 minutes.

Release 1.4 is revision 2 as built by r38 (runs/r38_release_1_4.rst): one ``make signoff``
from an empty build gave SIGNOFF PASS at fiber, demod and demod_eco and OWN PASS, and
``signoff run --release`` passed on all three.

Known weaknesses of revision 2:

* The ``a21o`` that rectifies each ``read_hold`` bit costs the release's read paths about
  0.25 ns (r37: +0.563 ns and more, against +0.812 ns in release 1.3), which is margin that a
  later change to the read path would miss.
* The detailed router moved 218 release wires next to the new ones (r37), half the count of
  rerouted nets; a router run with those wires held left violations that it could not clear
  (r36).
* ``reg_rst_n`` asserted during a captured register access (review row E8) keeps release 1.3's
  behaviour and is not tested.

Release 1.3
-----------

Release 1.3 is the build of commit e5cd799 (run r33, runs/r33_release_1_3.rst). Its flow
differs from release 1.2 in these places:

* Shift mode leaves ``scan_en`` free at both levels, so sign-off times the scan-enable paths and
  capture at the 40 ns shift period, and the flow gives ``scan_en`` that budget by a multicycle
  instead of the functional period, with the TAP's falling-edge flops kept at the crossings'
  bound (runs/r30_scan_enable.rst, runs/r32_tap_scan_enable.rst). In r33 shift setup is
  +2.271 ns at the slow corner.
* The top's second ECO round repairs to a 0.6 ns margin and delays the early clock leaves whose
  registers capture its tightest paths (runs/r29_top_setup_margin.rst). In r33 the top meets
  setup at +0.284 ns in func and bist at the slow corner, against release 1.2's +0.086 ns and
  the bar of r23's +0.213 ns. The top SRAMs' early clocks are planned skew, given with their
  figures in doc/specification.rst.
* The top's 14_antenna stage (flow/demod/antenna_strict.tcl) runs the stricter antenna deck
  after the last ECO round, puts a diode beside every gate that it flags and reroutes only those
  nets (runs/r28_antenna_repair.rst). That deck (``make antenna-strict``) counts a diode for a
  layer only once the net up to that layer reaches it. The kit's deck and the router's check
  pass these nets, because they credit the driver's diffusion to every gate of the net. Diodes
  placed before routing only moved the failures to other nets (r27). In r33 the stage found 66
  items and placed 11 diodes on 7 nets in two rounds, with no routing violation and no change
  in timing. The deck is now one of the own checks and passes both levels.
* The hand-off views, the partition's that the top reads included, carry sign-off's parasitics
  at each corner (slow 1.12, fast 0.88 on capacitance, doc/integration.rst).
* ``make own-power`` draws each level's IR maps at the virus run at 1.0 and 1.25 times beside
  its worst run, on one colour scale a level (runs/images/ir_r33_*.png).

In a fresh clone with an empty ``build/``, one ``make signoff`` built both levels from RTL to
GDS in 3 h 50 min (13,816 s) and gave::

    fiber_build: passed
    fiber_signoff: SIGNOFF PASS fiber: 31 passed; not applicable: frozen, rebuilt, levels
    demod_build: passed
    demod_signoff: SIGNOFF FAIL demod (not signed off): 29 passed; failed: crossings, slack; open: record; not applicable: frozen, rebuilt
    own: OWN PASS: own-clock own-flat-timing own-layout own-scan own-power antenna-strict

The top's misses were bookkeeping. The pending rows of the first candidate (r31) had nothing
under them any more, and this layout ends scan chain 19 on the TAP's ``tdo``, where the
crossing entry to ``scan_out`` named ``tdo_en``. 8e051fa names ``tdo`` and empties the pending
rows, which changes nothing that the build reads. The top's record was taken on that build
(``signoff run --record``, SIGNOFF PASS, 31 checks) and committed at 1b348c7. At 1b348c7
``signoff run signoff/fiber.toml --release`` and ``signoff run signoff/demod.toml --release``
gave SIGNOFF PASS (fiber 31 checks, demod 32, records 18 of 18 and 20 of 20) on the same build. The tag ``release-1.3`` is on 1b348c7.
signoff/pending is empty. The commits after 1b348c7 up to 30777f8 change documentation and run
records only. 78a1ce8 adds the files of revision 2 (eco/, designs/demod_eco.json,
signoff/demod_eco.toml and the Makefile line that includes eco/eco.mk), which the release build
does not read.

Signed off in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``fiber``: setup +0.142 ns (func and bist, slow corner, the slot gate's ``slot[4]`` to the
  NCO's ``cos_out[4]``), hold +0.051 ns (fast corner, ``cfg_addr_in[4]`` to the state SRAM's
  address), 26.57 mW at its BIST window, static drop 0.0665% (VDD) and 0.0618% (VSS), 16,983
  cells after synthesis, 600,380 um2. Its database is byte for byte that of the first
  candidate (r31), whose record it keeps.
* ``demod``: setup +0.284 ns (func and bist, slow corner, ``phase_ready`` to the output's
  ``occupancy[8]``), +2.271 ns in shift (``scan_en`` to the TAP's ``tdo_en``), hold +0.056 ns
  (fast corner, the ratio collar's ``bist_address[0]`` to the output buffer SRAM's
  ``A_BIST_ADDR[0]``), 109.33 mW at the parallel BIST run, static drop 0.516% (VDD) and 0.480%
  (VSS), core_clk port skew 0.128 ns at the slow corner, 4,138,900 um2 with its four
  partitions and 16 SRAMs.
* Own checks on that build: core_clk skew over all registers of both levels 0.533 ns slow in
  every mode and 0.293 ns fast (limit 0.7 ns), insertion 2.708 ns (limit 5.1 ns); flat timing
  through the hierarchy +0.142 ns setup and +0.042 ns hold; keep-out clear in the database and
  the GDS, TM2.bR spacing met; every scan chain shifts; the stricter antenna deck finds nothing
  at either level; static drop of the top 0.418% (VDD) and 0.323% (VSS) at its worst run,
  through both levels 0.682% and 0.407%, 0.852% and 0.508% at 1.25 times (limit 2%).
* On the same build: ``make views`` (VIEW SDC PASS), ``make views-compare`` (the top's views
  within 6 ps of the flat netlists with sign-off's parasitics at the slow corner and 3 ps at the
  fast one) and ``make port-arrivals``; doc/integration.rst gives their figures. ``make
  bist-netlist``: BIST PASS on the final netlists, 43 cases, the fault-free run at both corners and four
  fault cases with SDF, ``bist_en`` high for 10,568 core cycles. ``make activity`` wrote the SAIF of both levels, now in
  runs/activity (the BIST runs draw most: 26.10 mW in the partition, 102.21 mW at the top).
* Hot spots: both levels clear theirs by spreading the clock current. Both clock trees use
  buf_4 and buf_8 below a buf_16 root with two sites of padding (flow/cts.tcl, r23 in the
  partition, r26 at the top). An extra antenna round with a 30% margin after the ECO
  (flow/eco.tcl) mends the net that the kit's deck failed in the partition's first trial
  (runs/r22_partition_hot_spot.rst). The grids keep the straps that earlier runs placed by query
  at the SRAMs and the top's east edge.

Open in release 1.3 (signoff/pending)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing: signoff/pending is empty.

Known weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The own power check's worst nodes lie on Metal1 rail spans where OpenROAD's grid solver puts
  pieces of 40 to 340 ohm in series with a continuous rail (runs/r34_ir_solver_mesh.rst). Its
  figures are upper bounds of uneven quality, and two builds compared at their worst nodes can
  differ by which cells share one such span. The partition's 0.264% VDD at the virus run is a
  rail end on its west edge read that way.
* Scan stitching by placement decides whether chain 19 ends on the TAP's ``tdo`` or ``tdo_en``,
  and the crossing entry to ``scan_out`` has to name the one that the layout has, so a new
  layout can need that entry changed.
* Synthesis merges the canceller's two ratio registers into one (review row H7); the ECO's leaf
  delays give its paths their room.
* The port budgets count from the register nearest the mean clock arrival, which sign-off and
  the own flat check pick apart. The top's ECO allows for both (flow/demod/port_hold.tcl), with
  30 ps of margin.
* The top's sign-off counts each partition at 15.2 mW (from r11's own check); r33's own check
  reads 13.48 mW in the same BIST run, so the figure is pessimistic.
* Mutant survivors and the other weaknesses of the verification are listed in
  doc/verification.rst.

Release 1.2
-----------

Release 1.2 is the build of commit 75fa517 (run r26, runs/r26_release_1_2.rst). Its flow
differs from release 1.1 in one place. The top's clock tree now takes the partition's
settings, buf_4 and buf_8 below a buf_16 root with two sites of padding, which moves the top's
worst drop off its column of buf_16 clock buffers beside dec_b. In a fresh clone with an empty
``build/``, one ``make signoff`` built both levels from RTL to GDS and gave::

    fiber_build: passed
    fiber_signoff: SIGNOFF PASS fiber: 31 passed; not applicable: frozen, rebuilt, levels
    demod_build: passed
    demod_signoff: SIGNOFF FAIL demod (not signed off): 31 passed; failed: record; not applicable: frozen, rebuilt
    own: OWN PASS: own-clock own-flat-timing own-layout own-scan own-power

The top missed only its record, whose power (114.55 mW) and cell area were release 1.1's.
The top's record was taken again on that build (``signoff run --record``, SIGNOFF PASS, in a
clean clone of 75fa517) and committed at 72f5c26, which changes nothing that the build reads.
At 944bcbb, which adds only a fix to the stricter antenna script, ``signoff run
signoff/fiber.toml --release`` and ``signoff run signoff/demod.toml --release`` both gave
SIGNOFF PASS on the same build (fiber 31 checks, demod 32, records 18 of 18 and 20 of 20).
The tag ``release-1.2`` is on 944bcbb. signoff/pending is empty.

Signed off in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``fiber``: unchanged from release 1.1 (its final database is byte for byte r23's). Setup
  +0.182 ns, hold +0.054 ns, 26.68 mW at its BIST window, static drop 0.074% (VDD) and 0.061%
  (VSS), 16,983 cells after synthesis, 600,380 um2.
* ``demod``: setup +0.086 ns (func and bist, slow corner, canceller ``change_ratio[2]`` to
  ``estimate_product[30]``), hold +0.091 ns (shift, fast corner, the TAP's ``ready`` to the BIST
  controller's synchronizer), 109.42 mW at the parallel BIST run, static drop 0.511% (VDD) and
  0.476% (VSS), core_clk port skew 0.216 ns at the slow corner, 4,138,900 um2 with its four
  partitions and 16 SRAMs.
* Own checks on that build: core_clk skew over all registers of both levels 0.539 ns slow in
  every mode and 0.272 ns fast (limit 0.7 ns), insertion 2.740 ns (limit 5.1 ns); flat timing
  through the hierarchy +0.086 ns setup and +0.047 ns hold; keep-out clear in the database and
  the GDS, TM2.bR spacing met; every scan chain shifts; static drop of the top 0.436% (VDD) and
  0.380% (VSS) at its worst run, through both levels 0.543% and 0.500%, 0.679% and 0.625% at
  1.25 times (limit 2%).
* On the same build: ``make views`` (VIEW SDC PASS), ``make views-compare`` (the top's slow
  Liberty view within 7 ps of the flat netlists under the same conditions) and ``make
  port-arrivals``; doc/integration.rst gives their figures. ``make bist-netlist``
  gave BIST PASS on the final netlists: 43 cases, the fault-free run at both corners and four
  fault cases with SDF, ``bist_en`` high for 10,568 core cycles. ``make activity``
  wrote the SAIF of both levels, now in runs/activity (the BIST runs draw most: 26.21 mW in the
  partition, 102.80 mW at the top).

Open in release 1.2 (signoff/pending)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing: signoff/pending is empty.

Known weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's setup slack is +0.086 ns, against +0.213 ns in release 1.1. The smaller clock
  buffers leave two trunk branches 0.35 ns apart across the canceller. Trials that kept buf_16
  in the trunk recovered at most 0.02 ns (runs/r25_leaf_buffer_trials.rst).
* ``make antenna-strict`` (not part of make signoff) fails the top: six nets into the inputs of
  the four top SRAMs at cumulative ratios of 200.2 to 237.6 against 200, with no diode. The
  kit's deck in sign-off passes them, and the flow's check and repair do not flag them, because
  they credit the driving cell's diffusion to every gate of the net. The partition passes.
* The partition's ``scan_en`` path into its clock gates, which no sign-off mode times, reads
  -0.914 ns at the functional period under the flow's own constraints.
* The top's Liberty views leave out sign-off's parasitic scaling (about 0.14 ns on the slowest
  output at the slow corner, doc/integration.rst).
* The port budgets count from the register nearest the mean clock arrival, which sign-off and
  the own flat check pick apart. The top's ECO allows for both (flow/demod/port_hold.tcl), with
  30 ps of margin.
* The top's sign-off counts each partition at 15.2 mW (from r11's own check); r26's own check
  reads 13.61 mW in the same BIST run, so the figure is pessimistic.
* Mutant survivors and the other weaknesses of the verification are listed in
  doc/verification.rst.


Release 1.1
-----------

Release 1.1 is the build of commit 1aa63a2 (run r23, runs/r23_partition_clock_tree.rst). Its
flow differs from release 1.0 in two places. The partition's clock tree is built from buf_4 and
buf_8 below a buf_16 root with two sites of padding, which clears the partition's hot spot
between its SRAM strips. After the ECO, one antenna round with a 30% margin gives a diode to
every net near the limit. In a fresh clone with an empty ``build/``, one ``make signoff`` built
both levels from RTL to GDS and gave::

    fiber_build: passed
    fiber_signoff: SIGNOFF FAIL fiber (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
    demod_build: passed
    demod_signoff: SIGNOFF PASS demod: 32 passed; not applicable: frozen, rebuilt
    own: OWN PASS: own-clock own-flat-timing own-layout own-scan own-power

The partition missed only its record, whose power (28.146 mW) was release 1.0's. The records
were taken again on that build (``signoff run --record`` at both levels, in a clean clone of
1aa63a2) and committed at 378f38a, which changes nothing that the build reads. In the same clone,
checked out at 378f38a with the build up to date, ``make signoff`` ran the sign-off and own steps
again::

    fiber_build: passed
    fiber_signoff: SIGNOFF PASS fiber: 31 passed; not applicable: frozen, rebuilt, levels
    demod_build: passed
    demod_signoff: SIGNOFF PASS demod: 32 passed; not applicable: frozen, rebuilt
    own: OWN PASS: own-clock own-flat-timing own-layout own-scan own-power

and ``signoff run signoff/fiber.toml --release`` and ``signoff run signoff/demod.toml
--release`` both gave SIGNOFF PASS. signoff/pending is empty. The tag ``release-1.1`` marks this
release.

Signed off in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``fiber``: setup +0.182 ns (func and bist, slow corner, CORDIC stage 0 to stage 1), hold
  +0.054 ns (fast corner, ``cfg_addr_in[3]`` to the configuration SRAM's address), 26.68 mW at
  its BIST window, static drop 0.074% (VDD) and 0.061% (VSS), 16,983 cells after synthesis,
  600,380 um2.
* ``demod``: setup +0.213 ns (func and bist, slow corner, canceller ``serve_slot`` to
  ``time_product[20]``), hold +0.079 ns (fast corner, decimator ``restart_line[9]`` to dec_b's
  ``A_DIN[46]``), 114.55 mW at the parallel BIST run, static drop 0.585% (VDD) and 0.514%
  (VSS), core_clk port skew 0.154 ns at the slow corner, 4,138,900 um2 with its four partitions
  and 16 SRAMs.
* Own checks on that build: core_clk skew over all registers of both levels 0.523 ns slow in
  every mode and 0.300 ns fast (limit 0.7 ns), insertion 2.605 ns (limit 5.1 ns); flat timing
  through the hierarchy +0.182 ns setup and +0.050 ns hold; keep-out clear in the database and
  the GDS, TM2.bR spacing met; every scan chain shifts; static drop through both levels 0.735%
  (VDD) and 0.654% (VSS) at the worst runs, 0.918% and 0.818% at 1.25 times (limit 2%).
* On the same build: ``make views`` (VIEW SDC PASS), ``make views-compare`` (the top's slow
  Liberty view within 8 ps of the flat netlists under the same conditions) and ``make
  port-arrivals``; doc/integration.rst gives their figures. ``make bist-netlist``
  gave BIST PASS on the final netlists: 43 cases, the fault-free run at both corners and four
  fault cases with SDF written from the platform's cell Liberty (6995c75), ``bist_en`` high
  for 10,568 core cycles. ``make activity`` wrote the SAIF of both levels, now in runs/activity
  (the BIST runs draw most: 26.21 mW in the partition, 107.92 mW at the top).

Known weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's own drop rose on the rebuild (0.627% VDD and 0.535% VSS at the worst runs, against
  0.508% and 0.361% in release 1.0), inside its 1.1%. Its worst tiles sit under its own buf_16
  clock buffers beside dec_b and at the core's east edge, and the top's tree still uses them.
  A trial with the partition's tree settings at the top (runs/r24_top_clock_tree.rst) brought
  the drop down to 0.436% but cost 0.13 ns of the top's setup slack.
* ``make antenna-strict`` (not part of make signoff) fails the top: two nets into the output
  buffer SRAM's address pins at ratios 206.3 and 208.6 against 200. The kit's deck in sign-off
  passes them. The SRAM LEFs carry no antenna gate area, so the flow cannot repair these nets.
  The partition passes.
* The partition's ``scan_en`` path into its clock gates, which no sign-off mode times, reads
  -0.914 ns at the functional period under the flow's own constraints.
* The top's Liberty views leave out sign-off's parasitic scaling (about 0.14 ns on the slowest
  output at the slow corner, doc/integration.rst).
* The port budgets count from the register nearest the mean clock arrival, which sign-off and
  the own flat check pick apart. The top's ECO allows for both (flow/demod/port_hold.tcl), with
  30 ps of margin.
* The top's sign-off counts each partition at 15.2 mW (from r11's own check); r23's own check
  reads 13.61 mW in the same BIST run, so the figure is pessimistic.
* Mutant survivors and the other weaknesses of the verification are listed in
  doc/verification.rst.


Release 1.0
-----------

Release 1.0 is the build of commit c9688ea (run r21, runs/r21_release.rst). In a fresh clone
with an empty ``build/``, one ``make signoff`` built the partition ``fiber`` and the top
``demod`` from RTL to GDS with their ECO stages, signed off each level and ran the own checks:

::

    fiber_build: passed
    fiber_signoff: SIGNOFF PASS fiber: 31 passed; not applicable: frozen, rebuilt, levels
    demod_build: passed
    demod_signoff: SIGNOFF PASS demod: 32 passed; not applicable: frozen, rebuilt
    own: OWN PASS: own-clock own-flat-timing own-layout own-scan own-power

In the same clone, ``signoff run signoff/fiber.toml --release`` and ``signoff run
signoff/demod.toml --release`` both gave SIGNOFF PASS with the release bars and the record
check. The tag ``release-1.0`` marks this release. The commits after c9688ea change documentation, run records and the committed activity
files, add the stricter antenna check (scripts/signoff/antenna_strict.py, its own make
target), and make ``make views-compare`` and ``make port-arrivals`` read the cell Liberty that
sign-off reads (312e393); the flow, the constraints, the RTL and the sign-off configurations are
those of c9688ea.

Signed off in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``fiber``: setup +0.146 ns (func and bist, slow corner, CORDIC stage 0 to stage 1), hold
  +0.054 ns (fast corner, ``cfg_addr_in[3]`` to the configuration SRAM's address), 28.15 mW at
  its BIST window, static drop 0.066% per rail, 16,983 cells after synthesis, 600,380 um2.
* ``demod``: setup +0.175 ns (func and bist, slow corner, canceller ``change_ratio[8]`` to
  ``estimate_product[36]``), hold +0.055 ns (fast corner, decimator ``sensor_line[55]`` to the
  output buffer SRAM's ``A_DIN[31]``), 114.42 mW at the parallel BIST run, static drop 0.563%
  (VDD) and 0.522% (VSS), core_clk port skew 0.231 ns (0.234 ns in shift) at the slow corner,
  4,138,900 um2 with its four partitions and 16 SRAMs.
* Own checks on that build: core_clk skew over all registers of both levels 0.562 ns slow in
  every mode and 0.346 ns fast (limit 0.7 ns), insertion 2.562 ns (limit 5.1 ns); flat timing
  through the hierarchy +0.145 ns setup and +0.048 ns hold; keep-out clear in the database and
  the GDS, TM2.bR spacing met; every scan chain shifts; static drop through both levels 0.610%
  (VDD) and 0.576% (VSS) at the worst runs, 0.763% and 0.720% at 1.25 times (limit 2%).
* On the same build: ``make views`` (VIEW SDC PASS), ``make views-compare`` (the top's slow
  Liberty view within 5 ps of the flat netlists under the same conditions, at 312e393),
  ``make activity`` (both levels; the BIST runs draw most), ``make bist-netlist``
  (BIST PASS: 43 cases, the fault-free run and four fault cases also with
  the slow or fast SDF, ``bist_en`` high for 10,568 core cycles) and ``make antenna-strict`` (no item at either level).

Open in release 1.0 (signoff/pending)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing: signoff/pending is empty.

Known weaknesses of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition's IR hot spot stays: its VSS drop at the virus run is 0.215% (own power check,
  within its 0.5% share), and the denser TopMetal1 straps that cleared it in r17 cost 0.13 ns of
  setup, so they are not in the flow. The requirement that hot spots be cleared without losing
  timing is met at the top only. A trial with smaller, wider-spaced clock buffers in the
  partition cleared the band and gained setup, but is not finished (runs/r22_partition_hot_spot.rst).
* The top's Liberty views leave out sign-off's parasitic scaling: at the slow corner
  ``phase_data[14]``'s clock to output reads 3.246 ns flat with the views' parasitics and
  3.380 ns with sign-off's (``make views-compare``). The chip adds its own margins on top;
  doc/integration.rst gives the table.
* The BIST netlist simulation's SDF is written with the kit's re-characterized cell Liberty
  (0.1.4, about 3% slower than the platform's 0.1.3 that sign-off reads), so its delays are not
  sign-off's.
* The port budgets count from the register nearest the mean clock arrival, which sign-off and
  the own flat check pick apart (one corner a session; the flat check counts the partitions'
  registers too). The top's ECO allows for both (flow/demod/port_hold.tcl), with 30 ps of margin.
* Mutant survivors (fiber 1 of 20 control mutants, demod 2 of 30 and 3 of 20), reset-window
  hazards found by reading and the other weaknesses of the verification are listed in
  doc/verification.rst.
* The top's sign-off counts each partition at 15.2 mW (from r11's own check); r21's own check
  reads 15.06 mW in the same BIST run, so the figure is slightly pessimistic.


Run times
---------

One ``make signoff`` from an empty ``build/``, on 8 flow threads and 4 sign-off cores:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Note
   * - r33 (release 1.3)
     - e5cd799
     - 3 h 50 min (13,816 s)
     - partition flow 17 min, its sign-off 7; top flow 2 h 32 min (72 min in detailed routing,
       41 in the 14_antenna stage), its sign-off 20; own checks 34 min, of which the stricter
       antenna deck took 4 min for the partition and 12 for the top
   * - r31 (release 1.3 candidate)
     - 3d16f3c
     - 2 h 47 min
     -
   * - r26 (release 1.2)
     - 75fa517
     - 2 h 02 min
     -
   * - r23 (release 1.1)
     - 1aa63a2
     - 2 h 00 min
     -
   * - r21 (release 1.0)
     - c9688ea
     - 2 h 39 min
     - on a busier machine

``.ci/run`` from a fresh clone with an empty HOME, unless the note says otherwise. The cores are
those of the function checks (``FUNCTION_CORES``), the threads those of the flow
(``FLOW_THREADS``).

.. list-table::
   :header-rows: 1

   * - Commit
     - Cores / threads
     - Beside it
     - Time
     - Note
   * - 9ed379b
     - 12 / 2, recorded as the defaults
     - nothing (idle machine)
     - 539 s
     - release 1.3's documentation over the tag's sign-off files
   * - 0df6e72
     - 12 / 2, recorded as the defaults
     - the partition's flow of r33 on 8 threads
     - 565 s
     -
   * - 944bcbb
     - 4 / 2
     - the release runs of r26 and a flow of the top
     - 767 s
     -
   * - 484232b
     - 4 / 2
     - the partition's flow of r23 on 8 threads
     - 754 s
     -
   * - e0fbac1
     - 8 / 4
     - the BIST netlist simulation on 3 threads (r21)
     - 872 s
     - when this was recorded, the commits after e0fbac1 did not touch what CI runs
   * - de98b11
     - 4 / 4
     - the BIST netlist simulation and the top's activity on 12 threads (r19)
     - 775 s
     -
   * - 35be050
     - 6 / 4
     - the top's ECO (r19)
     - 578 s
     -
   * - 96f26c7
     - 8 / 4
     - the top's detailed routing (r18)
     - 707 s
     - 633 s at aa66491
   * - 7a0bd0f
     - 4 / 4, and 4 sign-off cores
     - other runs, load average 7 to 10 (r14)
     - 532 s
     - the top's mutants took 288 s and the flow of both levels with its checks 182 s
   * - 9f6d831
     - 8 / 4
     - the BIST netlist simulation
     - 502 s
     - a fresh clone; HOME not recorded

The two runs recorded with the default settings give 2 flow threads, where flow/flow.mk sets
``FLOW_THREADS`` to 8 by default, so their thread count is not certain. The Makefiles' defaults
(12 cores for the function checks, 8 flow threads) were not timed in r14.
