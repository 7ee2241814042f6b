# Pachanga-DEMOD

Pachanga-DEMOD is the four-fiber heterodyne TDM phase demodulator of a seismic-array
interrogator, in IHP SG13G2 at 133.33 MHz. Each of four fibers carries 64 interferometric
sensors, one 16-sample slot each in a 1024-sample laser frame. The hardened partition `fiber`
turns every slot into a tracked phase (NCO and I/Q mixer, CORDIC, per-slot second-order loop)
and is placed four times. The top level `demod` cancels the laser phase noise with a reference
interferometer, decimates each sensor by 32 with a triangular window and streams 256 words every
32,768 cycles.

![demod routed: four partitions stacked on the west, the top column east, keep-out north-east](runs/images/demod_route_r33_small.png)

(r33's routed top, drawn by flow/route_image.py at 800 pixels; runs/images/demod_route_r33.png is
the same picture at 2000, and runs/images/fiber_route_r33.png the partition's.)

**Release 1.3** is the build of commit **e5cd799** (run r33, runs/r33_release_1_3.rst). One
`make signoff` in a fresh clone with an empty `build/` built both levels from RTL to GDS in
3 h 50 min (13,816 s) on 8 flow threads. The partition gave SIGNOFF PASS, and the own checks
OWN PASS, the stricter antenna deck included. The top failed only on bookkeeping: its pending
rows for release 1.3's first candidate (r31) no longer had anything under them, and this layout
ends scan chain 19 on the TAP's `tdo`, where the crossing entry named `tdo_en`. 8e051fa names
`tdo` and drops those rows, which changes nothing that the build reads, and the top's record was
taken on that build (SIGNOFF PASS, 31 checks, committed at 1b348c7). At 1b348c7 (tag
`release-1.3`) `signoff run --release` gave SIGNOFF PASS at both levels (fiber 31 checks,
demod 32) on the same build. The top meets setup at +0.284 ns in func and bist at the slow
corner (release 1.2: +0.086 ns) and hold at +0.056 ns. signoff/pending is empty. Commits after
1b348c7 change documentation and run records only.
Release 1.2 (944bcbb, run r26) is tagged `release-1.2`, release 1.1 (1aa63a2, run r23)
`release-1.1` and release 1.0 (c9688ea, run r21) `release-1.0`.
doc/release_notes.rst says what is signed off and what stays weak.

## Targets and results

Every figure marked r33 is from the release build (e5cd799, runs/r33_release_1_3.rst): the
sign-off runs and records on that build, their `figures:` lines and report.json, and `make own`
in its make signoff. The partition's database is byte for byte r31's. r15 figures are from
commit 273b68c, whose netlist the later clean runs rebuilt unchanged.

| Item | Target | Measured | Run |
|---|---|---|---|
| Slot throughput (`bench_slot_cycles`) | 16 cycles | 16 | r33 (bench) |
| Slot latency (`bench_slot_latency`) | at most 17 cycles | 13 (N = 12) | r33 (bench) |
| Block throughput (`bench_block_cycles`) | 32,768 cycles for 256 words | 32,768 | r33 (bench) |
| Partition size | about 16,000 cells | 16,983 cells after synthesis, 15,864 in the layout, buffers and ties aside (sign-off counts) | r33 |
| Top size, own cells | about 13,000 (ceiling 26,000) | 21,823 cells, buffers and ties aside (23,080 after synthesis, sign-off counts) | r33 |
| Partition starting utilization | 53% | 53.0% at the floorplan (r15); 52.9% with the hold cells in the own layout check, 60.9% finished | r15, r33 |
| Outline | 3:2, at most 4,180,000 um2 | 2491.65 x 1661.10 um (4,138,900 um2) | r33 |
| Partition outline | at most 606,000 um2 | 1588.32 x 378.00 um (600,380 um2) | r33 |
| Channels | at most 30 um | 29.82 um (29.76 um to the west edge and the top column) | r33 (own layout check) |
| Partition setup / hold, every mode and corner | met | +0.142 ns (slot gate `slot[4]` to the NCO's `cos_out[4]`) / +0.051 ns (cfg_addr_in[4] to the state SRAM's address) | r33 |
| Top setup, slow corner | met; at least +0.213 ns in func and bist for release 1.3 | +0.284 ns (func and bist; `phase_ready` to the output's `occupancy[8]`); shift +2.271 ns (`scan_en` to the TAP's `tdo_en`) | r33 |
| Top hold, every mode and corner | met | +0.056 ns worst (fast corner, func, shift and bist; ratio collar's `bist_address[0]` to the output buffer SRAM's `A_BIST_ADDR[0]`) | r33 |
| Flat timing through the hierarchy | met | setup +0.142 ns (inside a partition), hold +0.042 ns; shift setup +2.306 ns | r33 (own flat check) |
| Clock insertion through the hierarchy | at most 5.1 ns | 2.708 ns slow (the same in shift and bist), 1.236 ns fast (1.010 ns to the partition pins, 1.656 ns inside at slow) | r33 (own clock check) |
| Clock skew over all registers of all levels | at most 0.7 ns | 0.533 ns slow in func, shift and bist; 0.293 ns fast (0.744 ns slow with the top SRAMs' clock pins, which are clocked early on purpose, doc/specification.rst) | r33 (own clock check) |
| Static IR per rail, at the largest bench run | 0.5% partition, 1.1% top | partition 0.0665% VDD and 0.0618% VSS at its BIST window (26.57 mW), top 0.516% VDD and 0.480% VSS at the BIST run (109.33 mW, partitions at 15.2 mW each); both fed as in sign-off | r33 |
| IR through both levels | 2% at 1.25 times | 0.852% VDD, 0.508% VSS (0.682% and 0.407% at the worst runs) | r33 (own power check) |
| DRC, LVS, antenna, routing | clean | clean at both levels in sign-off; the stricter antenna deck passes both levels, the top after its 14_antenna stage gave 7 nets 11 diodes in two rounds (66 items before it) | r33 |
| Electrical (slew, load, fanout) | clean | clean at both levels | r33 |
| Keep-out (own GDS check) | nothing below TopMetal2 in the quarter | clear | r33 |
| Coverage | 90% lines and branches | fiber 100% / 100%, demod 99.69% / 99.56% | r33 |
| Mutants | 26 of 30, 14 of 20 in control | fiber 30/30, 19/20; demod 28/30, 17/20 | r33 |
| CI time | about 20 minutes | 539 s from a fresh clone of 9ed379b with an empty HOME (12 cores for the function checks, 2 flow threads) | 9ed379b |

### Power of the three bench runs

Flat in OpenSTA at the typical corner (platform cell Liberty 0.1.3), with r33's final netlists
and their extraction, over each run's own window (own power check, r33). The parallel BIST run
draws most, so the top's sign-off takes its power and IR from that run, with each partition at
15.2 mW (signoff/demod.toml, from r11's own check; r33 reads 13.48 mW). The partitions draw most
in the virus run.

| Run | Window | Total | Top | Each partition | Top SRAMs | IR, top (VDD / VSS) | IR, partition (VDD / VSS) |
|---|---|---|---|---|---|---|---|
| virus | 181.9 to 689.1 us | 98.4 mW | 40.9 mW | 14.4 mW | 18.0 mW | 0.396% / 0.310% | 0.264% / 0.083% |
| sustained workload | 181.9 to 934.9 us | 92.8 mW | 37.7 mW | 13.8 mW | 17.8 mW | 0.379% / 0.296% | 0.216% / 0.073% |
| parallel BIST (first BIST pulse) | 88.2 to 167.4 us | 102.2 mW | 48.3 mW | 13.5 mW | 36.2 mW | 0.418% / 0.323% | 0.210% / 0.075% |

Both levels together drop 0.682% (VDD) and 0.407% (VSS) at their worst runs, and 0.852% and
0.508% at 1.25 times, against 2%. Sign-off's own figures are 0.516% (VDD) and 0.480% (VSS) for
the top at the BIST run (109.33 mW, r33; worst at a hold buffer at dec_a's west edge on VDD and
at a clock buffer of the register tree west of it on VSS) and 0.0665% (VDD) and 0.0618% (VSS) for the partition
at its own bench's BIST window (26.57 mW). The own check's worst nodes at both levels lie on
Metal1 rail spans where the solver's network has pieces of 40 to 340 ohm in series with a
continuous rail (runs/r34_ir_solver_mesh.rst): under a trunk clock buffer of the top and at a
rail end on the partition's west edge.

`make own-power` draws each level's maps into build/own/power, all on one colour scale for the
level: the virus run at 1.0 and at 1.25 times its power (ir_LEVEL_RAIL_virus_x1.00.png and
ir_LEVEL_RAIL_virus_x1.25.png) and the run where the level draws most (ir_LEVEL_RAIL_RUN_x1.00.png,
the BIST run at the top). The 1.25 times maps come from a solve of their own, whose drop at every
node must be 1.25 times that of the 1.0 solve within 2 uV, and the check fails when a map cannot
be drawn. r33's ten maps are in runs/images/ir_r33_*.png: the virus run at 1.25 times drops
5.934 mV / 4.650 mV (0.494% / 0.388%, VDD / VSS) at the top and 3.958 mV / 1.249 mV (0.330% /
0.104%) in a partition. runs/r26_release_1_2.rst sets the top's release 1.2 maps beside r23's,
and runs/r23_partition_clock_tree.rst the partition's against r21's.

### Activity of both levels

`make activity` runs each level's own bench on its final netlist and writes the SAIF of the
virus, workload and BIST runs into build/activity/LEVEL, with power at the typical corner and
toggle rates by unit. On r33's final netlists (at e5cd799), windows as in
runs/r16_virus_activity.rst:

| Level | Run | Window | Power | Macros |
|---|---|---|---|---|
| fiber | virus | traffic, 16,441 cycles | 14.44 mW | 3.03 mW |
| fiber | sustained workload | traffic, 16,441 cycles | 12.95 mW | 1.88 mW |
| fiber | BIST, second memory test | 545 cycles | 26.10 mW | 13.90 mW |
| demod | virus | 67,634 cycles | 98.39 mW (14.37 mW a partition) | 18.02 mW |
| demod | sustained workload | 100,402 cycles | 92.77 mW (13.77 mW a partition) | 17.84 mW |
| demod | parallel BIST | 10,568 cycles | 102.21 mW (13.48 mW a partition) | 36.22 mW |

Toggle rates, in % of a unit's nets a cycle (virus, workload, BIST), from the same run: at the
partition the mixer 38.5 / 34.4 / 33.8 and the NCO 30.5 / 32.7 / 31.0, all but the clock tree
11.8 / 11.1 / 12.0; at the top the canceller 19.3 / 11.1 / 12.6, the decimator 22.6 / 19.5 /
14.4, the output buffer 2.1 / 2.2 / 19.3, all but the clock tree 14.2 / 11.6 / 6.5. The RTL and
the benches are those of r26; the differences come from the netlists (scan enable, repair and
the ECO's cells).

The virus draws more than the sustained workload at both levels. Each level signs off on the
run that draws most. The top takes the parallel BIST run (signoff/demod.toml). The partition
takes its own bench's BIST run over the second memory test, where all three macros take one
access a cycle (signoff/fiber.toml: 26.57 mW and 0.0665% static drop in sign-off's own run on
r33). The SAIF files of r33 are kept xz-compressed in runs/activity/.

## What is closed and what is open

Closed, on the release build (r33): the full sign-off of both levels (SIGNOFF PASS, fiber and
demod) with their records and release runs, and every own check on that layout: the clock check
(core_clk skew 0.533 ns slow, 0.293 ns fast, against 0.7 ns; insertion 2.708 ns against
5.1 ns), flat timing through the hierarchy (setup +0.142 ns, hold +0.042 ns; shift +2.306 ns),
power and IR of both levels in all three bench runs (largest top drop 0.418% VDD at the BIST
run, 0.682% through both levels), the layout checks (keep-out in the database and the GDS,
TopMetal2 spacing, channels, utilization), the scan shift through every chain and the stricter
antenna deck at both levels. On the same build: the hand-off views (`make views`, VIEW SDC
PASS; the top's views, written from sign-off's parasitics, within 6 ps of the flat netlists at
the slow corner and 3 ps at the fast one, `make views-compare`), the port arrivals, the
activity of both levels, and the BIST through the TAP on the final netlists (`make
bist-netlist`: BIST PASS, 43 cases, the fault-free run at both corners and four fault cases with SDF,
`bist_en` high for 10,568 core cycles).

Release 1.3 closes these since release 1.2, each with its run record:

* The top's setup margin: the ECO's second round repairs to a 0.6 ns margin and delays the
  early clock leaves whose registers capture its tightest paths (runs/r29_top_setup_margin.rst).
  In r33 the top meets setup at +0.284 ns in func and bist at the slow corner (release 1.2:
  +0.086 ns; the bar was r23's +0.213 ns), with 0.533 ns of skew, 2.708 ns of insertion, hold
  met everywhere, and its own drop at its worst run at 0.418% VDD and 0.323% VSS, under release
  1.2's 0.436% and 0.380%. The top SRAMs' early clocks are planned skew, stated with their
  figures in doc/specification.rst.
* Antennas under the stricter deck (`make antenna-strict`, a diode counts for a layer only once
  the net up to that layer reaches it), which the kit's deck and the router's check pass because
  they credit the driver's diffusion to every gate of the net. Diodes placed before routing only
  moved the failures to other nets (r27). The top's flow runs that deck after its last ECO round,
  in the 14_antenna stage (flow/demod/antenna_strict.tcl), and puts a diode beside every gate
  that it flags, then reroutes only those nets (runs/r28_antenna_repair.rst). In r33 the stage
  found 66 items, placed 11 diodes on 7 nets in two rounds with no routing violation and no
  change in timing, and the deck passes both levels as one of the own checks.
* Scan enable: shift mode leaves `scan_en` free at both levels, so sign-off times the
  scan-enable paths and capture at the 40 ns shift period, and the flow's constraints give
  `scan_en` that budget by a multicycle, with the TAP's falling-edge flops kept at the
  crossings' bound (runs/r30_scan_enable.rst, runs/r32_tap_scan_enable.rst). In r33 shift setup
  is +2.271 ns at the slow corner.
* Views at sign-off's parasitics: each corner's SPEF and Liberty view, the partition's that the
  top reads included, come from the extraction scaled as sign-off reads it (doc/integration.rst).
* IR maps at virus power at 1.0 and 1.25 times beside each level's worst run, on one scale a
  level (runs/images/ir_r33_*.png).

The hot spots of both levels are cleared by spreading the clock current. Both clock trees use
buf_4 and buf_8 below a buf_16 root with two sites of padding (flow/cts.tcl; r23 in the
partition, r26 at the top). An extra antenna round with a 30% margin after the ECO
(flow/eco.tcl) mends the net that the kit's deck failed in the partition's first trial
(runs/r22_partition_hot_spot.rst). The grids keep the straps that earlier runs placed by query
at the SRAMs and the top's east edge.

Open: signoff/pending is empty. Not in pending, and listed here and in doc/verification.rst:

* The own power check's worst nodes at both levels lie on Metal1 rail spans where OpenROAD's
  grid solver puts pieces of 40 to 340 ohm in series with a continuous 0.44 um rail, and it gives
  the rails about ten times the kit's sheet resistance (runs/r34_ir_solver_mesh.rst). Its
  figures are upper bounds of uneven quality. The partition's 0.264% VDD at the virus run comes
  from a rail end on its west edge read that way (r31 and r33; 0.107% in r26).
* Synthesis merges the canceller's duplicated ratio register (review row H7).
* Scan stitching by placement decides whether chain 19 ends on the TAP's `tdo` or `tdo_en`, and
  the crossing entry to `scan_out` has to name the one that the layout has (r33: `tdo`).

The RTL was frozen at a709fde. Three changes followed with their report lines in the commits:
the TAP's busy flop (f8a8d2d, for r08's crossing check), the decimator and canceller retiming
(b8ad944, for r11's setup misses) and the decimator's write-back at cycle 9 (3c26532, for r15's
setup misses). Another (3fd5d36) was reverted after global route.

How the closure went, in short: r18's `make signoff` from a clean clone stalled in the top's
detailed routing where the channel between fiber 2 and fiber 1 meets the east channel; r19
closed that channel to cells (f6e7469) and gave the top's ECO its own gate buffering and a second
round on a fresh extraction (runs/r19_top_closure.rst); r20 trimmed the top's clock tree to the
partitions' mean register arrival, which closed the own clock check, and fixed three ECO
weaknesses at their causes (runs/r20_clock_skew.rst); r21 is release 1.0's build. r22 tried
two cures for the partition's hot spot, and r23 took the smaller clock buffers into the flow
and is release 1.1's build. r24 and r25 tried them at the top, and r26, with r24's settings,
is release 1.2's build. r27 to r30 worked on the stricter antenna deck, the top's setup margin
and scan enable; r31 was release 1.3's first candidate and failed two of the top's shift-mode
items, which r32 checked mended on its routing; r33 is release 1.3's build, and r34 reads the
own power check's worst nodes in the solver's network.

The BIST through the TAP on the final netlists, with SRAM fault models of each class and the
slow and fast SDF (`make bist-netlist`, runs/r13_bist_netlist.rst), passed all 43 cases on r11's,
r15's, r19's, r20's, r21's, r23's, r26's and r33's netlists (since r23 with SDF written from the
platform's cell Liberty, 6995c75), with `bist_en` high for 10,568 core cycles. Mutant survivors,
reset-window hazards found by reading and other known weaknesses are in doc/verification.rst.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs these steps in turn and stops at the first that fails:

| Step | Make target | What fails it |
|---|---|---|
| `signoff run --only lock,design,bench,coverage,mutants` on both levels | `function` | a file that differs from its locked copy, a failing bench, coverage or mutants under their bars |
| Icarus four-state check of the top | `xcheck` | a control output unknown after reset |
| Partition from synthesis through global placement | `fiber-ci` | a constraint that matches nothing, an unconstrained endpoint, an illegal macro, a supply pin on no net or a broken grid |
| Top from synthesis through global placement | `ci-top` | the same stage checks at the top |
| `signoff run --early` on both globally placed databases | `ci-early` | constraints of any mode or corner against the limits |
| Floorplan and scan check (scripts/check_floorplan.tcl) on the same databases | `ci-floorplan-check` | utilization, SRAM strips and their pin sides, pin edges, scan chains, routing layers, the 3:2 outline, the keep-out, the partition stack and its channels |

CI builds the top without the partition's back end. The partition's LEF and Liberty are written
from its global placement (flow/fiber/placed_views.tcl) into build/ci_top/build/fiber, and the
top's own targets run in build/ci_top, whose `build/` holds those views. The LEF has the routed
partition's outline, pins and supply pins, because the floorplan and grid stages fix them. The
Liberty's arcs come from ideal clocks and placement parasitics, so CI judges no slack at either
level. CI leaves the detailed placement, clock tree, routing, timing, power and IR of both levels
to `make signoff`, and with them every check that reads the routed partition.
The partition's checks of an unconstrained endpoint, a constraint that matches nothing, an illegal
macro and an unconnected supply were each seen to fail on a planted fault, and so was the top's
keep-out check on the CI database (runs/r14_ci_subset.rst).

From a fresh clone of 9ed379b (release 1.3's documentation, over the tag's sign-off files),
with an empty HOME and the default settings (12 cores for the function checks, 2 flow threads),
`.ci/run` passed in 539 s on an otherwise idle machine. From 0df6e72 it passed in 565 s while
the partition's flow of r33 ran beside it on 8 threads.
From a fresh clone of 944bcbb, with an empty HOME, 4 cores for the function checks and 2 flow
threads, `.ci/run` passed in 767 s while the release runs of r26 and a top-level flow ran beside
it. From a fresh clone of 484232b, in the same settings, it passed in 754 s while the
partition's flow of r23 ran beside it on 8 threads.
From a fresh clone of e0fbac1, with an empty HOME, 8 cores for the function checks and 4 flow
threads, `.ci/run` passed in 872 s while the BIST netlist simulation ran beside it on 3 threads
(r21; commits after e0fbac1 do not touch what CI runs).
From a fresh clone of de98b11, with an empty HOME, 4 cores for the function checks and 4 flow
threads, `.ci/run` passed in 775 s while the BIST netlist simulation and the top's activity ran
beside it on 12 threads (r19). From 35be050, with 6 cores for the function checks, it passed in
578 s while the top's ECO ran beside it.
From a fresh clone of 96f26c7, with an empty HOME, 8 cores for the function checks and 4 flow
threads, `.ci/run` passed in 707 s while the top's detailed routing ran beside it (r18; 633 s at
aa66491).
From a fresh clone of commit 7a0bd0f, with an empty HOME and 4 threads for every step
(`FUNCTION_CORES=4 FLOW_THREADS=4 SIGNOFF_CORES=4`), `.ci/run` passed in 532 s (8.9 minutes)
while other runs kept the machine's load average between 7 and 10 (r14). The top's mutants take
288 s of that, and the flow of both levels with its checks 182 s. The default thread counts (12
cores for the function checks, 8 threads for the flow) were not timed.
At commit 9f6d831, with 8 cores for the function checks and 4 flow threads, a fresh clone passed
in 502 s while the BIST netlist simulation ran beside it.

    make signoff

rebuilds both levels from RTL to GDS with their ECO stages and the partition's views, runs
`signoff` on each (build/signoff/fiber_final, build/signoff/demod_final) and then `make own`,
the own checks of scripts/signoff. From a fresh clone of e5cd799, on 8 flow threads and 4
sign-off cores, the whole target took 3 h 50 min (13,816 s): the partition's flow 17 minutes and its
sign-off 7, the top's flow 2 h 32 min (72 minutes in detailed routing, 41 in the 14_antenna
stage), its sign-off 20 and the own checks 34 minutes (r33). r31's run of 3d16f3c took 2 h 47 min,
r26's of 75fa517 2 h 02 min and r23's of 1aa63a2 2 h 00 min. r21's run of c9688ea took 2 h 39 min on a busier machine.
`make antenna-strict` runs the stricter antenna deck on both GDS files (4 minutes for the partition and 12 for the top in r33's own checks) and is one of the own checks of `make own`, and
`make antenna-strict-cases` shows it failing a planted bad gate. Other targets: `make bench`,
`make xcheck`, `make fiber-final`, `make demod-final`, `make floorplan-check` (on the full flow's
placed levels), `make own-clock`, `make own-power`, `make activity` (SAIF of both levels) and
`make bist-netlist` (the memory BIST on the final netlists through the TAP, doc/verification.rst).
`build/` is scratch space. When a new checkout meets a kept `build/`, `make restamp` first dates every
unmodified file by its last commit, so only stages whose inputs changed are redone.

    make views

writes the hand-off views of both levels from their final databases into build/views/fiber and
build/views/demod: GDS, LEF, Liberty at the slow, typical and fast corners, netlists with and
without supply pins, SPEF and the SDC of each mode. `make views-compare` times the top's slow
Liberty view against the flat netlists, and `make port-arrivals` gives the clock arrival at the
port registers. doc/integration.rst describes the views and their figures.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts ($FLOW_HOME), Yosys, Verilator, Icarus Verilog, KLayout and Python 3, with
the IHP SG13G2 PDK in $PDK_ROOT. The own power check also needs Debian's `verilator` package
(5.032, /usr/bin/verilator), because Verilator 5.046 stops with an internal error (V3Localize)
when the top bench is built with tracing.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog: common/ wrappers, fiber/ partition, demod/ top |
| tb/, tests/cases/ | testbenches, the vectors that the model generates, planted faults of the own checks |
| model/ | bit-exact Python model and the case generators |
| constraints/ | SDC per level and mode |
| flow/ | synthesis settings and the Tcl stages of both levels, ECO included |
| signoff/ | `signoff` configurations, the locked limits and the pending list |
| scripts/ | own checks, the comparison of the views and the port arrivals |
| doc/ | specification, interface, design review, integration notes, verification |
| runs/ | run table, records and pictures |
