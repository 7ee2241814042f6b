Pachanga-DEMOD release notes
============================

Release 1.0 is not declared. Both levels pass their release runs (``--release``) with
signoff/pending empty and every own check passing, but the one ``make signoff`` from a clean
checkout at the release commit, which a release needs, was not run in one piece: the final top was
redone from its ECO on a clean build of an earlier commit (below). This page gives the state that
the release would be cut from, at 6c7cd67 and the documentation commit after it.

Signed off
----------

* ``fiber``: ``signoff run signoff/fiber.toml --release`` gives SIGNOFF PASS with the release
  bars (31 checks), setup +0.146 ns, hold +0.054 ns, 28.15 mW at its BIST window, on r20's
  build (commit 4dd3395; its partition was built from an empty ``build/`` at 5513e0e, whose
  partition flow is the same).
* ``demod``: ``signoff run signoff/demod.toml --release --record`` gives SIGNOFF PASS with the
  release bars (32 checks with the record check), setup +0.175 ns, hold +0.055 ns, 114.42 mW at the
  parallel BIST run, 0.563% (VDD) and 0.522% (VSS) static drop, core_clk latency 2.238 ns and
  port skew 0.234 ns at the slow corner, on the same build (runs/r20_clock_skew.rst).
* Own checks (``make own``) on that build: OWN PASS: clock (core_clk skew 0.562 ns slow in every mode, 0.346 ns
  fast; insertion 2.562 ns), flat timing (+0.145 ns setup, +0.048 ns hold), layout and GDS
  keep-out, scan shift, and power and IR of both levels in the three bench runs (0.610% VDD and
  0.576% VSS through both levels at the worst runs, 0.763% and 0.720% at 1.25 times).

Open (signoff/pending)
----------------------

Nothing: signoff/pending is empty.

How the build was made
----------------------

The final top was not built from an empty ``build/`` in one ``make signoff``: the clean run of
5513e0e built both levels; two later commits changed only the top's ECO (712e373, 4dd3395), and
the top was redone from its first ECO round on that build. The README gives each step.

Known weaknesses
----------------

* Mutant survivors, reset-window hazards found by reading and the other weaknesses of the
  verification are listed in doc/verification.rst.
* The partition's IR hot spots (0.21% at the virus run in the early IR run of r17, within its
  0.5% share) stay: their grid fix cost 0.13 ns of setup.
* The port budgets count from the register nearest the mean clock arrival, which sign-off and
  the own flat check pick apart (one corner a session; the flat check counts the partitions'
  registers too). The top's ECO allows for both (flow/demod/port_hold.tcl), with 30 ps of margin.
* The figures of doc/integration.rst are those of r11's views. The views were written again from r20's final databases (``make views``: VIEW SDC PASS).
* The activity (SAIF) was last taken on r19's netlists; r20's top netlist differs by its clock
  tree and ECO cells. The BIST netlist simulation passes all 43 cases on r20's netlists.
