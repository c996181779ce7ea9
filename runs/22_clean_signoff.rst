Clean sign-off build with the tree on M4 to M6
==============================================

Run 22 is ``make signoff THREADS=8`` in a fresh clone with an empty HOME. It
started at 16daf35; during placement the clone was moved to 460be32, whose
one flow change (the clock port's net buffered above 100 um) is read first
by the clock tree stage, so every stage ran on 460be32's files. It carries
the tree on M4 to M6 (record 19), the rebuilt root select (record 20) and
that port net repair. A second checkout of 460be32 whose ``build/`` was run
22's ran ``signoff run signoff/wfq_slice.toml --record`` on the same layout
while the build went on.

Flow
----

===========================  ==========================================
stage                        time (8 threads), peak memory
===========================  ==========================================
synthesis                    5 min 36 s
floorplan                    3 min 39 s
placement                    17 min 30 s
clock tree                   10 min 23 s
global route                 16 min 19 s
detailed route               2 h 58 min, 26.7 GB
fill, GDS, final report      about 11 min
to GDS                       4 h 3 min (14,586 s)
===========================  ==========================================

Detailed routing left 21,498, 2,428, 1,500, 48, 8, 6 and 6 faults after
its first seven passes and 0 after the eighth. The clock tree stage gave
the port's net two buffers and put in 1,318 hold cells, and global route
79 more.

Sign-off
--------

The build's own ``signoff run`` and the recorded run gave the same
figures: SIGNOFF FAIL, 26 checks passed (the record check among them,
against run 18's file), and two failed:

::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 30 pins over; worst _104163_/B 0.3329 ns (at most 0.32)
            fail slew/func/FF: 8 pins over; worst _104163_/B 0.3203 ns (at most 0.32)
            (and the same in shift)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.013277 ns (at least 0), u_bank_seq.frame[4]$_SDFFE_PN0P_/QN
            to u_grant.time_v[1]$_SDFFE_PN0P_/D; 6 of 15524 endpoints miss, by 0.04893 ns in all

===================================  ==================  ===================
figure                               run 18              run 22
===================================  ==================  ===================
setup, worst of both modes           +5.2 ps             -13.3 ps (SS, func)
hold, worst of both modes            +6.4 ps (FF)        +3.8 ps (FF)
VDD drop                             1.5051%             1.5313%
VSS drop                             1.3281%             1.4084%
worst slew (SS)                      0.3198 ns           0.3329 ns at
                                                         ``_104163_/B``
power at TT                          71.1 mW             70.97 mW
cell area (sign-off figure)          8,933.3 um2         8,899.6 um2
wire length                          418,305 um          414,239 um
placed cells                         66,042              65,908
routing faults, DRC                  0, 0                0, 0
===================================  ==================  ===================

All 30 slew misses are loads of one net, an enable of the grant queue that
a BUFx5 (``place7537``) drives into 91 gates. Global route's parasitics
read 347 ps at those pins in the database that the stage wrote, which held
85 pins over the limit. The stage repairs slew before it repairs timing and
hold; which of the later steps raised the net's slew was not traced. The
same slew
repair run again on that database split the net with two buffers and left
no pin over the limit, and its worst setup slack went from -4.5 to -0.8 ps.
The flow now repeats the slew repair at the end of global route
(``flow/post_global_route.tcl``).

The setup miss is a path of 1,075 ps between two leaves that the tree
clocks 70 ps apart, the launch late and the capture early. The threshold
swap stage (``make eco``), run on run 22's routed block, read the same
figures as sign-off with its own extraction (-13.3 ps, 30 pins over the
slew limit), and two swaps to SLVT, the net's driver and an AO21 on the failing path
(``_098085_``), left +1.5 ps and no pin over the limit:

::

    [INFO FLW-0980] routed: setup WNS -13.3 ps, hold WNS 3.8 ps, 30 slew and 0 capacitance violations
    [INFO FLW-0984] 1 drivers of slew violations swapped to SLVT
    [INFO FLW-0987] 2 cells swapped to another threshold flavor
    [INFO FLW-0980] after the swaps: setup WNS 1.5 ps, hold WNS 3.8 ps, 0 slew and 0 capacitance violations

The stage is now on the way to GDS. No sign-off run has read a block with
these swaps.

``flow/report_place.tcl`` with sign-off's SS SPEF gives the root of cycle 3
83.5 ps of slack, under the 100 ps target. Record 23 found the cause in the
flow's limit, which took no clock uncertainty, and its fix gave 114.1 ps at
global route.

Own checks
----------

``make check-layout``, ``test-floorplan``, ``test-check-layout``,
``test-check-m7``, ``check-lef`` with its failing form, ``scan-sim`` and
``xcheck`` with their failing forms, and the B0 bench and gate budget with
theirs all passed on the routed block. ``make check-clock`` on sign-off's
SS SPEF met all its targets for the first time on a routed tree, and
``test-check-clock`` failed as it must:

::

    PASS insertion: flops 292.9 to 361.9 ps, mean 330.6 ps over 7328 flops (limit 550)
    PASS skew: 69.0 ps from u_select.leaf[107].tag[2]$_DFF_P_/CLK to u_rescan.first_index[4]$_DFF_P_/CLK (limit 100)
    PASS SRAM clocks: 10 SRAM clock pins, farthest from the mean flop arrival g_tag_bank[4].u_tag_bank.u_macro/clk by 36.9 ps (limit 60)
    estimate skew: 65.5 ps from u_select.leaf[107].tag[2]$_DFF_P_/CLK to u_select.offset_copy[10].value[0]$_SDFFE_PN1P_/CLK (placement parasitics)
    PASS clock gates: 128 gates, ICGx2 or larger, at most 30 flops each

Against run 18 the skew fell from 113.0 to 69.0 ps and the SRAM clock
offset from 70.8 to 36.9 ps, with the tree on M4 to M6; the latest flop is
43 ps earlier, with the port's net buffered.

B0 on this A0
-------------

The build's B0 part ran the single-gate ECO on run 22's routed block (20
min 31 s with the final report, GDS and B0's synthesis). It is the first B0
on an A0 of the present flow:

::

    [INFO FLW-1021] tie_turn: 11 spare cells bound
    [INFO FLW-1020] zero_length: u_tie_low.g_tie\[0\].u_tie left with its output open
    [INFO FLW-1021] zero_length: 20 spare cells bound
    [INFO FLW-1022] 55 nets changed, 25 of them had wires
    [INFO FLW-1025] 64120 nets held, 67 without wires left to the router
    [INFO FLW-1023] 0 routing violations after the ECO
    PASS tie_turn: 11 spare cells, budget 30
    PASS zero_length: 20 spare cells, budget 30

The tie-break's spares lie within 2.3 um of the place the ECO built them
around (127.0, 48.7 um), and they drive 80.7 um of wire in all, 55.9 um of
it the turn flop's scan output. The flag's 20 spares drive 213.0 um. ``flow/report_place.tcl`` with the B0
flow's own SPEF gives B0 -10.6 ps through the root and -12.7 ps of worst
setup, where A0 had +83.5 and -13.3 ps read the same way. The root path of
B0 starts at ``key_equal``, which arrives 638.6 ps after its clock edge (its
flow limit was 640 ps), and the two tie gates add 54 ps before the rebuilt
bypass term and tag bank 7's address. The flow limits of 1e1ce58 start both
``key_equal`` and ``take_half0`` 35 ps earlier.

``signoff run signoff/wfq_slice_b0.toml``, started by hand on the same B0
from a second checkout of 460be32 while the build made B0's views, had
passed 21 checks when this record was written (frozen 6 of 6, equiv 6 of 6,
rtl, gatesim, lvs, power, ir among them). Electrical failed on A0's slew net
(0.3333 ns at SS), and slack read -12.7 ps at func SS, open on its pending
row. Routing, DRC and record had not finished.

``make eco-xor`` of B0's GDS against A0's (``scripts/gds_xor.py``, run by
hand from a second checkout of 460be32 beside the build) found no
difference on any of the 17 layers below M1 and no cell whose contents
differ. From M1 up, the XOR polygons were:

::

    layer  M1  V1   M2   V2   M3   V3   M4   V4  M5  V5  M6  V6 to M9
    count  81  309  493  748  428  230  143  71  46  23  11  0

What was not run or is open
---------------------------

``runs/signoff.csv`` stays run 18's, since run 22 is not signed off; the
recorded run's file was not committed. B0's views and sign-off were still
running when this record was written. A0's views were built and not
committed. Run 23's flow (the root limit, the
second slew repair and the swap stage on the way to GDS) has not been
routed.
