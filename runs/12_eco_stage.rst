ECO stage on the routed block
=============================

The last misses of run 10 (one pin 4 ps over the slew limit, and any small
setup miss after extraction) are for a scripted stage on the routed
database, ``make eco`` (``flow/eco.tcl``), meant to stand between detailed
routing and the final report. It extracts the routed wires, reads them for
both corners, and repairs by threshold swaps only.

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

Patches lost by the first form
------------------------------

The first form of the stage (f1b95ca) wrote the database from the session
that had run the extraction. On run 13's routed block it made no swap, yet
a sign-off run on the final layout built through it failed:

::

    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS
    FAIL  drc          2 of 8 items passed
            fail rule/V1.M2.EN.2: 24570 of 'enclosure of V1 by M2 on one side : 5nm' ...
    FAIL  routing      5 of 21 items passed
            fail rules/Corner_Spacing/M3: 5042 in .../routing/violations.txt ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The same layout without the stage passed all three. The stage now chooses
the swaps in one session and writes them as a script
(``5_4_eco_swaps.tcl``), and ``flow/eco_apply.tcl`` makes them on a fresh
copy of the routed block. Run on run 13's block, it chose and made no swap
(4 min 35 s). That form has not been through a sign-off run, so ``make
final`` still takes the routed block as detailed routing left it, and the
stage stands beside the path to GDS.
