# Pachanga-DEMOD

Pachanga-DEMOD is the four-fiber heterodyne TDM phase demodulator of a seismic-array
interrogator, in IHP SG13G2 at 133.33 MHz. Each of four fibers carries 64 interferometric
sensors, one 16-sample slot each in a 1024-sample laser frame. The hardened partition `fiber`
turns every slot into a tracked phase (NCO and I/Q mixer, CORDIC, per-slot second-order loop)
and is placed four times. The top level `demod` cancels the laser phase noise with a reference
interferometer, decimates each sensor by 32 with a triangular window and streams 256 words every
32,768 cycles.

![demod routed: four partitions stacked on the west, the top column east, keep-out north-east](runs/images/demod_route.png)

The routed partition is in runs/images/fiber_route.png, the IR maps of both levels in
runs/images/ir_*.png, all from r15's final layouts.

The design is **not signed off**. The partition `fiber` is signed off: `signoff run
signoff/fiber.toml` gives SIGNOFF PASS (r15, recorded in runs/signoff.csv). The top `demod` is
routed with a GDS, and its full sign-off run gives SIGNOFF OPEN: 30 checks pass, setup misses by
0.214 ns at the slow corner on 10 decimator endpoints, and the record can only be written by a
passing run. Both stand in signoff/pending with their figures and causes. That layout is of
the RTL before 3c26532, the decimator's new write-back schedule. On the current RTL the top is
placed and globally routed (r18, -0.532 ns at global route). Its detailed routing ended clean
after about three hours, but the database was not saved (r18), so the top has no routed layout
or sign-off run on the current commit.

## Targets and results

Figures are from r15 on commit 273b68c (the partition's fifth ECO attempt and the top's ECO
round 1d), unless the run column names another; r02 and r03 are at 758d983 and 90e8d6f.

| Item | Target | Measured | Run |
|---|---|---|---|
| Slot throughput (`bench_slot_cycles`) | 16 cycles | 16 | r15 (bench) |
| Slot latency (`bench_slot_latency`) | at most 17 cycles | 13 (N = 12) | r15 (bench) |
| Block throughput (`bench_block_cycles`) | 32,768 cycles for 256 words | 32,768 | r15 (bench) |
| Partition size | about 16,000 cells | 16,983 cells after synthesis (sign-off count) | r15 |
| Top size, own cells | about 13,000 (ceiling 26,000) | 21,242 cells after synthesis (sign-off count) | r15 |
| Partition starting utilization | 53% | 53.0% at the floorplan | r15 |
| Outline | 3:2, at most 4,180,000 um2 | 2491.65 x 1661.10 um (4,138,900 um2) | r15 |
| Partition outline | at most 606,000 um2 | 1588.32 x 378.00 um (600,380 um2) | r15 |
| Channels | at most 30 um | 29.82 um | r15 |
| Partition setup / hold, every mode and corner | met | +0.145 ns / +0.054 ns | r15 |
| Top setup, slow corner | met | -0.214 ns (10 endpoints, -1.55 ns in all); open | r15 |
| Top hold, every mode and corner | met | +0.022 ns worst | r15 |
| Clock insertion through the hierarchy | at most 5.1 ns | 2.61 ns slow, 1.16 ns fast (0.91 ns to the partition pins, 1.55 ns inside at slow) | r15 (own clock check) |
| Clock skew over all registers of all levels | at most 0.7 ns | 0.583 ns slow, 0.238 ns fast | r15 (own clock check) |
| Static IR per rail, at the largest bench run | 0.5% partition, 1.1% top | partition 0.066% at its BIST window (28.15 mW), top 0.596% at the BIST run (112.05 mW, partitions at 15.2 mW each); both fed as in sign-off | r15 |
| DRC, LVS, antenna, routing | clean | clean at both levels | r15 |
| Electrical (slew, load, fanout) | clean | clean at both levels | r15 |
| Keep-out (own GDS check) | nothing below TopMetal2 in the quarter | clear | r15 |
| Coverage | 90% lines and branches | fiber 100% / 100%, demod 99.7% / 99.6% | r15 |
| Mutants | 26 of 30, 14 of 20 in control | fiber 30/30, 19/20; demod 28/30, 17/20 | r15 |
| CI time | about 20 minutes | 707 s from a clean clone of 96f26c7 (8 cores for the function checks, 4 flow threads, the top routing beside it) | r18 |

### Power of the three bench runs

Flat in OpenSTA at the typical corner (platform cell Liberty 0.1.3), with r15's final netlists
and their extraction, over each run's own window (own power check, r15). The parallel BIST run
draws most, so the top's sign-off takes its power and IR from that run, with each partition at
15.2 mW. The partitions draw most in the virus run.

| Run | Window | Total | Top | Each partition | Top SRAMs | IR, top (VDD / VSS) | IR, partition (VDD / VSS) |
|---|---|---|---|---|---|---|---|
| virus | 181.9 to 689.1 us | 107.2 mW | 43.3 mW | 16.0 mW | 18.0 mW | 0.455% / 0.557% | 0.103% / 0.208% |
| sustained workload | 181.9 to 934.9 us | 101.9 mW | 40.4 mW | 15.4 mW | 17.8 mW | 0.439% / 0.517% | 0.099% / 0.198% |
| parallel BIST (first BIST pulse) | 88.2 to 167.4 us | 111.4 mW | 51.1 mW | 15.1 mW | 36.2 mW | 0.576% / 0.571% | 0.086% / 0.197% |

