First synthesis and the group count
===================================

The whole block was synthesised by the project flow (``make synth``: ORFS
Yosys at the SS corner, LVT then RVT then SLVT, no adder map, DFFHQx4 barred)
at commit eee7ada with ``GROUPS = 128``. These are the settings we keep.

==========================  =========
item                        value
==========================  =========
cells (standard)            64,143
flip-flops (DFFHQNx1)       7,193
clock gates (ICGx2)         128
buffers and ties            4,674
macros                      10
cell area                   7,671 um2
cell and macro area         16,098 um2
==========================  =========

The plan's estimate was about 41,000 cells before the flow's additions, and
50,000 after them. The selection tree and the rescan take about 47,000 of
these cells on their own (146 carry-select nodes of 200 to 300 cells each,
and 3,840 leaf flip-flops), and the bank sequencer about 10,800.

The specification allows ``GROUPS = 64`` when the first synthesis runs
large. Halving the groups would remove about half of the leaves and tree
nodes, roughly 20,000 cells, and bring the block near 45,000 cells, which is
nearer the 50,000 estimate. But a group would then be four rows, the loop
would grow to eight cycles, and the block would sustain only 106 M grants/s.
The loop of at most six cycles and the 141 M grants/s that it sustains are
requirements, and the specification's limit on ``bench_grants_per_us`` is
141, while the cell count is an estimate with a ceiling of 100,000. We
therefore keep ``GROUPS = 128`` and accept about 64,000 cells. The core is
sized from this synthesis (46% utilisation of cells and macros).
