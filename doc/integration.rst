Pachanga-DEMOD integration notes
================================

The figures below come from run r33 (release 1.3, runs/r33_release_1_3.rst), in which one
``make signoff`` built both levels from an empty ``build/`` at e5cd799. They are read from its
sign-off reports, its own checks, and ``make views``, ``make views-compare`` and
``make port-arrivals`` on its build. The Liberty and SPEF views and their figures (clock pin
loads and section Views) come from that build's own final databases. In that ``make signoff``
the partition's sign-off passed. The top's failed its crossings and slack checks on entries of
``signoff/demod.toml``, and its record stayed open. Its crossing entry named ``tdo_en``, but
this layout ends scan chain 19 on ``tdo``, and its pending rows had nothing left under them. At
8e051fa, which names ``tdo`` and drops those rows, ``signoff run signoff/demod.toml --record``
gave SIGNOFF PASS on the same build. Where a figure still comes from release 1.2 (run r26,
runs/r26_release_1_2.rst), the text says so.


``demod`` is a hard block that demodulates the four fibers of the seismic-array interrogator. It
takes the four ADC buses on its west edge, sends the phase stream from its east edge, and has its
register port, TAP, scan ports, clocks and resets on its south edge. The outline is a 3:2
rectangle, 2,491.65 x 1,661.10 um in the final layout of run r33. ``make views`` writes the
views that the chip needs (section Views). The ports, registers and their rules are given in
Pachanga-DEMOD interface.

The current part is revision 2, whose top run r40 laid out anew and run r41 finished with new
ECO stages (runs/r40_top_clock_balance.rst, runs/r41_top_clock_leaf_moves.rst), with clock gates
in the top and the register port's and TAP's reset crossings mended. It keeps the outline,
pins, pin order, partition, clocks and budgets of release 1.3. ``make views`` writes its views
from r41's final database and the partition of release 1.3 (VIEW SDC PASS on r41's build); in
its slow Liberty view the ``core_clk`` pin has a capacitance of 114.8 fF. The layout figures in
these notes are release 1.3's (r33) unless they name r41: ``make views-compare`` and ``make
port-arrivals`` were not run on r41, so section Views and the
clock-pin loads below are release 1.3's. For chain integration the differences are register
0x004, the two identification values and the top's scan chains:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.3
     - Revision 2 (current)
   * - Identification (register 0x000)
     - 0x44454D31
     - 0x44454D32
   * - TAP ``IDCODE``
     - 0x1DE30001
     - 0x2DE30001
   * - Register 0x004
     - reads zero, writes ignored
     - ``dropped_words``, the words dropped at a full output buffer since the last clear
       (bits 15:0, saturating at 65,535), cleared by a write of any value
   * - Scan chains 16 to 19
     - 600, 601, 601 and 601 flops
     - 607, 607, 607 and 608 flops (section Scan and test mode)

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Frequency
     - Source and use
   * - ``core_clk``
     - 133.33 MHz (25 MHz in scan shift)
     - the ADC sample clock. It runs the partitions, the datapath, the register block and the
       memory BIST, which runs at speed.
   * - ``reg_clk``
     - 50 MHz
     - the register master's clock, for the register port front end only
   * - ``tck``
     - 20 MHz
     - the chip's test access clock, for the TAP only

