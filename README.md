# Pachanga-DEMOD

Pachanga-DEMOD is the four-fiber heterodyne TDM phase demodulator of a seismic-array
interrogator, in IHP SG13G2 at 133.33 MHz. Each of four fibers carries 64 interferometric
sensors, one 16-sample slot each in a 1024-sample laser frame. The hardened partition `fiber`
turns every slot into a tracked phase (NCO and I/Q mixer, CORDIC, per-slot second-order loop)
and is placed four times. The top level `demod` cancels the laser phase noise with a reference
interferometer, decimates each sensor by 32 with a triangular window and streams 256 words every
32,768 cycles.

![demod routed: four partitions stacked on the west, the top column east, keep-out north-east](runs/images/demod_route.png)

The routed top above is r20's final layout (the build of 4dd3395: the clean build of 5513e0e,
the top redone from its ECO), and so are the top's IR maps runs/images/ir_demod_*.png (own power
check, BIST run); the routed partition (runs/images/fiber_route.png) and its IR maps are from the
same build.

Both levels **sign off**, and every own check passes. On r20's build, `signoff run
signoff/fiber.toml` gives SIGNOFF PASS (31 checks, setup +0.146 ns, hold +0.054 ns) and `signoff
run signoff/demod.toml` gives SIGNOFF PASS (31 checks and the record check, setup +0.175 ns, hold
+0.055 ns, 114.42 mW at the parallel BIST run), each recorded in runs/signoff.csv; the release
runs pass at both levels (`signoff run signoff/fiber.toml --release` at 4dd3395, `signoff run
signoff/demod.toml --release` at 6c7cd67). The own clock check, open since r11, passes: the
core_clk skew over all registers of both levels is 0.562 ns at the slow corner (limit 0.7 ns),
since the clock-tree stage no longer lets the tree builder delay the top's registers 0.35 ns past
the partitions' (runs/r20_clock_skew.rst). signoff/pending is empty. Release 1.0 is not
declared: the requirements' one `make signoff` from a clean checkout at the release commit was
not run in one piece, since r20's top was redone from its ECO on the clean build of 5513e0e after
two ECO commits ("What is closed and what is open" below, doc/release_notes.rst).

## Targets and results

Figures marked r20 are from the build of 4dd3395 (the clean build of 5513e0e, the top redone
from its first ECO round; sign-off record at 6c7cd67); r15 figures are from commit 273b68c, whose
netlist the later clean runs rebuilt; r02 and r03 are at 758d983 and 90e8d6f.

| Item | Target | Measured | Run |
|---|---|---|---|
| Slot throughput (`bench_slot_cycles`) | 16 cycles | 16 | r15 (bench) |
| Slot latency (`bench_slot_latency`) | at most 17 cycles | 13 (N = 12) | r15 (bench) |
| Block throughput (`bench_block_cycles`) | 32,768 cycles for 256 words | 32,768 | r15 (bench) |
| Partition size | about 16,000 cells | 16,983 cells after synthesis (sign-off count) | r15 |
| Top size, own cells | about 13,000 (ceiling 26,000) | 21,823 cells, buffers and ties aside (23,080 after synthesis, sign-off count) | r20 |
| Partition starting utilization | 53% | 53.0% at the floorplan | r15 |
| Outline | 3:2, at most 4,180,000 um2 | 2491.65 x 1661.10 um (4,138,900 um2) | r19 |
| Partition outline | at most 606,000 um2 | 1588.32 x 378.00 um (600,380 um2) | r15 |
| Channels | at most 30 um | 29.82 um | r15 |
| Partition setup / hold, every mode and corner | met | +0.146 ns / +0.054 ns | r20 |
| Top setup, slow corner | met | +0.175 ns (func and bist; canceller change_ratio[8] to estimate_product[36]) | r20 |
| Top hold, every mode and corner | met | +0.055 ns worst (fast corner, decimator sensor_line to the outbuf SRAM's A_DIN) | r20 |
| Clock insertion through the hierarchy | at most 5.1 ns | 2.562 ns slow (the same in shift), 1.232 ns fast (0.903 ns to the partition pins, 1.512 ns inside at slow) | r20 (own clock check) |
| Clock skew over all registers of all levels | at most 0.7 ns | 0.562 ns slow in func, shift and bist; 0.346 ns fast (r19: 0.706 / 0.790 ns) | r20 (own clock check) |
| Static IR per rail, at the largest bench run | 0.5% partition, 1.1% top | partition 0.066% at its BIST window (28.15 mW), top 0.563% VDD and 0.522% VSS at the BIST run (114.42 mW, partitions at 15.1 mW each); both fed as in sign-off | r20 |
| DRC, LVS, antenna, routing | clean | clean at both levels | r20 |
| Electrical (slew, load, fanout) | clean | clean at both levels | r20 |
| Keep-out (own GDS check) | nothing below TopMetal2 in the quarter | clear | r20 |
| Coverage | 90% lines and branches | fiber 100% / 100%, demod 99.69% / 99.56% | r15, r20 |
| Mutants | 26 of 30, 14 of 20 in control | fiber 30/30, 19/20; demod 28/30, 17/20 | r15, r20 |
| CI time | about 20 minutes | 775 s from a clean clone of de98b11 (4 cores for the function checks, 4 flow threads, the BIST netlist simulation beside it); 578 s at 35be050 with 6 cores | r19 |

### Power of the three bench runs

Flat in OpenSTA at the typical corner (platform cell Liberty 0.1.3), with r20's final netlists
and their extraction, over each run's own window (own power check, r20). The parallel BIST run
draws most, so the top's sign-off takes its power and IR from that run, with each partition at
15.2 mW (signoff/demod.toml, from r11's own check; r20 reads 15.06 mW). The partitions draw most
in the virus run.

| Run | Window | Total | Top | Each partition | Top SRAMs | IR, top (VDD / VSS) | IR, partition (VDD / VSS) |
|---|---|---|---|---|---|---|---|
| virus | 181.9 to 689.1 us | 110.0 mW | 46.1 mW | 16.0 mW | 18.0 mW | 0.508% / 0.352% | 0.103% / 0.215% |
| sustained workload | 181.9 to 934.9 us | 104.3 mW | 42.8 mW | 15.4 mW | 17.8 mW | 0.491% / 0.342% | 0.099% / 0.198% |
| parallel BIST (first BIST pulse) | 88.2 to 167.4 us | 113.6 mW | 53.4 mW | 15.1 mW | 36.2 mW | 0.498% / 0.361% | 0.085% / 0.199% |

Both levels together drop 0.610% (VDD) and 0.576% (VSS) at their worst runs, and 0.763% and
0.720% at 1.25 times, against 2%. Sign-off's own figures are 0.563% (VDD) and 0.522% (VSS) for
the top at the BIST run (114.42 mW, r20; worst at clkbuf_6_37__f_core_clk_regs beside dec_b) and
0.066% for the partition at its own bench's BIST window (28.15 mW, r20). The maps are in
runs/images/ir_*.png.

### Activity of both levels

`make activity` runs each level's own bench on its final netlist and writes the SAIF of the
virus, workload and BIST runs into build/activity/LEVEL, with power at the typical corner and
toggle rates by unit. On the final netlists: the partition's taken in r18 (the same netlist as
r15's and r19's), the top's in r19 (the clean run of 95e61dd); windows as in
runs/r16_virus_activity.rst:

| Level | Run | Window | Power | Macros |
|---|---|---|---|---|
| fiber | virus | traffic, 16,441 cycles | 16.06 mW | 3.03 mW |
| fiber | sustained workload | traffic, 16,441 cycles | 14.57 mW | 1.88 mW |
| fiber | BIST, second memory test | 545 cycles | 27.67 mW | 13.90 mW |
| demod | virus | 67,634 cycles | 110.11 mW (15.99 mW a partition) | 18.01 mW |
| demod | sustained workload | 100,402 cycles | 104.45 mW (15.38 mW a partition) | 17.84 mW |
| demod | parallel BIST | 10,568 cycles | 113.72 mW (15.07 mW a partition) | 36.22 mW |

The virus draws more than the sustained workload at both levels. Each level signs off on the
run that draws most. The top takes the parallel BIST run (signoff/demod.toml). The partition
takes its own bench's BIST run over the second memory test, where all three macros take one
access a cycle (signoff/fiber.toml: 28.11 mW and 0.086% static drop in sign-off's own run).
The SAIF files are kept xz-compressed in runs/activity/. They were not taken again on r20's
netlists, whose top differs by its clock tree and ECO cells; the own power check above ran the
same benches on r20's netlists.

## What is closed and what is open

Closed: the full sign-off of both levels (SIGNOFF PASS, fiber and demod, r20), with their
records and release runs, and every own check on that layout: the clock check (core_clk skew
0.562 ns slow, 0.346 ns fast, against 0.7 ns; insertion 2.562 ns against 5.1 ns), flat
timing through the hierarchy (setup +0.145 ns, hold +0.048 ns), power and IR of both levels in all three bench runs
(largest top drop 0.508% VDD at the virus run, 0.610% through both levels), the layout checks (keep-out in the database and the GDS, TopMetal2 spacing,
channels, utilization) and the scan shift through every chain (runs/r20_clock_skew.rst).

How r20's build was made: `make signoff` ran from a clean clone of 5513e0e with an empty
`build/` and built both levels. Its partition signed off; its top's run was stopped after the
own flat check's reference was found to need one more hold cell (712e373). `make signoff` at
712e373 on the same build then redid the top from its last ECO round (SIGNOFF PASS fiber; the
top failed sign-off's electrical check on one canceller gate and the record's endpoint count,
below). 4dd3395 changed the top's block of the ECO only; on the same build, with the partition's
stages kept (their inputs unchanged for the partition, and eco.tcl dated back so that make would
not redo them), the top was redone from its first ECO round, signed off with `--record`
(6c7cd67), checked with `make own`, and signed off again with `--release`. So the final top was not built from an empty
`build/` in one run; its stages before the ECO are those of the clean run of 5513e0e, whose flow
up to there is that of 4dd3395.

Open:

* Release 1.0: one `make signoff` of the release commit from an empty `build/` (about two hours
  and a half) was not run.
* The partition's hot-spot grid is not in the flow (it cost 0.13 ns of setup, r17).
* doc/integration.rst quotes the figures of r11's views; the views themselves were written
  from r20's final databases (`make views`: VIEW SDC PASS).
* The activity (SAIF) in runs/activity/ is from r19's and r18's netlists; the stricter antenna
  deck of 'signoff help closing' was not run.

The RTL was frozen at a709fde. Three changes followed with their report lines in the commits:
the TAP's busy flop (f8a8d2d, for r08's crossing check), the decimator and canceller retiming
(b8ad944, for r11's setup misses) and the decimator's write-back at cycle 9 (3c26532, for r15's
setup misses). Another (3fd5d36) was reverted after global route.

`make signoff` ran from a clean clone of 9b41a0d with an empty `build/` (r18). Its partition
part passed: the rebuilt partition has the same netlist as r15's, and its sign-off gave SIGNOFF
PASS with the record check. Its top spent over an hour of single-thread routing iterations at
one corner, where the channel between fiber 2 and fiber 1 meets the east channel, and was
stopped. In r19 that channel was closed to cells (f6e7469), and the top's detailed routing took
23 minutes (1399 s) instead of about three hours. The top's ECO then buffers heavy gates on
failing paths itself, since the resizer's buffering failed on every extracted net (RSZ-0075),
and takes a second round on a fresh extraction (1132fed to 4cd73b3): -0.674 ns after one round
without the gate buffers, +0.229 ns in the flow's timing and +0.0696 ns at sign-off after both
(runs/r19_top_closure.rst). r18's record of a lost routed database was wrong; r19 corrects it.

The BIST through the TAP on the final netlists, with SRAM fault models of each class and the
slow and fast SDF (`make bist-netlist`, runs/r13_bist_netlist.rst), passed all 43 cases on r11's,
r15's and r19's netlists, with `bist_en` high for 10,568 core cycles. On r20's final netlists it passes all 43 cases again, with `bist_en` high for 10,568 core cycles (run on r20's build after the views). The IR hot-spot
work of both levels (runs/r17_ir_hot_spots.rst) cleared the hot spots in trial runs; the top's
denser column straps are in the signed-off layout, and the partition's grid, which cost 0.13 ns
of its setup slack, is not in the flow. Mutant survivors, reset-window hazards found by reading
and other known weaknesses are in doc/verification.rst.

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
the own checks of scripts/signoff. From a clean clone of 5513e0e, on 8 flow threads and 4
sign-off cores, the partition's flow and sign-off took 30 minutes and the top's flow about an
hour, 32 minutes of it in detailed routing (r20). Other targets: `make bench`,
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
