r24: the top's clock tree of small buffers, a trial
===================================================

r23 cleared the partition's hot spot, but the top's own drop rose, and both of its worst tiles
sat under its sg13g2_buf_16 clock buffers. This trial gave the top the partition's tree
settings: buf_4 and buf_8 below a buf_16 root, and two sites of padding. The change, against
flow/cts.tcl of 1aa63a2, is not in the flow::

    -set clock_buffer_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    -if {$level eq "fiber"} {
    -  set clock_buffer_list {sg13g2_buf_4 sg13g2_buf_8}
    -}
    +set clock_buffer_list {sg13g2_buf_4 sg13g2_buf_8}
     ...
    -set clock_buffer_padding [expr {$level eq "fiber" ? 2 : 1}]
    +set clock_buffer_padding 2

The run copied r23's build of both levels and restarted the top at its clock tree stage, on 8
flow threads. The partition is r23's, since the change leaves its settings as they were. The
top then went through its tree, routing, both ECO rounds and a full sign-off run, with the own
checks on its result (partition side from r23's sign-off).

Result
------

The same buffers that stood at r23's hot spots are now buf_8, at the same places::

    clkbuf_4_9_0_core_clk_regs      sg13g2_buf_8   1856.4  606.7
    clkbuf_leaf_75_core_clk_regs    sg13g2_buf_8   1855.4  618.0
    clkbuf_leaf_268_core_clk_regs   sg13g2_buf_8   2477.0  447.9

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r23
     - r24 (trial)
   * - own power, top at the BIST run
     - 113.6 mW
     - 107.9 mW
     - 102.8 mW
   * - own power, top clock network at the BIST run
     - 37.7 mW
     - 32.0 mW
     - 26.9 mW
   * - own IR, top VDD worst (BIST run)
     - 5.975 mV, 0.498%
     - 7.526 mV, 0.627%
     - 5.227 mV, 0.436%
   * - own IR, top VSS worst (BIST run)
     - 4.337 mV, 0.361%
     - 6.416 mV, 0.535%
     - 4.562 mV, 0.380%
   * - own IR through both levels, VDD / VSS
     - 0.610% / 0.576%
     - 0.735% / 0.654%
     - 0.543% / 0.500%
   * - the same at 1.25 times
     - 0.763% / 0.720%
     - 0.918% / 0.818%
     - 0.679% / 0.625%
   * - sign-off IR, top VDD / VSS
     - 0.563% / 0.522%
     - 0.585% / 0.514%
     - 0.511% / 0.476%
   * - sign-off setup / hold, top
     - +0.175 / +0.055 ns
     - +0.213 / +0.079 ns
     - +0.086 / +0.091 ns
   * - own flat timing, setup / hold
     - +0.145 / +0.048 ns
     - +0.182 / +0.050 ns
     - +0.086 / +0.047 ns
   * - own clock check, skew slow / fast
     - 0.562 / 0.346 ns
     - 0.523 / 0.300 ns
     - 0.539 / 0.272 ns
   * - own clock check, insertion slow
     - 2.562 ns
     - 2.605 ns
     - 2.740 ns

The drop falls below r21's on VDD and close to it on VSS. Its worst tiles moved off the buffer
column (VDD to (1857.3, 665.0), VSS to (1648.8, 449.8)).

Timing pays for it. The worst flat path is now inside the canceller, where the launching flop's
clock arrives 0.35 ns after the capturing one's::

    Startpoint: u_result_path.u_canceller.change_ratio[2]$_DFFE_PN0N_
    Endpoint: u_result_path.u_canceller.estimate_product[30]$_DFF_PN0_
                                2.487    2.487   clock network delay (propagated)
                                2.133    9.633   clock network delay (propagated)
                                         0.086   slack (MET)

Sign-off (build/signoff/demod_r24, on the trial's tree, which is not committed)::

    figures: ... cell_area_um2=3.9269e+05 wire_length_um=1.509e+06 power_mw=109.42 period_ns=7.5
      setup_slack_ns=0.086493 hold_slack_ns=0.090956 ...
    slack setup/func/slow_1p08V_125C 0.086493 ns, u_result_path.u_canceller.change_ratio[2] to
      u_result_path.u_canceller.estimate_product[30]
    ir drop/VDD 0.51108 %, 6.13 mV at hold8158 (1850.12, 619.604)
    ir drop/VSS 0.47575 %, 5.71 mV at place6144 (1770.68, 631.472)
    clocks port_skew/func/slow_1p08V_125C/core_clk 0.21575 ns (at most 0.5)
    SIGNOFF FAIL demod (not signed off): 28 passed; failed: drc, lvs, levels, record

The record fails as it should, on power (109.42 against 114.55 mW) and cell area, since the
trial is not the recorded build. The drc, lvs and levels failures come from the copied build:
the run started before the partition's own sign-off folder had been copied into it, so the top
could not treat the partition as a judged block and looked inside it. LVS stopped on that
(``nothing shows that this macro is clean``), and DRC flattened the partition and found 12,288
off-grid ``metal1_pin`` shapes, all inside the kit's SRAM cells (RM_IHPSG13_1P_BLDRV,
RSC_IHPSG13_CBUFX8, RSC_IHPSG13_WLDRVX8) of the partition's 64x64 macros, which are black boxes
when each level is judged on its own. With the partition's sign-off in place, ``--only
lvs,levels`` passed (LVS 13 of 13, levels 1 of 1). ``--only drc``, run again with it in place, passed
(3 of 3, the partition a black box passed by its own run). Every check but the record
therefore passes on the trial.

Why it is not in the flow
-------------------------

Every limit is met, and the top's drop falls by 30%, but setup at the top loses about 0.1 ns
against r23, and the requirements allow no loss of timing for the hot-spot work. The loss is
local skew from the smaller buffers' longer branches inside the canceller, not a longer path.
The next try keeps the small buffers and has the top's ECO, or a skew group for the canceller's
registers, take that skew back, judged at the same sign-off and own checks.

Maps, on the same colour scale as r23's (top at the BIST run; r23's are
images/ir_r23_demod_VDD_after.png and images/ir_r23_demod_VSS_after.png):

.. image:: images/ir_r24_demod_VDD_r24.png
.. image:: images/ir_r24_demod_VSS_r24.png

Not run
-------

No make signoff from an empty build, no record, and no release run for this trial; the
stricter antenna deck, the views, the activity and the BIST simulation were not run on it.
