Trial slices of cycles 1 and 3
==============================

Before the full block was synthesised we timed the two hardest cycles of the
selection loop on their own: the 128 leaves through tree levels 1 to 3
(cycle 1), and the bypass compare, root and winner group (cycle 3). Each
slice was synthesised with Yosys and the flow's ABC speed script against the
SS LVT libraries and timed with OpenSTA at 1,176 ps with 35 ps uncertainty,
ideal clock, no wires and no derate. The scripts were scratch files and are
not part of the repository. The figures below are arrival times, to be read
against the roughly 965 ps of logic a cycle that the specification derives.

============================  ============  ===========================
slice                         arrival (ps)  note
============================  ============  ===========================
cycle 1, leaves to level 3    865           parallel-prefix node
cycle 1, three other nodes    902 to 972    serial and plain forms
cycle 3, ``win_group_next``   689           bypass compare then root
============================  ============  ===========================

The parallel-prefix form of the MSB-first digit compare was kept for every
node (``wfq_min_node``). Inside the flat synthesis of the whole tree the same
paths read 938 ps (cycle 1) and 916 ps (cycle 2), since ABC relaxes every
path towards the worst one. Cycle 1 was the one we expected to bind after
placement, and cycle 3 was left about 350 ps for the bank address fan-out,
which the first placed run showed to be too little for the root's 100 ps
(see the first placement record).
