# Pachanga-DEMOD

Pachanga-DEMOD is the four-fiber heterodyne TDM phase demodulator of a seismic-array
interrogator, in IHP SG13G2 at 133.33 MHz. Each fiber carries 64 interferometric sensors, one
16-sample slot each in a 1024-sample laser frame. The partition `fiber` turns every slot into a
tracked phase (NCO and I/Q mixer, CORDIC, per-slot second-order loop) and is placed four times.
The top level `demod` cancels the laser phase noise with a reference interferometer, decimates
each sensor by 32 with a triangular window and streams 256 words every 32,768 cycles.

Revision 1 is the RTL in rtl/, built as release 1.3. Revision 2 is rtl/ plus
eco/revision2.patch, made as an ECO of release 1.3's routed top. It adds register 0x004
(`dropped_words`, the words dropped at a full output buffer), and its identification reads
0x44454D32 and its TAP IDCODE 0x2DE30001.

![Routed top of r37, revision 2 on release 1.3's layout: four partitions stacked on the west, the top's column east, the keep-out north-east](runs/images/demod_route_r37_small.png)

## Targets and results

| Item | Target | Release 1.3 | Run | Revision 2 |
|---|---|---|---|---|
| Slot throughput, latency | 16 cycles, at most 17 | 16, 13 | r33 bench | bench passes (r37) |
| Block throughput | 256 words in 32,768 cycles | 32,768 | r33 bench | 32,768 (r37) |
| Partition cells | about 16,000 | 16,983 after synthesis | r33 | release 1.3's partition |
| Top's own cells | about 13,000, at most 26,000 | 23,080 after synthesis | r33 | 23,674 after synthesis (r37) |
| Outline | 3:2, at most 4,180,000 um2 | 2491.65 x 1661.10 um | r33 | unchanged (r37) |
| Partition outline | at most 606,000 um2 | 1588.32 x 378.00 um | r33 | unchanged |
| Partition utilization at start | 53% | 52.9% | r33 | unchanged |
| Channels | at most 30 um | 29.82 um | r33 | 29.82 um (r37) |
| Partition setup, hold | met | +0.142 ns, +0.051 ns | r33 | unchanged |
| Top setup, slow corner | met, +0.213 ns | +0.284 ns, shift +2.271 ns | r33 | +0.285 ns, shift +2.263 ns (r37) |
| Top hold | met | +0.056 ns | r33 | +0.057 ns (r37) |
| Flat timing, setup, hold | met | +0.142 ns, +0.042 ns | r33 | +0.142 ns, +0.042 ns (r37) |
| Clock insertion | at most 5.1 ns | 2.708 ns | r33 | 2.708 ns (r37) |
| Clock skew | at most 0.7 ns | 0.533 ns | r33 | 0.534 ns (r37) |
| Static IR at the largest run, partition, top | 0.5%, 1.1% | 0.0665%, 0.516% | r33 | top 0.517% (r37) |
| IR of both levels at 1.25 times | at most 2% | 0.852% | r33 | 0.852% (r37) |
| DRC, LVS, antenna, routing | clean | clean | r33 | clean (r37) |
| Slew, load, fanout | clean | clean | r33 | clean (r37) |
| Keep-out below TopMetal2 | empty | empty | r33 | empty (r37) |
| Coverage, lines and branches | at least 90% | at least 99.56% | r33 | 99.69%, 99.57% (r37) |
| Mutants, all and control | 26 of 30, 14 of 20 | at least 28 of 30, 17 of 20 | r33 | 28 of 30, 17 of 20 (r37) |
| CI time | about 20 minutes | 539 s | 9ed379b | 963 s, fresh clone of 574570c |
| ECO: start cells moved, cells added | 0, at most 854 | | | 0, 157 (r37) |
| ECO: nets routed again | at most 533 (2%) | | | 444 (r37) |
| ECO: stages, release database to GDS | under 1 hour on 8 threads | | | 14 min (r37) |

Each figure is the worst over levels, rails, modes and corners; figures in bold miss their
target. runs/r33_release_1_3.rst and runs/r37_rectified_eco.rst give the paths, rails and bench
runs behind them. The revision 2 figures are from the ECO build of commit 973e394's scripts on
release 1.3's database (run r37), the IR at 1.25 times from the own power check on that build.

