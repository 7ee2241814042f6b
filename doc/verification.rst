Verification
============

Two self-checking testbenches check the RTL against the bit-exact Python model in
``model/pachanga_model.py``, which was written from the specification before the RTL. The model
generates the expected words into ``tests/cases/`` (``model/gen_fiber_cases.py`` and
``model/gen_demod_cases.py``). The benches make their ADC stimulus from an integer recipe that the
model repeats, so only expected results and small parameter files are stored.

Partition bench
---------------

``tb/fiber_tb.sv`` drives ``fiber`` alone and compares every result (cycle, slot and phase) and
the final contents of every SRAM word. It prints ``FIGURE slot_cycles`` and ``FIGURE
slot_latency``, measured at the pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - workload
     - all 64 slots over many frames; the figures
   * - virus
     - full-scale near-Nyquist input, every slot enabled, 16 frames with the register port left
       on a write; activity for power
   * - strobe_drop
     - a strobe at every cycle of slots 43 and 63 (review finding R6)
   * - frame_delay
     - returns 5 samples late with ``frame_delay`` 5, then 37, 700, 6 and 16 in mid-run
   * - state_access
     - state and configuration writes and reads at each of the 1,024 frame positions, with the
       in-flight hold (R5)
   * - disabled
     - disabled slots
   * - reset
     - a core reset in mid-traffic and an access in the first cycle after it
   * - bist
     - BIST entry with a state read and a configuration fetch waiting, partial BIST writes; the
       second memory test gives the partition's sign-off power
   * - bist_entry
     - ``bist_en`` pulses of 1 to 4 cycles at each sample position of a slot

Top bench
---------

``tb/demod_tb.sv`` drives ``demod`` through its pins only (sample buses, register port, TAP,
stream) and checks every stream word in value and order, the valid/ready and four-phase
protocols, register contents and the TAP. It prints ``FIGURE block_cycles``.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - workload
     - sustained traffic on 4 x 64 sensors with a ramping reference; activity for power
   * - virus
     - full scale at a carrier of 0.484 of the sample rate, every slot, decimator and output busy
   * - bist
     - BIST from the TAP and from the register port in mid-traffic with ``phase_ready`` low, kept
       and discarded words, sweep, reload and traffic after it (R4, R13)
   * - resets
     - each reset alone in mid-traffic, at minimum length alone and together from random points,
       at each cycle of a register transfer, an access right after release, TAP reset with TMS
       high then Shift-IR (R3, R15)
   * - ratios
     - the reference ramping through ±2^23 at ratios 0.75, 0.98, 1.5 and 1 + 2^-14 (R1)
   * - ref_wrap
     - the 40-bit reference register's own wrap (R1)
   * - interpolation
     - a reference step and an alternating reference, within 1.52 units of exact interpolation;
       fibers one cycle apart; ``frame_delay``; the t clamp (R2, R10, R11)
   * - registers
     - register map, whole-word rules, a sensor disabled and re-enabled (R12), ``strobe_drop``,
       output buffer overflow

Results
-------

From ``signoff run --only lock,design,bench,coverage,mutants`` at both levels (the partition's
figures repeat in its full run, runs/r07):

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants (all)
     - Mutants (control)
   * - fiber
     - 100% (593/593)
     - 100% (335/335)
     - 30/30
     - 19/20
   * - demod
     - 99.7% (1261/1265)
     - 99.6% (672/675)
     - 28/30
     - 17/20

Known weaknesses
----------------

These are open and listed so they are not lost.

* Partition survivor in ``track_loop`` (``read_issued`` when ``bist_active`` is stuck at 0). A
  stray read only reloads prediction registers that the next real read reloads before any use,
  so we found no port-level test that sees it.
* Top survivors: five remain (a collar flop loaded every cycle, a guard that no result can reach
  within two cycles of ``bist_en`` falling, and three BIST background and rewrite mutants). With a
  fault-free macro none of them shows at the ports, and the bench may not inject faults inside the
  design. The restart grant, the march length and the status read held by the sweep are caught
  by the configuration rewrites in the registers run and the run-length bound in the bist run.
* Uncovered at the top: the BIST collar's mismatch branch, which needs a faulty macro, and a few
  ``mbist_ctrl`` and ``slot_registers`` branches.
* Verilator is two-state, so unknown values are checked only by the Icarus reset check
  (``tb/xcheck_tb.v``), which watches the control outputs for 4,000 cycles after reset.
* The N = 18 build of the partition stops inside ABC (r02); N = 12 is built.
* The register access time has no specified bound; the bench allows 120 core cycles, and the RTL
  takes about 27.
* Reset crossings that the crossing check does not judge, found by reading the RTL while the
  top's ``[[crossing]]`` entries were written. Each needs a reset edge inside a narrow window,
  and no zero-delay bench can show it.

  - ``core_rst_n`` clears ``u_core_ready_sync`` asynchronously, and ``reg_port`` uses that
    level in its state machine on ``reg_clk``. A reset that lands close to a ``reg_clk`` edge
    during a request can leave some of ``state``, ``reg_ack``, ``request_level`` and
    ``reg_rdata`` updated and others not, for example the port in REQUEST with ``reg_ack``
    high. One more ``reg_clk`` flop on the ready level before the state machine would close it.
  - ``reg_rst_n`` clears ``held_address``, ``held_wdata`` and ``held_write`` while the core may
    still capture them for up to two cycles of the synchronized request, so an access cut by
    that reset can run with mixed bits.
  - ``core_rst_n`` clears ``bist_result`` while the TAP's synchronized done level can stay high
    for two more ``tck`` edges, so a capture in that window can read partly cleared fail bits.
