# Pachanga-DEMOD

Pachanga-DEMOD is the four-fiber heterodyne TDM phase demodulator of a seismic-array
interrogator, in IHP SG13G2 at 133.33 MHz. Each of four fibers carries 64 interferometric
sensors, one 16-sample slot each in a 1024-sample laser frame. The hardened partition `fiber`
turns every slot into a tracked phase (NCO and I/Q mixer, CORDIC, per-slot second-order loop)
and is placed four times. The top level `demod` cancels the laser phase noise with a reference
interferometer, decimates each sensor by 32 with a triangular window and streams 256 words every
32,768 cycles.

![demod routed: four partitions stacked on the west, the top column east, keep-out north-east](runs/images/demod_route_small.png)

(r26's routed top, drawn by flow/route_image.py at 800 pixels; runs/images/demod_route.png is the
same picture at 2000.)

**Release 1.2** is the build of commit **75fa517** (run r26, runs/r26_release_1_2.rst).
One `make signoff` in a fresh clone with an empty `build/` built both levels from RTL to GDS in
2 h 02 min on 8 flow threads. The partition gave SIGNOFF PASS and every own check passed. The
top failed only its record check, because its new clock tree of smaller buffers draws 5.1 mW
less than the record of release 1.1. The top's record was taken again on that build and
committed at 72f5c26, which changes nothing that the build reads. At 944bcbb (tag
`release-1.2`, adding only a fix to the stricter antenna script) `signoff run --release` gave
SIGNOFF PASS at both levels on the same build (fiber 31 checks, demod 32). signoff/pending is
empty. Commits after 944bcbb change documentation and run records only.
Release 1.1 (1aa63a2, run r23) is tagged `release-1.1` and release 1.0 (c9688ea, run r21)
`release-1.0`.
doc/release_notes.rst says what is signed off and what stays weak.

**Release 1.3 is not yet signed off.** Its candidate, one `make signoff` of 3d16f3c from an
empty `build/` (run r31, runs/r31_release_candidate.rst), met the top's setup at +0.359 ns in
func and bist (release 1.2: +0.086 ns), passed drc, lvs, antenna, IR and power at both levels,
and cleared the stricter antenna deck at the top in its new 14_antenna stage. It failed the top
in two places, both mended since in files that the next `make signoff` reads: shift-mode setup
at the slow corner (-1.231 ns from `scan_en` into the TAP's falling-edge `tdo_en`, fixed in the
flow's constraints at 31779d9 and checked on r31's routing in r32) and unlisted crossings in
shift mode (entries added at 07365d4, `signoff run --only crossings` passes on r31). That
`make signoff`, the records and `signoff run --release` are the next step; signoff/pending lists
both misses meanwhile. The figures in the table below stay release 1.2's (r26) until then.

## Targets and results

Every figure marked r26 is from the release build (75fa517, runs/r26_release_1_2.rst): the
sign-off runs and records on that build, their `figures:` lines and report.json, and `make own`
in its make signoff. The partition's database is byte for byte r23's, so its figures are r23's
too. r15 figures are from commit 273b68c, whose netlist the later
clean runs rebuilt unchanged.