## What is closed and what is open

Release 1.3 is closed. Its figures come from the build of commit e5cd799 (run r33,
runs/r33_release_1_3.rst). The top's record on that build was committed at 1b348c7, where
`signoff run --release` gave SIGNOFF PASS at both levels, and the tag `release-1.3` is on
1b348c7. Every own check passes on that layout, as do the hand-off views, the BIST through the
TAP on the final netlists and the activity of both levels. The RTL has been frozen since
a709fde, and doc/specification.rst lists the three changes after it.

Revision 2 is release 1.4, tag `release-1.4`. One `make signoff` from an empty `build/`
(run r38, runs/r38_release_1_4.rst) gave SIGNOFF PASS for fiber, demod and demod_eco and OWN
PASS for both revisions, with release 1.3's databases rebuilt byte for byte; the clone began at
c4fb4e1 and was pulled to 574570c before any file that changed was read (the record says how).
`signoff run --release` passed on all three. Every ECO target is met (r37, r38): no start cell
moved, 157 cells added (at most 854), 444 nets routed again (at most 533), setup +0.285 ns in
func and bist at the slow corner, ECO stages 10 to 14 minutes. signoff/pending is empty.

doc/release_notes.rst lists the known weaknesses of release 1.3 and the earlier releases
(`release-1.2`, `release-1.1`, `release-1.0`). The main weakness is that the own power check's
worst nodes sit behind resistor pieces that OpenROAD's grid solver puts in series with Metal1
rails, so its drops are upper bounds (runs/r34_ir_solver_mesh.rst). runs/index.rst holds the
run table and the history of the closure.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It stops at the first step that fails:

| Step | Fails on |
|---|---|
| `eco-copy`, then `signoff run --only lock,design,bench,coverage,mutants` at both levels and for revision 2 | a patch that does not apply, a changed locked file, a failing bench, coverage or mutants under their bars |
| `xcheck` (Icarus, four-state) | a control output unknown after reset |
| `records-cases`, `eco-checks-cases` | the records' slack table reading an unparsed item; the ECO's own check passing a slow run, an unparsed time or a wrong frozen list |
| `fiber-ci`, `ci-top` (synthesis to global placement) | a constraint that matches nothing, an unconstrained endpoint, an illegal macro, an unconnected supply or broken grid |
| `ci-early` (`signoff run --early`) | constraints of any mode or corner against the limits |
| `ci-floorplan-check` | utilization, SRAM strips, pin sides, chains, layers, outline, keep-out, partition stack, channels |

CI builds the top on views of the globally placed partition (runs/r14_ci_subset.rst) and judges
no slack. The full build is

    make signoff

which builds both levels from RTL to GDS with the flow's ECO stages and the partition's views, runs
`signoff` on each (build/signoff/fiber_final, build/signoff/demod_final) and then `make own`,
the own checks in scripts/signoff. It then builds revision 2 as an ECO of that top (eco/eco.mk:
the patched copy in build/eco/src, its synthesis, the cone patch and its stages in build/eco),
signs it off (build/signoff/demod_eco_final) and runs its own checks (`make eco-own`, with
`eco-checks` for the ECO's stage time and frozen list). Release 1.3's part took 3 h 50 min in
r33. `make views` and `make eco-views` write the hand-off views of the two revisions (`make eco-views-compare` compares revision 2's with flat timing)
(doc/integration.rst), and `make eco-bist` and `make eco-activity` run the BIST and the bench
activity on revision 2's netlist. Over a kept `build/`, run `make restamp` first so that only
changed stages are redone.

Tools: the installed `signoff` command, which is the project's sign-off, OpenROAD and
OpenROAD-flow-scripts ($FLOW_HOME), Yosys, Verilator, Icarus Verilog, KLayout, z3 (eco/cones.py),
`patch` and Python 3, with the IHP SG13G2 PDK in $PDK_ROOT. The own power check needs Debian's `verilator` 5.032
(/usr/bin/verilator), because Verilator 5.046 stops with an internal error (V3Localize) when the
top bench is built with tracing.