Both levels together drop 0.679% (VDD) and 0.779% (VSS) at their worst runs, and 0.848% and
0.974% at 1.25 times, against 2%. Sign-off's own figures are 0.596% for the top at the BIST run
(112.05 mW) and 0.066% for the partition at its own bench's BIST window (28.15 mW). The maps
are in runs/images/ir_*.png.

### Activity of both levels

`make activity` runs each level's own bench on its final netlist and writes the SAIF of the
virus, workload and BIST runs into build/activity/LEVEL, with power at the typical corner and
toggle rates by unit. On the r11 netlists (runs/r16_virus_activity.rst):

| Level | Run | Window | Power | Macros |
|---|---|---|---|---|
| fiber | virus | traffic, 16,441 cycles | 16.05 mW | 3.03 mW |
| fiber | sustained workload | traffic, 16,441 cycles | 14.55 mW | 1.88 mW |
| fiber | BIST, second memory test | 545 cycles | 27.66 mW | 13.90 mW |
| demod | virus | 67,634 cycles | 110.25 mW (15.96 mW a partition) | 18.01 mW |
| demod | sustained workload | 100,402 cycles | 103.88 mW (15.37 mW a partition) | 17.83 mW |
| demod | parallel BIST | 10,568 cycles | 113.62 mW (15.04 mW a partition) | 36.21 mW |

The virus draws more than the sustained workload at both levels. Each level signs off on the
run that draws most. The top takes the parallel BIST run (signoff/demod.toml). The partition
takes its own bench's BIST run over the second memory test, where all three macros take one
access a cycle (signoff/fiber.toml: 28.11 mW and 0.086% static drop in sign-off's own run).
The SAIF files are kept xz-compressed in runs/activity/.

## What is closed and what is open

Closed at the partition: its full sign-off (SIGNOFF PASS, r15). Closed at the top: every
sign-off check but slack and record, that is DRC, LVS, antenna, routing, electrical limits,
crossings, clocks, equivalence, RTL match, gate-level simulation, coverage, mutants, goals,
power and IR fed from the five taps per rail at the parallel BIST run. Of the own checks, the
clock check (insertion and skew over all levels), the layout checks (keep-out in the database
and the GDS, TopMetal2 spacing, channels, utilization) and the scan shift through every chain
pass on r15's layouts.

Open, each in signoff/pending with its figure and cause:

* `demod:slack`: setup -0.214 ns at the slow corner on 10 decimator endpoints in r15, in its
  cycle 6 (the re-base of the carried sum from dec_b's read data) and in the write-back into
  dec_a and dec_b (the 5 x 28 product and four-operand sum). The fourth try is a schedule change
  of the decimator (3c26532): the re-base no longer waits for the dump word's add, and both words
  are written at cycle 9 from flops. Bench (14 of 14 runs, with a new race run), coverage,
  mutants and a review of the change pass (runs/r18_fourth_pass.rst, doc/design_review.rst N5 to
  N8). Its first layout read -0.532 ns at global route, against -0.975 ns for r15 at that stage,
  but its routed database was lost (below), so no routed figure stands and the row stays.
* `demod:record`: written only by a passing run.
* `flat`: the own flat timing reads the same -0.214 ns as sign-off.

The RTL was frozen at a709fde. Three changes followed with their report lines in the commits:
the TAP's busy flop (f8a8d2d, for r08's crossing check), the decimator and canceller retiming
(b8ad944, for r11's setup misses) and the decimator's write-back at cycle 9 (3c26532, for r15's
setup misses). Another (3fd5d36) was reverted after global route.

`make signoff` ran from a clean clone of 9b41a0d with an empty `build/` (r18). Its partition
part passed: the rebuilt partition has the same netlist as r15's, and its sign-off gave SIGNOFF
PASS with the record check. The top, built on that commit's denser column grid, stalled in its
detailed routing (one worker in the maze router for over 80 minutes) and was stopped. The grid
went back to r15's (3d25ace), and the top was rebuilt by the stages on that flow. Both of that
run's routing passes ended clean (96 and 87 minutes, with a slow iteration of about 40 minutes
like the one that had been read as a stall), so the clean run's stop was most likely not the
grid's. The routed database was then lost: the stage script was edited while the session read
it, and the stage failed before saving. The top has no routed layout or sign-off run on
3c26532 (runs/r18_fourth_pass.rst).

The BIST through the TAP on the final netlists, with SRAM fault models of each class and the
slow and fast SDF (`make bist-netlist`, runs/r13_bist_netlist.rst), passes all 43 cases on r15's
netlists as on r11's, with `bist_en` high for 10,568 core cycles. The partition's activity
was taken again on its final netlist (r18: virus 16.06 mW, workload 14.57 mW, BIST 27.67 mW);
the top's activity and the hand-off views are still those of r11's netlists
(runs/r16_virus_activity.rst, doc/integration.rst). The IR hot-spot work of both levels
(runs/r17_ir_hot_spots.rst) cleared the hot spots in trial runs. The partition's grid cost
0.13 ns of its setup slack and is not in the flow. The top's denser column straps are in the
flow again (after a revert on a wrong reading of a slow routing pass), but no routed top has
them yet, so the hot spots of the layouts stand as in r15, within their limits. Release 1.0 is
not made. Mutant survivors, reset-window hazards found by reading and other known weaknesses
are in doc/verification.rst.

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
the own checks of scripts/signoff. On the current RTL it takes about five hours on 8 threads,
most of it in the top's detailed routing, which took about three hours in r18 (25 to 40 minutes
in r15). Other targets: `make bench`,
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
