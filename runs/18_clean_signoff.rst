Clean sign-off build of the hold repair flow
============================================

Run 18 is ``make signoff THREADS=8`` in a fresh clone of commit f74df9d with
an empty HOME. It carries the chains grouped by clock leaf, the 15 ps hold
margin, the HB delay cells for hold and the VDD strap along the top edge
(records 14 to 16), and it is run 16's flow to the end. Its synthesized
netlist equals run 16's once the clone's path is taken out of the source
attributes, the tree stage repaired the same endpoints with the same cells,
and detailed routing met the same fault counts in its first four passes. ``signoff run signoff/wfq_slice.toml --record`` on
its layout gave SIGNOFF PASS with 27 checks passed, and wrote
``runs/signoff.csv``.

Flow
----

===========================  ==========================================
stage                        time (8 threads), peak memory
===========================  ==========================================
synthesis                    3 min 50 s
floorplan and placement      16 min
clock tree                   8 min 26 s
global route                 21 min 54 s
detailed route               2 h 55 min, 26.6 GB
fill, GDS, final report      10 min
to GDS                       4 h 0 min (14,378 s)
===========================  ==========================================

Detailed routing left 20,975, 2,285, 1,390 and 39 faults after its first
four passes and then 1, 1 and 0.

Sign-off figures
----------------

From the recorded run, against run 13 (b1f1673):

===================================  ==================  ===================
figure                               run 13              run 18
===================================  ==================  ===================
setup, worst of both modes           +14.2 ps            +5.2 ps (SS, func)
hold, worst of both modes            +12.8 ps            +6.4 ps (FF)
VDD drop                             1.9274%             1.5051% at tag
                                                         bank 5
VSS drop                             1.2447%             1.3281%
worst slew                           0.3188 ns           0.3198 ns at
                                                         ``place8427/A``
power at TT                          70.9 mW             71.1 mW
cell area (sign-off figure)          9,353.0 um2         8,933.3 um2
wire length                          390,247 um          418,305 um
hold cells in the database           8,309               1,596 (as run 16)
cells                                72,584              66,042
SLVT share                           13.7%               15.0%
routing faults                       0                   0
===================================  ==================  ===================

The worst setup path runs from ``u_select.win_flow[2]`` to
``u_bank_seq.merge_tag[12]``. ``runs/18_worst_paths.txt`` holds it and the
worst hold paths of both modes at FF, as sign-off reported them. The worst hold at FF is on a scan input,
``spare_57_sdfh_2/QN`` to ``u_bank_seq.g_bank[4].word[9]/SI``, 6.4 ps where
the flow kept 15 ps; the correlation of record 14 had predicted losses of
up to 12.2 ps at a flop. The strap along the top edge took the VDD drop
from 1.93% to 1.51%, as the project's own solver had estimated. The slew
pin moved and is again within 0.3 ps of the limit.

``flow/report_place.tcl`` on the routed block with sign-off's SS SPEF gives
the root of cycle 3 86.3 ps of slack, under the 100 ps that the
specification keeps for the B0 tie-break (run 13 had 116.0 ps). The path
runs from ``u_select.stage2_key[41]`` through the compare chain and the
root's OR2 select term to tag bank 1's address.

Own checks
----------

``make check-layout``, ``test-floorplan``, ``test-check-layout``,
``test-check-m7``, ``check-lef`` with its failing form, ``scan-sim`` (18
chains, longest 409) and ``xcheck`` with their failing forms all passed on
the routed block.

``make check-clock`` on sign-off's SS SPEF missed two of its targets, and
``test-check-clock`` failed as it must:

::

    PASS insertion: flops 292.1 to 405.0 ps, mean 322.3 ps over 7328 flops (limit 550)
    FAIL skew: 113.0 ps from u_select.leaf[6].tag[14]$_DFF_P_/CLK to u_bank_seq.g_bank[3].word[9]$_DFFE_PP_/CLK (limit 100)
    FAIL SRAM clocks: 10 SRAM clock pins, farthest from the mean flop arrival g_tag_bank[3].u_tag_bank.u_macro/clk by 70.8 ps (limit 60)
    estimate skew: 68.1 ps from u_select.leaf[82].tag[16]$_DFF_P_/CLK to u_select.leaf[60].index[0]$_DFF_P_/CLK (placement parasitics)

Record 19 had put this tree at about 110 ps from its global route, and
found the cause in two tree nets routed round the tag banks. The fix, the
tree on M4 to M6, is in the flow since 7d28373 and has not been routed.

What was not run or failed
--------------------------

The build's own ``signoff run`` gave SIGNOFF PASS with 28 checks, its record
check among them, but that is no direct pass. The recorded run ran beside
it in the same clone and had rewritten ``runs/signoff.csv`` before the
build's run read it. Against run 13's file the cell area and the wire
length moved by more than 2%. The B0 part of the build ran the first form of
the ECO, which record 20 replaces, and it stopped before binding any spare:

::

    [ERROR FLW-1032] the muxes of _037612_ do not carry a tree 0 and a bypass term

The first form looked for the three select terms by the shape that run
13's netlist had, and run 18's muxes differ. No B0 was built, so nothing of
B0 was signed off or checked. The B0 configuration would also have stopped
with SIGNOFF ERROR on the pending row ``wfq_slice_b0:timing``, which names
no check of the command; the row now names ``slack``. The whole build took
4 h 49 min. A0's views were built but not committed.
