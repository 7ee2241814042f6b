# Pachanga-DEMOD

Pachanga-DEMOD is the four-fiber heterodyne TDM phase demodulator of a seismic-array
interrogator, in IHP SG13G2 at 133.33 MHz. Each fiber carries 64 interferometric sensors, one
16-sample slot each in a 1024-sample laser frame. The partition `fiber` turns every slot into a
tracked phase (NCO and I/Q mixer, CORDIC, per-slot second-order loop) and is placed four times.
The top level `demod` cancels the laser phase noise with a reference interferometer, decimates
each sensor by 32 with a triangular window and streams 256 words every 32,768 cycles.

The RTL in rtl/ is revision 2: register 0x004 (`dropped_words`, the words dropped at a full
output buffer), identification 0x44454D32 and TAP IDCODE 0x2DE30001. Its top level holds clock
gates on every register group that loads on an enable, and its register port and TAP take each
reset crossing whole (doc/specification.rst, Register crossing and Test). Run r40 laid the top
out from this RTL with a mended clock tree stage and clock steps in the ECO, and run r41 redid
its ECO stages with far clock buffers moved to their sinks.

![Routed top of r41: four partitions stacked on the west, the top's column east, the keep-out north-east](runs/images/demod_route_r41_small.png)

## Targets and results

| Item | Target | r41, this layout | Release 1.4 |
|---|---|---|---|
| Slot throughput, latency | 16 cycles, at most 17 | 16, 13 | 16, 13 |
| Block throughput | 256 words in 32,768 cycles | 32,768 | 32,768 |
| Partition cells | about 16,000 | 16,983 after synthesis | 16,983 |
| Top's own cells | about 13,000, at most 26,000 | 21,718 after synthesis | 23,674 |
| Top's flops behind clock gates | clock gating throughout | 1,393 of 2,429 (57.3%), 36 gates | none |
| Outline | 3:2, at most 4,180,000 um2 | 2491.65 x 1661.10 um | same |
| Partition outline, utilization at start | at most 606,000 um2, 53% | 1588.32 x 378.00 um, 52.9% | same |
| Channels | at most 30 um | 29.82 um | same |
| Partition setup, hold | met | +0.142 ns, +0.051 ns | same |
| Top setup, slow corner | met | +0.154 ns (sign-off; +0.303 ns in the flow's report), shift +2.040 ns | +0.285 ns |
| Top hold | met | +0.037 ns (sign-off; +0.034 ns in the flow's report) | +0.057 ns |
| Flat timing, setup, hold | met | +0.142 ns, +0.037 ns | +0.142 ns, +0.042 ns |
| Clock insertion | at most 5.1 ns | 3.123 ns | 2.708 ns |
| Clock skew over every sink, SRAM clock pins included | at most 0.7 ns | 0.533 ns | 0.744 ns (r33, not judged then) |
| Clock slew | at most 150 ps at the typical corner | met (sign-off's clock check) | met |
| Static IR, partition and top (sign-off) | 0.5%, 1.1% | 0.0665%, 0.46% | 0.0665%, 0.517% |
| IR of both levels at 1.25 times | at most 2% | 0.828% | 0.852% |
| Top power (own check, largest run) | | 90.7 mW (bist), 89.3 mW (virus) | |
| DRC, LVS, antenna, routing | clean | clean | clean |
| Keep-out below TopMetal2 | empty | empty | empty |
| Coverage, lines and branches | at least 90% | 99.70%, 99.57% | 99.69%, 99.57% |
| Mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| CI time | about 20 minutes | 1,536 s (fresh clone of 2028c60, empty HOME, beside two sign-off runs) | 963 s |

Each figure is the worst over levels, rails, modes and corners; figures in bold miss their
target. The r41 figures are from its build at 7ce6555 (runs/r41_top_clock_leaf_moves.rst): r40's
routed top (runs/r40_top_clock_balance.rst) with both ECO rounds and every later stage run again
at this tree's flow, the same flow that a build of this tree runs from the clock tree stage on.
Sign-off and `make own` ran on that build at 7ce6555 with signoff/pending emptied, as the
commit that records the run leaves it. CI's time is from `.ci/run` on a fresh clone of 2028c60.
The release 1.4 figures are from r33, r37 and r38.

## What is closed and what is open

Both levels are signed off on r41's layout. `signoff run signoff/demod.toml --record` gave
`SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, record` (setup +0.154 ns and
hold +0.037 ns at sign-off, power 97.86 mW, cell area 410,750 um2; the figures are in
runs/signoff.csv), and `signoff run signoff/fiber.toml` gave `SIGNOFF PASS fiber: 31 passed;
not applicable: frozen, rebuilt, levels` on the partition of release 1.3, which r41 uses.
signoff/pending holds no row.

The clock slew limit, which r39 and r40 missed behind the decimator's line gates, is met: the
first ECO round moves every clock buffer that stands over 150 um from the middle of its loads to
that middle (flow/demod/clock_leaf_moves.tcl; 17 buffers on this layout). The clock skew over
every sink, SRAM clock pins included, is met: 0.533 ns at the slow corner (own clock check),
after the ECO's clock steps delay every part of the tree that lies more than 0.62 ns before the
latest sink (doc/specification.rst, Port timing).

The reset-crossing tests, CI, the floorplan check (with the clock-gating share), the own clock
check, flat timing, layout, scan, power and the stricter antenna deck pass (`make own`: OWN
PASS, with sign-off's parasitics of r41's top).

Release 1.5 (tag `release-1.5`) is this layout: `signoff run --release` gave SIGNOFF PASS at
demod (32 passed) and fiber (31 passed) on r41's build. It was not built from an empty build
folder (doc/release_notes.rst, Release 1.5). Release 1.4 (tag `release-1.4`, 19d65ba) was
revision 2 as an ECO on release 1.3's layout, without clock gating in the top and with the
reset-crossing faults that this RTL mends. Its ECO scripts and patches (eco/,
signoff/demod_eco.toml, designs/demod_eco.json) stay in the tree and run at that tag, not in
this tree's build or CI.
doc/release_notes.rst lists the known weaknesses of each release, and runs/index.rst holds the
run table and the history of the closure.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It stops at the first step that fails:

| Step | Fails on |
|---|---|
| `signoff run --only lock,design,bench,coverage,mutants` at both levels | a changed locked file, a failing bench, coverage or mutants under their bars |
| `xcheck` (Icarus, four-state) | a control output unknown after reset |
| `reset-crossing` (Icarus, tb/reset_crossing_tb.sv) | an access of the register port or a TAP capture that a reset crossing leaves hung, done twice, done to another address or with other data |
| `records-cases` | the records' slack table reading an unparsed item |
| `fiber-ci`, `ci-top` (synthesis to global placement) | a constraint that matches nothing, an unconstrained endpoint, an illegal macro, an unconnected supply or broken grid |
| `ci-early` (`signoff run --early`) | constraints of any mode or corner against the limits |
| `ci-floorplan-check` | utilization, SRAM strips, pin sides, chains, layers, outline, keep-out, partition stack, channels, under 50% of the top's flops behind clock gates |

CI builds the top on views of the globally placed partition (runs/r14_ci_subset.rst) and judges
no slack. The full build is

    make signoff

which builds both levels from RTL to GDS with the flow's ECO stages and the partition's views, runs
`signoff` on each (build/signoff/fiber_final, build/signoff/demod_final) and then `make own`,
the own checks in scripts/signoff. r40's top took 3 h 10 min from the clock tree stage on 8 flow threads, and r41's 2 h 6 min from the first ECO round, both beside other runs. `make views`
writes the hand-off views (doc/integration.rst), and `make activity` the activity of both
levels' final netlists. Over a kept `build/`, run `make restamp` first so that only changed
stages are redone; flow/eco.tcl changed at 029fc2d in code that runs at the top only, and
restamping then redoes the partition's ECO stage and what follows it too.

Tools: the installed `signoff` command, which is the project's sign-off, OpenROAD and
OpenROAD-flow-scripts ($FLOW_HOME), Yosys, Verilator, Icarus Verilog 13, KLayout and Python 3, with the IHP SG13G2 PDK in $PDK_ROOT. The own power check needs Debian's `verilator` 5.032
(/usr/bin/verilator), because Verilator 5.046 stops with an internal error (V3Localize) when the
top bench is built with tracing.