| Item | Target | Measured | Run |
|---|---|---|---|
| Slot throughput (`bench_slot_cycles`) | 16 cycles | 16 | r26 (bench) |
| Slot latency (`bench_slot_latency`) | at most 17 cycles | 13 (N = 12) | r26 (bench) |
| Block throughput (`bench_block_cycles`) | 32,768 cycles for 256 words | 32,768 | r26 (bench) |
| Partition size | about 16,000 cells | 16,983 cells after synthesis, 15,864 in the layout, buffers and ties aside (sign-off counts) | r26 |
| Top size, own cells | about 13,000 (ceiling 26,000) | 21,823 cells, buffers and ties aside (23,080 after synthesis, sign-off counts) | r26 |
| Partition starting utilization | 53% | 53.0% at the floorplan (r15); 52.9% with the hold cells in the own layout check, 61.1% finished | r15, r26 |
| Outline | 3:2, at most 4,180,000 um2 | 2491.65 x 1661.10 um (4,138,900 um2) | r26 |
| Partition outline | at most 606,000 um2 | 1588.32 x 378.00 um (600,380 um2) | r26 |
| Channels | at most 30 um | 29.82 um (29.76 um to the west edge and the top column) | r26 (own layout check) |
| Partition setup / hold, every mode and corner | met | +0.182 ns (CORDIC stage 0 to stage 1) / +0.054 ns (cfg_addr_in[3] to the config SRAM) | r26 |
| Top setup, slow corner | met | +0.086 ns (func and bist; canceller change_ratio[2] to estimate_product[30]) | r26 |
| Top hold, every mode and corner | met | +0.091 ns worst (shift, fast corner, TAP ready to the BIST controller's synchronizer) | r26 |
| Flat timing through the hierarchy | met | setup +0.086 ns, hold +0.047 ns | r26 (own flat check) |
| Clock insertion through the hierarchy | at most 5.1 ns | 2.740 ns slow (the same in shift), 1.231 ns fast (1.007 ns to the partition pins, 1.648 ns inside at slow) | r26 (own clock check) |
| Clock skew over all registers of all levels | at most 0.7 ns | 0.539 ns slow in func, shift and bist; 0.272 ns fast | r26 (own clock check) |
| Static IR per rail, at the largest bench run | 0.5% partition, 1.1% top | partition 0.074% VDD and 0.061% VSS at its BIST window (26.68 mW), top 0.511% VDD and 0.476% VSS at the BIST run (109.42 mW, partitions at 15.2 mW each); both fed as in sign-off | r26 |
| IR through both levels | 2% at 1.25 times | 0.679% VDD, 0.625% VSS | r26 (own power check) |
| DRC, LVS, antenna, routing | clean | clean at both levels in sign-off; the stricter antenna deck passes the partition, and the top once the flow's 14_antenna stage has given six nets a diode each (r28; r26 had them at cumulative ratios of 200.2 to 237.6) | r26, r28 |
| Electrical (slew, load, fanout) | clean | clean at both levels | r26 |
| Keep-out (own GDS check) | nothing below TopMetal2 in the quarter | clear | r26 |
| Coverage | 90% lines and branches | fiber 100% / 100%, demod 99.69% / 99.56% | r26 |
| Mutants | 26 of 30, 14 of 20 in control | fiber 30/30, 19/20; demod 28/30, 17/20 | r26 |
| CI time | about 20 minutes | 527 s from a fresh clone of 3c0bfe7 with an empty HOME (12 cores for the function checks, 2 flow threads) | 3c0bfe7 |

### Power of the three bench runs

Flat in OpenSTA at the typical corner (platform cell Liberty 0.1.3), with r26's final netlists
and their extraction, over each run's own window (own power check, r26). The parallel BIST run
draws most, so the top's sign-off takes its power and IR from that run, with each partition at
15.2 mW (signoff/demod.toml, from r11's own check; r26 reads 13.61 mW). The partitions draw most
in the virus run.

| Run | Window | Total | Top | Each partition | Top SRAMs | IR, top (VDD / VSS) | IR, partition (VDD / VSS) |
|---|---|---|---|---|---|---|---|
| virus | 181.9 to 689.1 us | 99.1 mW | 41.1 mW | 14.5 mW | 18.0 mW | 0.424% / 0.365% | 0.107% / 0.120% |
| sustained workload | 181.9 to 934.9 us | 93.5 mW | 37.9 mW | 13.9 mW | 17.8 mW | 0.404% / 0.353% | 0.107% / 0.111% |
| parallel BIST (first BIST pulse) | 88.2 to 167.4 us | 102.8 mW | 48.4 mW | 13.6 mW | 36.2 mW | 0.436% / 0.380% | 0.107% / 0.112% |

Both levels together drop 0.543% (VDD) and 0.500% (VSS) at their worst runs, and 0.679% and
0.625% at 1.25 times, against 2%. Sign-off's own figures are 0.511% (VDD) and 0.476% (VSS) for
the top at the BIST run (109.42 mW, r26; worst at a hold buffer beside dec_b and at a placement
buffer west of it) and 0.074% (VDD) and 0.061% (VSS) for the partition at its own bench's BIST
window (26.68 mW). The maps are in runs/images/ir_*.png. runs/r26_release_1_2.rst sets the top's
beside r23's on one scale, and runs/r23_partition_clock_tree.rst does the same for the
partition's against r21's.

`make own-power` draws each level's maps into build/own/power, all on one colour scale for the
level: the virus run at 1.0 and at 1.25 times its power (ir_LEVEL_RAIL_virus_x1.00.png and
ir_LEVEL_RAIL_virus_x1.25.png) and the run where the level draws most (ir_LEVEL_RAIL_RUN_x1.00.png,
the BIST run at the top). The 1.25 times maps come from a solve of their own, whose drop at every
node must be 1.25 times that of the 1.0 solve within 2 uV, and the check fails when a map cannot
be drawn. On the release 1.2 databases the virus run at 1.25 times drops 6.356 mV / 5.474 mV
(0.530% / 0.456%, VDD / VSS) at the top and 1.610 mV / 1.796 mV (0.134% / 0.150%) in a partition.

### Activity of both levels

`make activity` runs each level's own bench on its final netlist and writes the SAIF of the
virus, workload and BIST runs into build/activity/LEVEL, with power at the typical corner and
toggle rates by unit. On r26's final netlists (at 75fa517), windows as in
runs/r16_virus_activity.rst:

| Level | Run | Window | Power | Macros |
|---|---|---|---|---|
| fiber | virus | traffic, 16,441 cycles | 14.58 mW | 3.03 mW |
| fiber | sustained workload | traffic, 16,441 cycles | 13.09 mW | 1.88 mW |
| fiber | BIST, second memory test | 545 cycles | 26.21 mW | 13.90 mW |
| demod | virus | 67,634 cycles | 99.13 mW (14.50 mW a partition) | 18.01 mW |
| demod | sustained workload | 100,402 cycles | 93.45 mW (13.90 mW a partition) | 17.84 mW |
| demod | parallel BIST | 10,568 cycles | 102.80 mW (13.61 mW a partition) | 36.22 mW |

Toggle rates, in % of a unit's nets a cycle (virus, workload, BIST), from the same run: at the
partition the mixer 38.4 / 34.3 / 33.7 and the NCO 30.3 / 32.7 / 31.1, all but the clock tree
11.8 / 11.1 / 12.0; at the top the canceller 19.5 / 11.2 / 12.7, the decimator 22.6 / 19.5 /
14.4, the output buffer 1.3 / 1.4 / 20.7, all but the clock tree 14.2 / 11.6 / 6.5. The rates
are r23's within 0.1 points, since the RTL and the benches are the same. The top draws about
5 mW less than in r23 because its clock tree is built from smaller buffers.

The virus draws more than the sustained workload at both levels. Each level signs off on the
run that draws most. The top takes the parallel BIST run (signoff/demod.toml). The partition
takes its own bench's BIST run over the second memory test, where all three macros take one
access a cycle (signoff/fiber.toml: 26.68 mW and 0.074% static drop in sign-off's own run on r26).
The SAIF files of r26 are kept xz-compressed in runs/activity/ (5.6 MB in all).

## What is closed and what is open

Closed, on the release build (r26): the full sign-off of both levels (SIGNOFF PASS, fiber and
demod) with their records and release runs, and every own check on that layout: the clock check
(core_clk skew 0.539 ns slow, 0.272 ns fast, against 0.7 ns; insertion 2.740 ns against
5.1 ns), flat timing through the hierarchy (setup +0.086 ns, hold +0.047 ns), power and IR of
both levels in all three bench runs (largest top drop 0.436% VDD at the BIST run, 0.543%
through both levels), the layout checks (keep-out in the database and the GDS, TopMetal2
spacing, channels, utilization) and the scan shift through every chain. On the same build: the
hand-off views (`make views`, VIEW SDC PASS; the top's slow view within 7 ps of the flat
netlists under its own conditions, `make views-compare`), the port arrivals, and the BIST
through the TAP on the final netlists (`make bist-netlist`: BIST PASS, 43 cases, the fault-free
run at both corners and four fault cases with SDF, `bist_en` high for 10,568 core cycles).

The hot spots of both levels are cleared by spreading the clock current. Both clock trees now
use buf_4 and buf_8 below a buf_16 root with two sites of padding (flow/cts.tcl). In the
partition (r23) the five buf_16 buffers at the VSS hot spot between the SRAM strips are gone,
its worst VSS drop at the virus run fell from 0.215% to 0.120%, and its setup slack rose by
36 ps. At the top (r26) the worst tiles left the column of buf_16 buffers beside dec_b, and its
drop at the BIST run fell from 0.627% to 0.436% (VDD) and from 0.535% to 0.380% (VSS). The top
paid 0.13 ns of setup slack for it (+0.213 to +0.086 ns, still met in every mode and corner),
and two trials that kept buf_16 in the trunk gave back at most 0.02 ns
(runs/r25_leaf_buffer_trials.rst). An extra antenna round with a 30% margin after the ECO
(flow/eco.tcl) mends the net that the kit's deck failed in the partition's first trial
(runs/r22_partition_hot_spot.rst). The grids keep the straps that earlier runs placed by query
at the SRAMs and the top's east edge.

The stricter antenna deck (`make antenna-strict`, a diode counts for a layer only once the net
up to that layer reaches it) failed r26's top on six nets, which the kit's deck and the
router's check pass because they credit the driver's diffusion to every gate of the net. Diodes
placed before routing only moved the failures to other nets (r27). The top's flow now runs that
deck itself after its last ECO round, in the 14_antenna stage (flow/demod/antenna_strict.tcl),
and puts a diode beside every gate that the deck flags, on the pin whose wires match the deck's
ratios, then reroutes only those nets. On r26's routing one round of six diodes cleared the top
with no routing violation and no change in timing (runs/r28_antenna_repair.rst). In r31's
`make signoff` the stage found 54 items on six nets, cleared them in one round, and
`make antenna-strict`, now one of the own checks, passed both levels.

Since release 1.2 the scan-enable network is timed at the shift clock in sign-off's shift mode
at both levels, and the flow gives it that budget instead of the functional period
(runs/r30_scan_enable.rst). The top's setup came back in the ECO's second round, through a
0.6 ns repair margin and delays on early clock leaves (runs/r29_top_setup_margin.rst): +0.359 ns
in func and bist in the release 1.3 candidate (r31), with 0.389 ns of skew. The views carry
sign-off's parasitics; on r31 the top's views lie within 6 ps (slow) and 5 ps (fast) of the flat
netlists with sign-off's SPEF (`make views-compare`). The IR maps at virus power at 1.0 and
1.25 times are in runs/images/ir_r31_*.png.

Open (signoff/pending, from r31):

* The top's shift-mode setup into the TAP's falling-edge `tdo_en` (-1.231 ns) and its shift-mode
  crossings. Both are mended (31779d9, 07365d4) and checked on r31's layout (r32 and
  `signoff run --only crossings`), but no `make signoff` has run with them yet. Flat timing in
  the own checks fails on the same path.
* The top's record, whose figures r31 moved; it is taken on the next build.
* The top's own drop at its worst run is 0.390% on VSS in r31, 0.010 points over r26's 0.380%.
* Not in pending: the partition's VDD drop at the virus run rose from 0.107% to 0.264% in r31, at
  one tile on its west edge, inside its 0.5% share; synthesis merges the canceller's duplicated
  ratio register (review row H7).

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
is release 1.2's build.

The BIST through the TAP on the final netlists, with SRAM fault models of each class and the
slow and fast SDF (`make bist-netlist`, runs/r13_bist_netlist.rst), passed all 43 cases on r11's,
r15's, r19's, r20's, r21's, r23's and r26's netlists (since r23 with SDF written from the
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
the own checks of scripts/signoff. From a clean clone of 75fa517, on 8 flow threads and 4
sign-off cores, the whole target took 2 h 02 min: the partition's flow 20 minutes and its
sign-off 9, the top's flow 58 minutes (32 of them in detailed routing), its sign-off 19 and the
own checks 16 (r26). r23's run of 1aa63a2 took 2 h 00 min. r21's run of c9688ea took 2 h 39 min on a busier machine.
`make antenna-strict` runs the stricter antenna deck on both GDS files (about 4 minutes for the
partition and 10 for the top) and is one of the own checks of `make own`, and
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
