Root select and clock layers to global route
============================================

Run 21 is ``make grt THREADS=4`` in a copy of the working tree that became
commits 7d28373 and c3139cb, so it carries both the tree on M4 to M6
(record 19) and the rewritten root select with the limit on ``key_equal``
(record 20). It stopped at global route by design. Figures are at SS with
global-route parasitics and the flow's constraints, from a script of the
run's own, beside run 16's global route database timed the same way.

===========================================  ================  ================
global route database                        run 16            run 21
===========================================  ================  ================
floorplan                                    no rewrite        FLW-0910, 22 pins
hold endpoints and cells after the tree      1,361, 1,325      1,469, 1,468
hold endpoints and cells at global route     274, 51           129, 63
hold cells in the database                   1,596             1,596
cells (no fill, tap or decap)                66,159            66,262
design area                                  17,490 um2        17,489 um2
overflow                                     0                 0
worst setup                                  -65.0 ps          -9.3 ps
path through ``take_half0`` (100 ps kept)    +11.9 ps          +2.9 ps
``key_equal`` at 640 ps                      -65.0 ps          +12.2 ps
worst hold                                   +36.5 ps          +32.9 ps
skew                                         122.9 ps          80.0 ps
latest flop, mean insertion                  446.5, 359.7 ps   499.8, 462.5 ps
SRAM clock farthest from the flop mean       77.4 ps           43.4 ps
===========================================  ================  ================

Run 16's worst setup is ``key_equal``, which its flow did not time. The
stage's own report of run 21 gave -2.8 ps after repair.

The insertion delay rose by about 100 ps on every flop. The clock port's
net runs about 150 um from the west edge to the tree's root buffer. In run
16 the tree builder's clock net repair found it long and put two buffers on
it; in run 21 it found no long wire, so the root buffer waits 162 ps for
its input and takes 69 ps instead of 36 with the slow edge. The tree below
the root is as fast as before. Why the repair's length test passed this
time was not found. The latest flop at 499.8 ps is inside the 550 ps
target, and the skew does not change with it, but the port budgets follow
the tree, so the input and output paths see the later clock.

What was not run: detailed routing, sign-off extraction, the B0 ECO on this
A0 and the record's figures.
