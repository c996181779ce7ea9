Clean sign-off build of the closing flow: SIGNOFF PASS
=====================================================

Run 24 is ``make signoff THREADS=8`` in a fresh clone of 7b68600 with an
empty HOME. Its flow is 460be32's (run 22) with the three later changes:
the root's reserve limits less the clock uncertainty (1e1ce58, record 23),
the second slew repair at the end of global route and the threshold-swap
stage on the way to GDS (429a7b7, record 22). Later commits change the
record, the views and the documents only. A second checkout of 7b68600
whose ``build/`` was run 24's ran ``signoff run signoff/wfq_slice.toml
--record`` on the same layout while the build went on; ``runs/signoff.csv``
is that run's file.

Flow
----

===========================  ==========================================
stage                        time (8 threads, from the dates of the
                             stage databases), peak memory
===========================  ==========================================
synthesis                    5 min 25 s
floorplan                    3 min 40 s
placement                    16 min 55 s
clock tree                   8 min 1 s
global route                 18 min 17 s
detailed route and fill      2 h 50 min (the router 10,094 s), 25.7 GB
swap stage                   5 min 1 s
final report and GDS         10 min 11 s
to GDS                       3 h 57 min (14,225 s)
===========================  ==========================================

Detailed routing left 20,874, 2,506 and 1,534 faults after its first
three passes, 4 after the later ones and 0 at the end. The tree stage's
hold repair found 1,400 endpoints and put in 1,389 cells, 1,388 of them
HB delay cells; the database after global route holds 1,510 hold cells
(global route's repair reports 83; the other 38 were not traced). Run 22
had 1,318 and 1,397.

The second slew repair at the end of global route found nothing to do:

::

    [INFO FLW-0990] after the second slew repair: 0 pins over their slew limit

The swap stage read the routed block with its own extraction and made one
swap:

::

    [INFO FLW-0980] routed: setup WNS -2.7 ps, hold WNS 4.3 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0984] 0 drivers of slew violations swapped to SLVT
    [INFO FLW-0987] 1 cells swapped to another threshold flavor
    [INFO FLW-0980] after the swaps: setup WNS 5.7 ps, hold WNS 4.3 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0989] 1 threshold swaps made on the routed block

Sign-off
--------

The build's own ``signoff run`` read run 18's ``runs/signoff.csv`` and
passed every check, the record among them:

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wfq_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The recorded run on the same layout gave the same figures and wrote the new
file:

::

    SIGNOFF PASS wfq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

===================================  ==================  ===================
figure                               run 22              run 24
===================================  ==================  ===================
setup, worst of both modes           -13.3 ps (func SS)  +7.2 ps (func SS)
hold, worst of both modes            +3.8 ps (FF)        +4.5 ps (FF)
VDD drop                             1.5313%             1.5041%
VSS drop                             1.4084%             1.2441%
worst slew (SS)                      0.3329 ns           0.2877 ns at
                                                         ``_089183_/A``
power at TT                          70.97 mW            70.91 mW
cell area (sign-off figure)          8,899.6 um2         8,898.9 um2
wire length                          414,239 um          411,743 um
placed cells                         65,908              65,810
routing faults, DRC                  0, 0                0, 0
===================================  ==================  ===================

``runs/24_worst_paths.txt`` has the worst setup path at SS and the worst
hold paths at FF in both modes, cut from sign-off's own reports, and the
root's path. The worst setup path runs from the winner's flow register to
the merge tag (+7.2 ps); the worst hold path is a scan link at FF
(+4.5 ps).

The flow's script ``flow/report_place.tcl`` read the routed block with the
recorded run's SS SPEF and gave the same worst setup slack as sign-off
(+7.2 ps), and the root of cycle 3 139.3 ps of slack, against the target
of 100 ps (83.5 ps in run 22, 114.1 ps at global route in run 23). The
root's path runs from ``stage2_key[40]`` through the carry chain of the
last compare, the rebuilt bypass term and the root's select to tag bank
7's address.

Own checks
----------

``make check-layout``, ``test-floorplan``, ``test-check-layout``,
``test-check-m7``, ``check-lef`` with its failing form, ``scan-sim`` and
``xcheck`` with their failing forms, the B0 bench and gate budget with
theirs, ``check-clock`` and ``test-check-clock`` all passed on the routed
block. Scan shifted through all 18 chains (408 flops in 16, 409 and 391 in
the others); in the four-state run the readies rose 259 cycles after the
release of ``rst_n``.

::

    PASS insertion: flops 287.6 to 379.7 ps, mean 331.4 ps over 7328 flops (limit 550)
    PASS skew: 92.1 ps from u_select.leaf[80].tag[15]$_DFF_P_/CLK to u_bank_seq.g_bank[1].word[44]$_DFFE_PP_/CLK (limit 100)
    PASS SRAM clocks: 10 SRAM clock pins, farthest from the mean flop arrival g_tag_bank[4].u_tag_bank.u_macro/clk by 53.7 ps (limit 60)
    estimate skew: 81.6 ps from u_select.leaf[80].tag[15]$_DFF_P_/CLK to u_select.stage1_key[157]$_DFF_P_/CLK (placement parasitics)

The clock targets pass with less margin than in run 22 (skew 69.0 ps, SRAM
clocks 36.9 ps there). The tree is built by the same scripts; what moved
it is the placement that the new root limits gave, and it was not traced
further. Run 23's global route estimate had foretold it (92.4 and 53.6 ps).

Views
-----

