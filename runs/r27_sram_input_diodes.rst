r27: diodes beside the top's SRAM inputs, a trial
=================================================

The stricter antenna deck fails six nets into the inputs of r26's top SRAMs (cumulative ratios
200.2 to 237.6, no diode). The router's check passes them because it credits the driving
cell's diffusion to every gate of the net. This trial gave every driven SRAM input a
sg13g2_antennanp just outside the macro edge nearest its pin, before global routing, in
``flow/demod/diodes.tcl`` (not committed to the flow)::

    foreach sram ... RM_IHPSG13_* ...
      skip unconnected, non-signal and tie-driven inputs
      add_diode $net $x $y      ;# 3 um outside the nearer of the south and north edges

It copied r26's build, restarted the top at global routing on 8 flow threads, streamed the
routed database (before the ECO rounds) to GDS with the flow's own script, and ran the stricter
deck on it. The ECO rounds were stopped, so no sign-off ran on this trial.

Result::

    flow: antenna diodes 380 beside SRAM inputs
    flow: global route overflow 0
    antenna: demod: Ant.b_Metal3: 2
    antenna: demod: Ant.b_Metal4: 20
    antenna: demod: Ant.b_Metal5: 22
    antenna: demod: Ant.b_TopMetal1: 22
    antenna: demod: Ant.b_TopMetal2: 22
    ANTENNA FAIL: demod: 88 items in 5 rules

No SRAM gate is flagged any more. The new items are the gates of eight other nets, all in the
top's own cells (x = 1652 to 1835 um, beside the partitions' east edges and west of dec_a and
dec_b), at 200.3 to 268.7, with no diode. The diodes moved enough routing that other long nets
crossed the limit. The router's check cannot see those either, for the same reason, so diodes
placed ahead of routing by any rule that does not read the final wires will leave some. The fix
that follows from this is a repair after routing driven by the stricter deck's own report: a
diode beside each flagged gate, placed and routed in the ECO, then the deck again.

Not run
-------

The ECO rounds, sign-off and the own checks; the partition was not rerun (unchanged).