The three clocks are mutually asynchronous, and the block synchronizes every crossing between
them, so the chip need not relate their phases. Inside the block, clock insertion is at most
5.1 ns (2.3 ns from the top's pin to the partition pins and 2.8 ns inside a partition), and the
skew over every clock sink of all levels, registers and SRAM clock pins, is at most 0.7 ns. In r39 the own clock
check measures 3.083 ns of insertion at the slow corner (1.430 ns to the partition pins, 1.657 ns
inside) and 1.364 ns at the fast one, with 0.980 ns and 0.442 ns of skew. The slow corner's skew
misses the limit, and the README says where that stands.

The clock pins load the chip's clock nets with 152.2 fF (``core_clk``), 10.7 fF (``reg_clk``)
and 38.6 fF (``tck``) at the slow corner, and with 131.4 fF, 9.3 fF and 31.3 fF at the fast
one, as r33's Liberty views give them, wire included.

Pins
----

Every signal pin is a rectangle 0.20 um wide and 0.72 um deep at the die edge, on Metal3 on the
west and east edges and on Metal2 on the south edge. The table gives the span of the pin centres along the edge,
counted from the south-west corner. The LEF gives each bit's own position.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 14 14 32

   * - Port
     - Dir
     - Width
     - Clock
     - Edge, layer
     - Pin centres (um)
   * - ``adc0_data``, ``adc0_frame``
     - in
     - 14, 1
     - ``core_clk``
     - west, Metal3
     - y 1,329.30 to 1,358.70
   * - ``adc1_data``, ``adc1_frame``
     - in
     - 14, 1
     - ``core_clk``
     - west, Metal3
     - y 921.90 to 951.30
   * - ``adc2_data``, ``adc2_frame``
     - in
     - 14, 1
     - ``core_clk``
     - west, Metal3
     - y 709.80 to 739.20
   * - ``adc3_data``, ``adc3_frame``
     - in
     - 14, 1
     - ``core_clk``
     - west, Metal3
     - y 302.40 to 331.80
   * - ``phase_valid``, ``phase_data``
     - out
     - 1, 32
     - ``core_clk``
     - east, Metal3
     - y 436.80 to 506.10
   * - ``phase_ready``
     - in
     - 1
     - ``core_clk``
     - east, Metal3
     - y 441.00
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - ``reg_clk``
     - south, Metal2
     - x 1,659.36 to 1,947.36
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``reg_clk``
     - south, Metal2
     - x 1,654.56 to 1,942.56
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck`` rise
     - south, Metal2
     - x 1,683.36 and 1,887.36
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - ``tck`` fall
     - south, Metal2
     - x 1,925.76 and 1,889.76
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - ``core_clk``
     - south, Metal2
     - x 1,649.76 to 1,961.76
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - ``core_clk``
     - south, Metal2
     - x 1,803.36 and 1,796.16
   * - ``core_clk``, ``reg_clk``, ``tck``
     - in
     - 1
     -
     - south, Metal2
     - x 1,952.16, 1,810.56 and 1,791.36
   * - ``core_rst_n``, ``reg_rst_n``, ``trst_n``
     - in
     - 1
     - asynchronous
     - south, Metal2
     - x 1,949.76, 1,714.56 and 1,896.96
   * - ``VDD``, ``VSS``
     - inout
     - 1
     -
     - south and west, TopMetal2
     - five taps each (section Supply and floorplan)

The sample buses sit in channel order beside their own partitions, fiber 0 at the north. The
phase stream leaves the east edge level with the output buffer, and the south pins lie under the
top's logic column.

Port timing
-----------

Every port budget counts from the mean arrival of the port's clock over the block's registers,
which is the convention of the sign-off port checks. The chip must therefore launch and capture
the block's synchronous ports with a clock in step with that mean internal arrival, not with the
clock at the block's pin. With a mean ``core_clk`` arrival A, for example, the ADC data may change
from A to A + 3.4 ns after a ``core_clk`` edge at the pin, and ``phase_data`` is stable from
A + 3.75 ns until A + 7.5 ns. Counted from the pin, the 3.75 ns output budget would end before a
flop clocked 5.1 ns late could launch.

The table gives, for each port group and corner, the mean arrival and the span of clock arrivals
at the group's port registers (the first register behind an input and the last one ahead of an
output), in the functional mode. The last column is the largest distance of a port register from
the mean. The means are the figures of the sign-off run of the routed top (r33), and the
spans come from ``make port-arrivals`` (at e5cd799, with the cell Liberty that sign-off reads)
on that run's netlists and parasitics. An arrival is the
midpoint of the earliest and latest arrival with the 5% derates, counted from the clock edge at
the pin (the falling edge of ``tck`` for ``tdo`` and ``tdo_en``). The corners are slow (1.08 V,
125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 16 22 16

   * - Port group
     - Clock
     - Corner
     - Mean arrival (ns)
     - Port registers (ns)
     - Largest distance (ns)
   * - sample buses
     - ``core_clk``
     - slow
     - 2.395
     - 2.261 to 2.314
     - 0.134
   * - 
     - 
     - typical
     - 1.547
     - 1.448 to 1.481
     - 0.099
   * - 
     - 
     - fast
     - 1.068
     - 0.983 to 1.005
     - 0.085
   * - phase stream
     - ``core_clk``
     - slow
     - 2.395
     - 2.340 to 2.516
     - 0.121
   * - 
     - 
     - typical
     - 1.547
     - 1.525 to 1.639
     - 0.092
   * - 
     - 
     - fast
     - 1.068
     - 1.062 to 1.141
     - 0.073
   * - register port
     - ``reg_clk``
     - slow
     - 0.627
     - 0.619 to 0.635
     - 0.008
   * - 
     - 
     - typical
     - 0.396
     - 0.388 to 0.404
     - 0.008
   * - 
     - 
     - fast
     - 0.266
     - 0.259 to 0.274
     - 0.008
   * - TAP
     - ``tck``
     - slow
     - 0.693
     - 0.690 to 0.774
     - 0.081
   * - 
     - 
     - typical
     - 0.437
     - 0.433 to 0.492
     - 0.055
   * - 
     - 
     - fast
     - 0.291
     - 0.288 to 0.326
     - 0.035

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Interface
     - Budget outside the block, from the mean arrival
   * - sample buses, ``phase_ready``
     - input delay 3.4 ns of 7.5 ns
   * - ``phase_valid``, ``phase_data``
     - output delay 3.75 ns of 7.5 ns
   * - register port
     - 8 ns of 20 ns, in and out
   * - TAP
     - 20 ns of 50 ns, in and out (``tdo`` is launched on the falling edge of ``tck``)

The minimum external delay is 0 ns at every port. The specification gives the scan ports no
budget. They are timed in shift mode only, where the block's constraints leave 16 ns of the 40 ns
shift period outside the block, in and out.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum length
     - Release
   * - ``core_rst_n``
     - 200 ns (4 ``tck`` cycles)
     - through a two-flop synchronizer, then a 256-cycle clear sweep of every memory
   * - ``reg_rst_n``
     - 80 ns (4 ``reg_clk`` cycles)
     - through a two-flop synchronizer
   * - ``trst_n``
     - 200 ns (4 ``tck`` cycles)
     - directly into the TAP, with ``tms`` held high while it rises

All three are active low and asserted asynchronously. The lengths assume that all three clocks run
during the reset, because each reset also passes through the synchronizers of the other domains
whose crossings it touches. At power-up we hold all three low for at least 200 ns with the clocks
running and ``tms`` high, and then release them in any order. Pachanga-DEMOD interface, section
Resets, gives what each one clears.

After ``core_rst_n`` is released the block runs its clear sweep, which takes about 2 us (265
``core_clk`` cycles). Register accesses issued during the reset or the sweep are held and served
after it, and the first status read shows ``reload_needed``. The TAP can be used as soon as
``trst_n`` is high, but a ``BIST_START`` completed while ``core_rst_n`` is low is lost, and
``BIST_RESULT`` shows busy until the sweep has ended. A ``BIST_START`` whose Update-DR ends less
than 30 ns after ``core_rst_n`` rises may also be lost.

Each reset can also be applied alone later:

* ``core_rst_n`` clears every memory and ``frame_delay``, and the sweep after it clears the BIST
  result, so software loads the configuration again, as after a BIST run. An acknowledge already
  given on the register port stays high until the master lowers ``reg_req``. A request held across the
  reset and not yet acknowledged is served once after the sweep, even if it had been done
  before. One already acknowledged is not served again.
* ``reg_rst_n`` leaves the datapath and the stream running. An access cut by it may or may not
  have been done, so software repeats it. A repeated write of control bit 0 can start a second
  BIST run, so after a cut BIST start software reads status first. A cut access is never done
  to another address or with other data, so the chip may assert the reset at any time.
* ``trst_n`` leaves everything else running. A BIST run in progress completes, and the reset never
  starts one.

TAP
---

The block's TAP is an IEEE 1149.1 controller with a 4-bit instruction register, for the memory
BIST and the block's identification. ``tms`` and ``tdi`` are sampled on the rising edge of
``tck``, and ``tdo`` and ``tdo_en`` change on the falling edge. ``tdo_en`` is high only in
Shift-IR and Shift-DR, so the chip can drive its own ``tdo`` or its scan chain from ``tdo`` while
``tdo_en`` is high. ``trst_n`` puts the controller in Test-Logic-Reset, where IDCODE is selected.
Capture-IR loads 0001.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Instruction
     - Code
     - Data register
     - Use
   * - ``IDCODE``
     - 0001
     - 32 bits
     - captures 0x2DE30001 in revision 2 and 0x1DE30001 in release 1.3 (version 2 or 1 in bits
       31:28, part 0xDE30, manufacturer field 0x000, bit 0 set). Selected after reset.
   * - ``BIST_START``
     - 1000
     - 1 bit
     - Update-DR starts a memory BIST run, whatever bit was shifted in. Captures 0.
   * - ``BIST_RESULT``
     - 1001
     - 18 bits
     - captures the fail bits (15:0), done (16) and busy (17). The fail bits read zero until done.
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit
     - captures 0

The block has no boundary-scan register, so SAMPLE/PRELOAD and EXTEST fall to BYPASS. The chip's
boundary scan must come from the chip's own TAP, with the block's TAP on a chain behind it or on
its own pins. As an example, after ``trst_n`` the sequence ``tms`` 0, 1, 0, 0 on four rising
edges of ``tck`` reaches Shift-DR with IDCODE selected, and the next 32 cycles shift 0x2DE30001
out of ``tdo`` (0x1DE30001 from a release 1.3 part), least significant bit first. The
manufacturer field is 0x000 as the change request gives it, which is not an assigned JEP106 code,
so a board test or BSDL file expects exactly this value.

Supply and floorplan
--------------------

The block is fed from the chip's ring through five taps per rail (VDD and VSS) on TopMetal2,
three on the south edge and two on the west edge. Each tap is a 10 x 10 um square pin at the die
edge, and its centre is given below. The south taps of the two rails come in pairs 30 um apart,
and the west taps sit high, toward fiber 0, which is farthest from the south edge.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Rail
     - Edge
     - Tap centres (um)
   * - VDD
     - south
     - (334.00, 5.00), (857.00, 5.00), (1,380.00, 5.00)
   * - VSS
     - south
     - (304.00, 5.00), (827.00, 5.00), (1,350.00, 5.00)
   * - VDD
     - west
     - (5.00, 1,016.00), (5.00, 1,456.00)
   * - VSS
     - west
     - (5.00, 1,036.00), (5.00, 1,476.00)

Inside the block TopMetal2 carries power only, in straps 10 um wide that run east to west across
the whole outline, VDD and VSS in turn every 20 um. Signals use Metal1 to TopMetal1. The grid
generator also leaves a small pin at each end of every TopMetal2 strap in the layout, but the LEF
shows only the taps, and the IR figures below assume that the chip feeds the block at the taps
alone.

The keep-out for the chip's process monitor and its quiet supply covers the north-east quarter
of the outline, from (1,868.74, 1,245.825) um to the corner at (2,491.65, 1,661.10) um, which is
622.91 x 415.275 um, a quarter of the width and height taken up to the 5 nm grid. The block's
rows end 0.58 um west of it and 2.20 um south of it, farther than any cell's N-well reaches past
its outline (0.30 and 0.39 um in the kit's cells). The block puts nothing below TopMetal2 in it, so
the chip can place the monitor there and reach it from the block's north and east edges on
Metal1 to TopMetal1. The block's TopMetal2 straps do cross it. Where the chip's TopMetal2 runs
beside the block's for more than 50 um and either line is wider than 5 um, the two must be 5 um
apart (the kit's rule TM2.bR).

The block's static IR drop at virus power, counted from the taps, is at most 0.5% inside a
partition and 1.1% in the top, 1.6% in all, which is 2% at 1.25 times virus power. The chip's
drop up to the taps comes on top of this. On the final netlists of r33 at the typical corner,
the block draws 98.39 mW in the virus run, 92.77 mW in the sustained workload and 102.21 mW in
the parallel BIST run (own power check), so 122.99 mW, 115.96 mW and 127.76 mW at 1.25 times.
The top then drops 0.396% / 0.310% (VDD / VSS) at the virus run and 0.418% / 0.323% at the BIST
run, a partition 0.264% / 0.083% at the virus run, and both levels together 0.682% / 0.407% at
their worst runs and 0.852% / 0.508% at 1.25 times (own power check, r33). Solved at 1.25 times
virus power, the top drops 0.494% / 0.387% and a partition 0.330% / 0.104% (r33). Sign-off's own
run reads 0.516% / 0.480% for the top at the BIST run (109.33 mW) and 0.067% / 0.062% for the
partition at its own bench's BIST window (r33). For the top the figure from sign-off is the
larger one, and for the partition the own check's, so of the 2% at 1.25 times the top takes at
most 0.645% and a partition 0.330%.

Views
-----

``make views`` writes the hand-off views of the top and of the partition into
``build/views/demod`` and ``build/views/fiber``. Every view is made from the level's final
database (``build/LEVEL/final.odb`` with its netlist, extraction and GDS), so it is redone when
that database changes. The views are build products and are not committed. The figures in this
section come from the views that ``make views`` wrote on r33's build at e5cd799
(``VIEW SDC PASS: 6 files stand alone``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``LEVEL.gds``
     - the final layout. The top's contains the partitions, the SRAMs and the cells.
   * - ``LEVEL.lef``
     - the abstract, with its pins and obstructions (below)
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model at each corner, each written in an OpenROAD session that holds only that
       corner
   * - ``LEVEL.v``, ``LEVEL_supply.v``
     - gate netlist without and with supply pins. Both contain the fill and antenna cells.
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics of each corner, as sign-off reads them (below)
   * - ``LEVEL_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - the constraints of each mode, written out by ``write_sdc`` after reading them

The partition's LEF blocks Metal1 to Metal5 over its whole outline and shows its TopMetal1 supply
straps as pins, which is what the top's grid lands on. The top's LEF blocks Metal1 to TopMetal1
everywhere except in the keep-out, and TopMetal2 over the whole outline, because its straps cross
the keep-out too. Its only supply pins are the ten taps.

The Liberty views carry no port drivers, no derating and no clock uncertainty, so the chip's own
values apply on top. The top's views are written with the flow's constraints, in which
``test_mode`` is low and ``scan_en`` is free, so they hold the functional arcs of all three clocks
and the scan shift arcs of ``core_clk``. In a full build the partition's views are the ones
that the top is built and timed against. In r33 the partition's views were written from its
scaled extraction (below) before the top was built, and the top was built and timed in sign-off
against them. Its worst slacks in sign-off are +0.284 ns setup and +0.056 ns hold (r33).
Release 1.2's top (r26) was built and signed off against the partition's earlier views, whose
parasitics were not scaled. Sign-off's timing checks alone
(``signoff run signoff/demod.toml --only timing``), run on r26's top with the scaled partition
views, passed with r26's worst slacks, +0.086 ns setup and +0.091 ns hold. On paths that cross
a partition's pins in the functional mode, the worst setup slack fell from 0.758 to 0.676 ns at
the slow corner, and the worst hold slack from 0.208 to 0.180 ns at the fast one (r26; not
measured again on r33).

The written SDC files stand alone. ``make views`` fails if one of them holds a ``source`` command
or names a file of the project or the tools. Each port budget is written against the reference
register that the constraints pick, the one nearest the mean arrival at the slow and fast corners,
so the files time the block's own netlist only. The reasons for the timing exceptions are given
in the constraints that they are written from.

The kit's extraction rules hold one process corner. Sign-off scales their capacitance by 1.12
at the slow corner and by 0.88 at the fast one, and the views do the same. Each corner's SPEF
file and Liberty view, of the partition and of the top, are made from the extraction scaled for
that corner (``build/LEVEL/final_CORNER.spef``), so the chip times the block with the wires that
it was signed off with. The typical corner takes the extraction as it is. Release 1.2's views
carried the nominal extraction at every corner, which made the top's slow view up to 0.14 ns
optimistic (``phase_data[16]``) and put the same output 0.06 ns late in the fast view, which
is optimistic for the chip's hold (r26, on a copy of its databases; not measured again on
r33).

``make views-compare`` times five port paths of the top's slow and fast Liberty views against
the flat netlists of the top and its four partitions at the same corner in OpenSTA. Setup and
hold are counted from the clock edge at the clock pin, like the view's arcs, and clock to output
is taken at the 0.02 pF load of the constraints. The first flat column is timed under the view's
own conditions (no drivers, derating or uncertainty). It reads the same with the view's SPEF
files and with those of the sign-off run. The last column is timed with the functional
constraints and parasitics as signed off. The target fails where a view differs from the first
flat column by more than 10 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 10 18 19 19

   * - Path
     - Corner
     - Liberty view (ns)
     - Flat, view's conditions (ns)
     - Flat, as signed off (ns)
   * - ``adc3_data[10]`` setup to ``core_clk``
     - slow
     - 0.520
     - 0.526
     - 0.738
   * - 
     - fast
     - 0.100
     - 0.103
     - 0.348
   * - ``adc3_data[4]`` hold to ``core_clk``
     - slow
     - 0.015
     - 0.009
     - 0.507
   * - 
     - fast
     - 0.048
     - 0.045
     - 0.257
   * - ``reg_req`` setup to ``reg_clk``
     - slow
     - 0.441
     - 0.441
     - 0.709
   * - 
     - fast
     - 0.158
     - 0.158
     - 0.401
   * - ``core_clk`` to ``phase_data[10]``
     - slow
     - 2.905
     - 2.909
     - 3.347
   * - 
     - fast
     - 1.313
     - 1.314
     - 1.467
   * - ``tck`` falling to ``tdo``
     - slow
     - 1.353
     - 1.356
     - 1.498
   * - 
     - fast
     - 0.556
     - 0.557
     - 0.609

The table gives r33's figures. ``adc3_data[10]``, ``adc3_data[4]`` and ``phase_data[10]`` are
the bits with the largest figures in r33's views at both corners. A hold figure is counted after
the clock edge at the pin; a negative one would mean that the data may change that long before
the edge. Under the same conditions r33's views agree with the flat netlists within 6 ps at the
slow corner and 3 ps at the fast one. The views, the flow, sign-off and this comparison all read
the platform's cell Liberty (0.1.3). The rest of the last column is the margin of the sign-off
constraints: 0.22 ns of setup uncertainty and 50 ps of hold uncertainty, 5% derating early and
late, and a ``sg13g2_buf_4`` driver on every input, the clock pins included. The driver on ``core_clk``, whose pin carries a large load, adds about 0.2 ns to
that clock's arrival at the slow corner, which lengthens its clock-to-output and hold figures.
The chip adds its own uncertainty, derating and drivers to the views in their place.

Scan and test mode
------------------

The block has 20 scan chains on ``scan_in`` and ``scan_out``: chains 4f to 4f + 3 run through
``u_fiber<f>`` and chains 16 to 19 through the top's own flops, the 16 of ``dropped_words``
among them. Shift runs at 25 MHz on ``core_clk`` with ``scan_en`` high. In r41's final netlists
(own scan check, every chain shifted through) chains 0 to 15 hold 351 or 352 flops each (even
chains 351, odd 352), and chains 16 to 19 hold 607, 607, 607 and 608 flops; chain 19 has two
flops on the falling edge, so a scan load takes 607 shift cycles (601 in release 1.3).

``test_mode`` must be high for every scan test and low in functional use. While it is high, the
``reg_clk`` and ``tck`` domains are clocked from ``core_clk`` through clock muxes, every reset
synchronizer is bypassed by its reset pin, and the clock gates are held open. The ``reg_clk`` and
``tck`` pins are then not used, and the tester controls the resets directly.

Software bring-up
-----------------

1. Release the resets as above.
2. Read status (0x002). The read is served once the clear sweep has ended and returns
   0x00000001 (``reload_needed``).
3. Write the 256 ratios (0x100 + sensor), Q2.14, where 0x4000 is 1.0.
4. Write each enabled slot's configuration, low half first (word 0, then word 1 of the slot).
   Slot 0 of fiber 0 carries the reference and must be enabled. Slot 5 of fiber 2, for
   example, is at 0x628 and 0x629.
5. Write each partition's ``frame_delay`` (word 6 of slot 0, at 0x206 + 0x200 x fiber). With
   returns 5 samples after the strobe, D = 5 and the start offsets are 16 x slot.
6. Clear the sticky status bits by writing 0x7 to 0x002, and in revision 2 clear the
   dropped-word count by writing 0x004.
7. Start the frame strobes.

Strobes come last because a sensor that runs while its ratio or configuration is still being
loaded keeps those frames in its first window. With every slot enabled the load is about 770
writes. A partition access took about 10 ``reg_clk`` cycles in the top testbench, so the load
takes roughly 0.15 ms, although the specification gives no bound on an access. Each sensor sends
its first word 64 frames (65,536 cycles, about 0.49 ms) after its first result, and one word every
32 frames after that. As a check, a ratio of 1.0 for sensor 0 gives words of zero, and a ratio of
0 gives the decimated reference phase itself.

Changes while the strobes run are allowed. A new ratio is used from the sensor's next result. A
write of a slot's configuration (its high half) makes the sensor start over, so its next word
comes about 64 frames later, and a slot that is disabled and enabled again never mixes old and
new sums. Slot 0 is written outside its own window, because it takes its configuration from flops
that change in the next cycle, and a write just before it opens can move or cancel its opening in
that frame. A new ``frame_delay`` applies from the next strobe.

In revision 2 the readout software reads 0x004 every 16 frames (about 123 us) and takes the
difference of successive reads, which is the number of words lost in between. The receiver counts
the words it takes, because a word lost after m words lies between words m + 257 and m + 258 of
the stream. Pachanga-DEMOD specification, section Reading the dropped-word count, gives the rule,
when to clear and what revision 2 cannot tell.

Memory BIST
-----------

The BIST tests all 16 macros at once, at speed, with March C- over four backgrounds. It is
started by writing 1 to bit 0 of control (0x001), or from the TAP by loading ``BIST_START``
(1000) and passing Update-DR, whatever bit was shifted in. A run takes about 10,600 ``core_clk``
cycles, about 80 us (a directed test measured 79.5 us).

During the run the partitions ignore strobes and no results are taken. A word already offered on
the stream stays valid until the receiver takes it, while the words still in the output buffer
and its prefetch queue are discarded and ``words_discarded`` is set. ID, status and the BIST
result stay readable, so software polls ``bist_busy`` in status. Partition and ratio accesses
wait until the run has ended, and every access waits during the clear sweep at its end (about
2 us).

A second start during the run is ignored, with one exception. A control write issued during the
final clear sweep waits for the sweep and then starts a new run, so software does not write
control while ``bist_busy`` is high.

At the end every memory is cleared, together with ``frame_delay``, ``strobe_drop`` and the slot 0
configuration. ``bist_done`` is set, ``bist_pass`` tells whether every macro passed and
``reload_needed`` is set. Software reads ``bist_pass`` together with ``bist_done``. The fail bits
per macro are read at 0x003, or from the TAP with ``BIST_RESULT`` (1001), which captures the fail
bits, done and busy and shows the fail bits only once done is set. A core reset clears the result.
Software then follows the bring-up sequence from step 3.
