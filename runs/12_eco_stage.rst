ECO stage on the routed block
=============================

The last misses of run 10 (one pin 4 ps over the slew limit, and any small
setup miss after extraction) are for a scripted stage on the routed
database, ``make eco`` (``flow/eco.tcl``), between detailed routing and the
final report. It extracts the routed wires, reads them for both corners,
and repairs by threshold swaps only.

Buffering and sizing were tried first, on the flow's own example block
routed in a scratch folder with a tightened clock and slew limit, since no
routed database of this block was at hand. Each try failed in the tools:

=============================================  ===============================================
sequence                                       result
=============================================  ===============================================
repair with global routing opened              RSZ-0074, a net's stored routes reach 1 of 2 pins
repair without it                              crash in the router's callbacks on the first
                                               pin swap or resize
global routing opened, sizing only             repair worked, then detailed routing found
                                               "pin not visited" on untouched nets, rerouted
                                               every net into 5,164 faults and crashed
repair_design at a 25 ps slew limit            memory grew past 40 GB; stopped
=============================================  ===============================================

A cell and its twins in the other threshold flavors have the same outline
and pin shapes, so a swap needs no new wires. The stage checks that for
every cell it changes and stops if the repair added a cell. Setup is
repaired with ``repair_timing -sequence vt_swap``, and each pin over its
slew limit gets its driver in SLVT. Hold needs buffers, which the stage
cannot add.

On the global-routed database of commit b1f1673 (parasitics from
placement, as it has no wires), the stage swapped 7 cells and took setup
from -13.0 to +3.2 ps. With a slew limit of 120 ps added to exercise the
slew step, it swapped 1,449 drivers, and hold fell from -10.0 to -30.5 ps,
so swaps to SLVT cost hold and the stage reports both slacks after them.
