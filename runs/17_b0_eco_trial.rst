B0 ECO on run 13's block
========================

``make eco-b0`` was developed on run 13's routed database (commit b1f1673),
in a build folder of its own, before A0 moved again. It builds both changes
from spare cells, routes only the changed nets, and writes the B0 database,
GDS and netlist. On run 13's block the B0 final netlist passed ``equiv``
against the resynthesized B0 netlist (6 of 6, 94 s) and ``rtl`` against the
B0 RTL (6 of 6, 255 s), run with a scratch configuration in a copy of the
project. It is not signed off, because the tie-break misses setup at the
root.

Binding and routing
-------------------

======================  ====================================  ===============
change                  spare cells (counted on B0)           driven wire
======================  ====================================  ===============
root tie-break          15: 1 SDFHx1, 4 AO21x1, 4 NOR2x1,      62.7 um
                        4 INVx1, 2 NAND2x1, all in the root
                        group
zero-length flag        20: ``spare_3_sdfh_1``, 9 NOR2x1,      215.2 um
                        6 NAND2x1, 3 INVx1, 1 AO21x1, groups
                        3 and 4
======================  ====================================  ===============

A plain ``detailed_route`` on the edited block took 12 GB before it had
finished 10% of its first pass and was stopped twice. The ECO now holds
every unchanged net as special wiring while the router runs, routes only
the changed nets (739 um of new wire, 0 violations after four passes), and
puts the held wires back. The ECO session took 8 min 40 s at 6.1 GB, the
final report 8 min 39 s, and the whole target 18 min on 4 threads.
KLayout DRC, LVS and the layer XOR were not run on this B0.

Root timing
-----------

=====================================  =========  ===========
SS, extracted, functional mode         A0         B0
=====================================  =========  ===========
root setup slack                       +116.0 ps  -179.2 ps
setup WNS, failing endpoints           +14.2, 0   -179.2, 51
worst hold at SS                       +33.5 ps   +33.6 ps
=====================================  =========  ===========

The plan was to gate the kept net ``take_half0`` into the winner mux's
select. Synthesis had folded the root mux and the bypass merge into one
three-way mux per flow bit, with one "not taken" term each for tree 0,
tree 1 and the bypass, and ``take_half0`` reaches only the tree 1 term.
Gating it alone failed ``equiv`` on the 12 winner flow registers and the
56 tag bank address pins, and missed setup by 37.7 ps. The tie-break now
forces all three terms on a tie that half 1 takes.

That costs more than the 100 ps the root keeps. ``key_equal`` has no load in
A0, so the flow never timed it, and it arrives at 1,011 ps, 78 ps after
``take_half0``. The three terms had 66 to 100 ps of slack, which leaves about
57 ps after ``key_equal`` for the tie gates and a net that drives 11 to 13
mux inputs, and that stretch takes 207 ps on the worst B0 path.

The fix belongs to A0's flow, not to the spares: the flow's constraints
must hold ``key_equal`` to the same 100 ps reserve as ``take_half0``, and
synthesis must keep the half select as one net. Neither is done yet, and B0
waits for an A0 built with them.

Toward a fix in A0's flow
-------------------------

Two flow-only forms were carried through synthesis and placement in scratch
builds of run 16's flow (SS, ideal clocks, placement parasitics). In the
first, synthesis puts a kit buffer on ``take_half0`` inside the root
module, so that ABC sees the half select only as that cell's input, and the
flow's constraints time the driver of ``key_equal`` (640 ps). In the
second, the root module is kept as a module of its own, with and without
that buffer.

=================================  =============  ===============  ================
                                   run 16 flow    buffer on the    own module and
                                                  select, flat     buffer
=================================  =============  ===============  ================
synthesized area, utilization      16,036.6 um2,  16,595.8 um2,    16,346.9 um2,
                                   45.9%          47.5%            46.8%
``take_half0`` the only select     no             yes              yes
``take_half0`` slack               +8.9 ps        +30.5 ps         -24.6 ps
``key_equal`` slack at 640 ps      not timed      +33.3 ps         +3.6 ps
placed WNS, TNS                    -17.1, -194.2  +28.5, 0         -39.9, -261.5
=================================  =============  ===============  ================

The flat form gives the one select net and better timing, but ABC's area
moves by about 3% with any change to its input (a buffer on the load-less
``key_equal`` alone added 420 um2), and 47.5% is beyond the point that the
frozen outline allows, so the floorplan stops it. The module form passes
the area check and misses timing, and its names break the flow's
constraints and the ECO's rules. Neither is in the flow yet. With one select
net, the tie-break would shrink to the planned single gate on
``take_half0``, leaving about 64 ps after ``key_equal`` for a NAND2, the gate
and their wires. None of this was routed, timed after the tree, or checked
for equivalence.
