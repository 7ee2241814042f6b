r34: where the own power check's worst drops come from
=====================================================

r31's own power check read the top's worst VSS drop at its BIST run as 4.679 mV (0.390%),
0.117 mV over r26's 4.562 mV (0.380%), the bar that the setup recovery of release 1.3 must
keep. It also read the partition's worst VDD drop at the virus run as 3.167 mV (0.264%), where
r26 read 1.289 mV (0.107%). This record reads both worst nodes in the resistor network that the
check's solver builds (OpenROAD's ``analyze_power_grid``, OpenROAD 26Q2), on r31's and r26's
final databases. Nothing in the flow or the layout was changed; no new build was made.

How it was read
---------------

The own IR session (scripts/signoff/ir_session.tcl) was run up to its solve on r31's top
database with r31's BIST activity, and ``write_pg_spice -net VSS`` then wrote the network that
the solver inverts. The same was done for r26's top database, and for r31's partition database
with ``write_pg_spice -net VDD``. The node voltages are those of r31's and r26's own power
runs (build/own/power/ir_*_VSS.csv and _VDD.csv). The scripts lived in /tmp and are not part of
the repository; the commands are ``write_pg_spice -net NET FILE`` after the session's
``read_saif``.

The top: one node on the trunk buffers' rail
--------------------------------------------

The worst VSS node at both r26 and r31 is the same one, at (1651.2, 450.1) on the Metal1 rail
between rows 117 and 118, at the west edge of the top's column. It carries the trunk clock
buffer ``clkbuf_1_0_0_core_clk`` (sg13g2_buf_8, 0.096 mW in r31's BIST run) and one or two
buffers beside it. Every cell on that span reads one voltage, and the cell 4 um east reads
1.9 mV less::

    r31  place7039                1648.77  4.679 mV
         clkbuf_1_0_0_core_clk    1651.16  4.679 mV
         partition_buffer_757429  1651.56  4.679 mV
         partition_buffer_477401  1655.40  2.747 mV
         FILLER_118_3448          1658.88  2.658 mV
    r26  clkbuf_1_0_0_core_clk    1651.16  4.562 mV   (same node, same neighbours)

In the layout the rail is one shape, 0.44 um wide, from x = 1620.48 to 2488.32 um, with via
stacks down from the TopMetal1 straps at x = 1623 to 1631 um and 1655.8 to 1658.0 um. The
solver's network breaks it where the buf_8 above the rail (ending at x = 1654.08) and the buf_4
below it (ending at x = 1653.60) meet: the rail's nodes on either side are joined only through
a short upright piece with 38.7 ohm in it::

    R19162 Node_Metal1_1653610_449820 Node_Metal1_1653835_450315 R=3.008108e+00
    R19199 Node_Metal1_1653835_450315 Node_Metal1_1653870_449325 R=3.867567e+01
    R19260 Node_Metal1_1653870_449325 Node_Metal1_1654095_449820 R=3.008108e+00

r26's network has the same three resistors (R19490, R19523, R19586), and the sister trunk
buffer ``clkbuf_1_1_0_core_clk`` at (1651.2, 828.1) sits on the same pattern in r31 (R19206,
38.7 ohm), which makes r31's second-worst VSS node (3.797 mV). With 0.08 mA through it the
piece alone accounts for the 1.9 mV step. A 0.44 um rail of the kit's Metal1 (0.135 ohm a
square in the technology LEF) has 0.31 ohm a micron; the solver gives the same rail, in the
empty channel between x = 1634.5 and 1648.5 um, 43.6 ohm over 14.0 um (3.1 ohm a micron), while
its TopMetal1 and TopMetal2 straps come out at the LEF's sheet resistance (TopMetal2: 0.0100 ohm
over 6.9 um of a 10 um strap, 0.0145 ohm a square). The check therefore gives the rails a larger
share of the drop than the layout's sheet resistance does, and most at nodes behind such
pieces. 3,423 Metal1 resistors in r31's VSS network (3,305 in r26's) have more than 20 ohm a
micron; how many of them lie in series on a rail was not counted.

The figure that the bar compares is thus the current of the cells on that one span through one
piece of the solver's network: r31 has a placement buffer (``place7039``) there that r26 did not.
Away from the two trunk-buffer spans (x 1640 to 1660 um, y 440 to 460 and 818 to 838 um) the
top's worst drop at the BIST run is lower in r31 than in r26 on both rails:

.. list-table::
   :header-rows: 1

   * - Rail
     - r26, worst node
     - r31, worst node
     - r26, elsewhere
     - r31, elsewhere
   * - VSS
     - 4.562 mV (trunk buffer span)
     - 4.679 mV (same span)
     - 4.336 mV at (1844.2, 518.0)
     - 3.684 mV at (22.5, 638.5), ``clkbuf_1_0_0_adc_clock``
   * - VDD
     - 5.227 mV at (1856.6, 665.7)
     - 5.016 mV
     - 5.227 mV
     - 4.723 mV at (1660.8, 453.6)

The "elsewhere" columns are read here from the voltage files; they are not a figure of the own
check, which still reports the worst node, and the row top-drop-vs-r26 in signoff/pending stays
with this cause.

The partition: a rail end on its west edge
------------------------------------------

The partition's worst VDD node at r31's virus run lies on the rail at y = 230.58 um between
x = 4.8 and 25 um. That rail, like every row's, is fed from the first TopMetal1 strap at
x = 41.2 to 43.4 um, so its west end hangs 37 um off the grid. In r31 the tree put the leaf
buffer ``clkbuf_leaf_18_core_clk_regs`` (sg13g2_buf_8) at x = 18.2 um on it; in r26 no clock
buffer sat on a west rail end. The drop along the rail rises in steps, not along the wire::

    x (um)   42.0   30.7   29.7   27.0   25.1   21.6 (leaf buffer)   5.7
    drop     0.05   0.39   1.80   1.80   3.13   3.16                 3.17 mV

and the steps are pieces of the same kind in the solver's network (r31's partition, VDD)::

    R1510 Node_Metal1_26720_230580 Node_Metal1_26730_229982 R=8.176583e+01
    R1535 Node_Metal1_26980_231242 Node_Metal1_26990_230580 R=9.051669e+01
    R1763 Node_Metal1_29570_230580 Node_Metal1_29580_230915 R=4.580527e+01
    R1803 Node_Metal1_29830_230080 Node_Metal1_29840_230580 R=6.836608e+01

The rail in the layout is one shape from x = 4.8 to 1583.52 um. At 0.31 ohm a micron, the leaf
buffer 24 um from the via stack would see a few tenths of a millivolt, not 3 mV. The rail end
is real, though: the partition's grid starts 41 um from its west edge, and a cell with a large
current there is fed from one side only.

What follows
------------

* The own check's drops on Metal1 are an upper bound of uneven quality: the solver's mesh of
  rails merged with cell pins puts pieces of 40 to 340 ohm in series with some rail spans. The
  worst node of both levels in r31 is such a span. doc/verification.rst lists it among the own
  checks' weaknesses.
* The bar of item 1 (no higher than r26's 0.436% VDD and 0.380% VSS at the top's worst run) was
  itself set by the same node. The release 1.3 build (r33) is read against it as it stands, and
  the pending row keeps the figure and this cause.
* Not tried: moving the trunk buffers or the partition's first strap. Either would change the
  layout to move a figure of the solver's network, so neither was done without a physical
  reason. Sign-off's IR check passed r31's top at 0.521% (of 1.1%) and its partition well inside
  0.5%; this record does not read or judge how sign-off builds its network.
