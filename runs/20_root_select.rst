One half select at the root
===========================

The B0 tie-break has to gate the root's half select, and flat synthesis
does not keep ``take_half0`` as that select (record 17). Run 20 looked for
an A0 form that gives one select net, times ``key_equal``, and leaves
synthesis inside the frozen outline's point, and then tried the ECO's
single gate on it.

Why synthesis moves
-------------------

The flow sets no delay target for ABC, so ``abc_speed.script`` maps for the
least depth that it reaches. The deepest cone is the merge pool's 128-to-1
leaf read mux. ABC alone on the same netlist before mapping:

==============================================  ======  ===============
ABC input                                       depth   ABC area (um2)
==============================================  ======  ===============
present flow                                    25      5,463.9
cell IDs shifted by one, otherwise equal        25      5,463.9
a buffer on the load-less ``key_equal``         21      5,884.0
a buffer on ``take_half0``                      22      6,023.0
the root as a module of its own                 23      5,781.5
==============================================  ======  ===============

Any structural change lands the read mux two to four levels shallower, and
the rest of the design is then mapped to that depth, with the ripple
compares rebuilt as wider logic. No change ahead of ABC keeps its result,
so the select is rebuilt after it.

The rewrite
-----------

In the synthesized netlist the root drives 12 winner muxes (nothing reads
``win_tag``). Each has a "not taken" term for tree 0, tree 1 and the
bypass, and only the tree 1 term is built from ``take_half0``. The
floorplan stage now adds five cells (two NAND2, two INV and an OA21) that
build the tree 0 and bypass terms from ``take_half0`` and the two half
merge signals, moves 22 pins, and sets the net dont_touch. The old term
gates lose their loads and the stage's dead logic pass removes them. Any
other structure stops the floorplan (FLW-905 to 909), which was seen on
the netlists of the buffered and module forms.

The flow's constraints hold ``key_equal``'s driver to 640 ps: the time by
which ``take_half0`` must arrive under its reserve (612 ps at placement),
plus what the tie gates and wires leave of the 100 ps. The limit ends on an
unclocked pin, so it is written with ``-ignore_clock_latency``. Without it
the launch clock's latency counts and the limit read -441 ps on run 16's
clock tree database, where with it it reads -44.8 ps before any repair.

Placement, SS, ideal clocks
---------------------------

=================================  ===============  ===============  ===============  ===============
form                               synthesized      ``take_half0``   ``key_equal``    placed WNS,
                                   utilization      the one select   at 640 ps        TNS (ps)
=================================  ===============  ===============  ===============  ===============
run 16 flow                        45.9%            no (68 of 76     not timed        -17.1, -194.2
                                                    bits)            (arrives 662.5)
buffer on the select, flat         47.5%, stops     yes              +33.3 ps         +28.5, 0
own module and buffer              46.8%            yes              +3.6 ps          -39.9, -261.5
rewrite in the floorplan           45.9%            yes, 76 of 76    +14.6 ps         -16.9, -126.6
=================================  ===============  ===============  ===============  ===============

The one-select column is a Yosys equivalence check of the 76 output bits
that ``take_half0`` reaches in the RTL (12 winner flow bits and 64 tag bank
address bits) with ``take_half0`` cut into a free input on both sides. The
run 16 netlist fails it on record 17's 12 registers and 56 address pins, and
the rewritten one passes, also after placement. With the cut removed both
pass, so the rewrite is equivalent on those outputs. The rest of the
netlist is not touched by it, and its full equivalence is left to
sign-off's ``equiv``.

B0 on a graft
-------------

No A0 has been routed with the rewrite. The ECO was changed to the single
gate (``eco/b0.tcl``: ``pick_half0`` takes over the loads of
``take_half0``) and tried on a scratch copy of run 13's routed block with
the rewrite grafted on: its five cells placed by detailed placement, fill
placed again and pin access found again. ``make eco-b0 THREADS=4`` on it:

======================  ======================================================
result                  figure
======================  ======================================================
spare cells             11 for the tie-break (1 SDFHx1, 3 AO21x1, 5 INVx1,
                        1 NAND2x1, 1 NOR2x1, root group, 20.6 um of driven
                        wire), 20 for the flag
routing                 0 violations
``equiv``, ``rtl``      PASS, 6 of 6 items each (73 s and 201 s)
setup WNS               -82.1 ps in the B0 final report, from ``key_equal``
======================  ======================================================

The first form on the same block missed by 179.2 ps. The graft's
``key_equal`` arrives 686 ps after its clock, with no constraint, and the
grafted cells were never sized, so -82.1 ps says little about a build of
the present flow. A first try of the ECO on the graft crashed in the
router's guide step, because the grafted cells had no stored access points;
finding them again (17 min) cured it.

What was not run
----------------

The rewrite has not been through the clock tree or routing, and its
effect on the record's figures is unknown. B0's root slack on an A0 of the
present flow is unknown.