``make views`` inside the build wrote the hand-off views of A0 in about 15
minutes. The abstract and the three timing models are now committed under
``views/a0/`` with ``[[rebuilt]]`` entries in ``signoff/wfq_slice.toml``,
and ``signoff run --only rebuilt`` in the recording checkout found them
equal to the built ones (4 of 4 items). The arcs as ``make views`` printed
them:

::

    arc (ps)                            SS        TT        FF
    clock insertion, early           225.9     175.3     147.0
    clock insertion, late            332.0     264.9     227.2
    clk to gnt_valid rise            524.5     388.3     308.9
    clk to gnt_data[0] fall          436.7     326.7     263.7
    clk to rpl_valid rise            521.4     389.5     313.7
    evt_valid setup                  181.4      95.6      48.4
    evt_valid hold                   125.1     116.1     111.8
    deq_data[0] setup                -61.5     -72.0     -76.5
    rpl_ready hold                   146.0     120.8     108.3

The layout picture ``runs/final.png`` is run 24's routed block
(``flow/write_def.tcl`` and ``scripts/layout_picture.py``, as ``make
picture STAGE=final`` runs them).

B0 on this A0
-------------

B0 was built on run 24's routed A0 in a second checkout of 7b68600 whose
``build/`` held copies of run 24's final database, GDS, netlists and SPEF:
``make eco-b0 eco-b0-synth eco-design THREADS=4`` (about 20 minutes),
then ``make views`` for B0, ``signoff run signoff/wfq_slice_b0.toml
--record``, the XOR, the spare checks, scan shift and the four-state run
side by side. The build's own B0 part ran the same steps later in run
24's own folder. The ECO's own lines:

::

    [INFO FLW-1021] tie_turn: 11 spare cells bound
    [INFO FLW-1020] zero_length: u_tie_low.g_tie\[0\].u_tie left with its output open
    [INFO FLW-1021] zero_length: 20 spare cells bound
    [INFO FLW-1022] 55 nets changed, 25 of them had wires
    [INFO FLW-1025] 64136 nets held, 67 without wires left to the router
    [INFO FLW-1023] 0 routing violations after the ECO
    PASS tie_turn: 11 spare cells, budget 30
    PASS zero_length: 20 spare cells, budget 30

The tie-break's 11 spares come from the root group, the turn flop
``spare_root_sdfh_2`` among them, with 18.3 um of wire driven in all; the
flag's 20 come from groups 3 and 4, with 193.3 um. The layer XOR of B0's
GDS against A0's (``make eco-xor``) found no difference on the 17 layers
below M1; M1 to M6 and V1 to V5 differ (443 polygons on M2, 424 on M3),
and nothing from V6 up. Its failing forms (a moved cell, an added Active
shape, a cut file), the spare count's (32 cells for the flag) and the
spare list's (a moved spare) all failed as they must.

``eco-b0-timing`` read both blocks at SS with the flow's own extraction
of each (``flow/report_place.tcl``):

::

    A0: Clock core_clk: WNS 7.2 ps, TNS 0.0 ps, 0 failing setup endpoints, worst hold 30.8 ps
    A0: Through u_select/u_root (12 cells and nets): worst slack 139.3 ps
    B0: Clock core_clk: WNS 7.2 ps, TNS 0.0 ps, 0 failing setup endpoints, worst hold 30.8 ps
    B0: Through u_select/u_root (12 cells and nets): worst slack 64.6 ps

The tie-break takes 74.7 ps of the root's reserve; on run 22's A0, before
the root limits took the clock uncertainty, it had left -10.6 ps.

B0's sign-off on this layout (``--record``) passed slack (setup +7.2 ps at
func SS, hold +4.5 ps at FF, the same worst paths as A0's), electrical,
frozen (6 of 6: base layers, placement, clock tree, pins, outline,
ports), equiv and rtl against the resynthesized B0 netlist and the B0
RTL, gatesim, lvs, ir and power among others. The slack check failed only
on the pending row ``wfq_slice_b0:slack``, which nothing failed under any
more; the row is removed.

Two layout checks failed, both on wires that the ECO routed:

::

    FAIL  routing      5 of 7 items passed, 2246 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net109 and net8991 at 2.580 97.137 um
            fail rules/Corner_Spacing/M3: 7 in .../routing/violations.txt: _002649_ and net105 at 14.643 95.995 um, _006666_ and spare_root_tie at 127.071 49.278 um, _007187_ and net107 at 4.239 90.888 um and 4 more
    FAIL  drc          3 of 4 items passed, 1749 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (127.94, 68.11) in wfq_slice; stock blocks have none
    SIGNOFF FAIL wfq_slice_b0 (not signed off): 25 passed; failed: routing, drc, slack; not applicable: lock, antenna, rebuilt, levels, faults, record

net105, net107 and net109 are A0 nets that the flag now loads, and
``spare_root_tie`` is the root group's tie net. A KLayout XOR of the two
GDS files in a 3 um box round the DRC marker gives seven M3 polygons where
they differ, one of them at the marker (127.944 to 127.962, 68.045 to
68.104 um). The ECO's detailed route reported no violation. The cause was
not traced and the nets are not yet rerouted; both items are pending rows
with these figures.

The recorded run wrote B0's figures into ``runs/signoff.csv`` (setup
+7.192 ps, hold +4.498 ps, 70.90 mW, 412,257 um of wire, 64,817 cells in
B0's synthesis). They are the figures of this layout, which is not signed
off; a rerouted B0 is expected to stay within the record check's 2%.
