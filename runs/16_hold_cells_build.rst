Build with the hold repair at its causes
========================================

Run 16 is ``make signoff THREADS=8`` in the clone of run 15, moved to commit
24f3d7c. Synthesis, floorplan and placement were run 15's own, which make
kept because their inputs' content had not changed, and the build started
again at the clock tree with the SRAM clock buffers back beside their pins.
It carries the chains grouped by clock leaf, the 15 ps hold margin with
10 ps more at the SRAM clock pins, the HB delay cells for hold repair and
the VDD strap along the top edge (records 14 and 15).

Before and after
----------------

Run 13 is the sign-off build of b1f1673. Hold cells are counted in the
databases (instances named ``hold*``).

==========================================  ===============  ===============
                                            run 13           run 16
==========================================  ===============  ===============
hold endpoints to repair after the tree     5,866            1,361
hold cells after the tree                   7,624 BUFx2      1,325 HB4xp67
hold endpoints at global route              509              274
hold cells after global route               8,309            1,596
cells after global route                    72,584           66,042
SLVT share after global route               13.7%            15.0%
design area after global route              17,909 um2       17,490 um2
setup after repair at global route          +0.2 ps          +0.1 ps
global route overflow                       0                0
tree stage                                  19 min           8.5 min
global route stage                          26 min           21.5 min
detailed route, first pass                  43 min, 20,870   41.7 min,
                                            faults           20,975 faults
detailed route memory, first pass           24.1 GB peak     23.6 GB peak
detailed route faults after passes 1 to 4   20,870, 2,336,   20,975, 2,285,
                                            1,368, 28        1,390, 39
detailed route time of passes 1 to 4        2 h 24 min       2 h 25 min
detailed route peak memory                  26.6 GB          26.0 GB
==========================================  ===============  ===============

The scan links on run 16's own tree (``scripts/scan_skew.tcl``, FF,
placement parasitics): 5,967 of 7,310 share a leaf net, and 325 have the
capture clock more than 5 ps after the launch clock (80 more than 20 ps,
the worst 46.6 ps).

The SRAM clocks at global route (FF, the flow's constraints) arrived 233 to
290 ps against a flop mean of 225 ps. Tag bank 3 is the latest, 65 ps after
the mean at FF, which is close to the 60 ps that the clock check allows at
SS on the routed tree.

Fewer hold cells did not shorten detailed routing: its first four passes
took as long and met as many faults as run 13's.

What did not run
----------------

Detailed routing had finished four passes (39 faults after the fourth,
where run 13 had 28) when the work was landed, and the stop ended the run. Nothing after that
ran: fill, the final report, GDS, views, ``signoff run`` and the own
checks. The routed tree's skew, the SRAM clocks, the VDD drop with the new
strap and the hold cells' behaviour in detailed routing past the second
pass are unchecked on this layout. The worst paths of the signed-off layout
are kept from run 13 (``runs/13_worst_paths.txt``).
