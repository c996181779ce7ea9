C0's first full pass
====================

Run 31 is ``make c0-final THREADS=8`` in a fresh clone of 5367dac with an
empty HOME and build: C0's RTL of 7556870 and the first planned tree of
run 30, taken to GDS. The sign-off command (without the release bars) and
C0's own checks then ran on that build with the scripts of d9894d9, which
change no flow file, so the layout is 5367dac's.

.. image:: c0_final.png

C0's routed block (``make picture STAGE=final BUILD=build/c0/flow``),
coloured as A0's in the README. The flops of each unit sit where A0's do.

The flow
--------

C0 reached GDS in 1 h 4 min 56 s with a peak of 25.7 GB. Global route had
no overflow and repaired setup to +0.6 ps at SS. The detailed route took
34 min (2,054 s) with a peak of 25.1 GB, and its passes left 19,814, 2,600,
1,728, 48, 3, 3 and 0 violations, against A0's 20,874 after the first pass
(run 29). The ECO stage read the routed block at -15.2 ps setup, -2.8 ps
hold and 44 slew violations with its own extraction, and seven threshold
swaps left +0.7 ps and no slew violation.

==========================  ===========  ===========
stage                       elapsed (s)  peak (GB)
==========================  ===========  ===========
synthesis                   276          0.8
floorplan                   84           1.0
global placement            208          1.7
placement                   175          1.4
clock tree                  194          1.9
global route                493          2.8
detailed route              2,054        25.1
fill and final report       259          3.1
==========================  ===========  ===========

Sign-off
--------

``signoff run signoff/wfq_slice_c0.toml`` gave SIGNOFF FAIL with 25
checks passed. Both goals are met: the standard cells take 4.914 mW
against 9.3, and the block 63.455 mW against 70.9. Four checks fail:

::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.027325 ns (at least 0), u_select.bypass_key[0]$_DFF_P_/QN to g_tag_bank[1].u_tag_bank.u_macro/addr_in[7]; 2 of 15659 endpoints miss
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 82.674 ps (at most 60), u_bank_seq.winner_part[0].word[5]$_DFF_P_/CLK; 33 of 7334 pins over
    ERROR rebuilt      there is no file views/c0/wfq_slice.lef
    ERROR record       runs/signoff.csv has no row for wfq_slice_c0

The setup miss is the loop's cycle 3 from the bypass register through the
root to a tag bank address, which the second review found at the clock
tree stage (D1). The slew misses are the spread gate groups of D4. The
views are not committed while C0's layout changes, and the record waits for
the release run. Every other check passed, among them equiv and rtl 6 of 6,
lvs, drc, routing, gatesim 24 of 24, mutants, coverage, ir and power. Hold
is +7.2 ps at FF (A0: +4.5 ps), skew 75.9 ps by sign-off's measure.

=======================  ==============  ==============  ==========
group (mW, TT)           A0 (run 29)     C0 (run 31)     C0 estimate (run 30)
=======================  ==============  ==============  ==========
clock network            5.508           1.557           1.598
registers                4.050           1.104           1.100
other logic              2.827           2.254           2.079
standard cells           12.384          4.914           4.778
SRAMs (with budgets)     58.526          58.541
total                    70.911          63.455
=======================  ==============  ==============  ==========

By class (``scripts/power_classes.py`` on sign-off's instance table):

::

    class                  count       mW   masters
    clock buffer             307    1.293   BUFx8_L 273, BUFx12_L 20, BUFx16f_L 11
    clock dummy load          57    0.125   BUFx4_L 20, CKINVDCx20_SL 5, INVx3_R 3
    clock gate               251    0.139   ICGx5_R 206, ICGx4_R 23, ICGx2_R 22
    flops                   7206    0.966   SDFHx1_L 7206
    hold cells              1799    0.014   HB4xp67_R 1799
    spare cells             2237    0.140   INVx1_L 409, BUFx2_L 409, AO21x1_L 409
    other logic            51270    2.238   NAND2x1_R 5777, INVx1_R 4853, OA211x2_R 3979
    standard cells        171652    4.914

The step from run 30's estimate to sign-off was +0.14 mW, against +0.10 mW
in A0, so the estimate's calibration holds.

Own checks
----------

The layout check passed all 13 items (45.75% utilization, pins, macros,
routing layers, M7, 18 chains of at most 409 flops, spares 2.39% within
16.9 um, SLVT 13.8%, supplies). Scan shift passed through all 18 chains,
the four-state run kept every control output known, the abstract's M7
check passed, C0's gate checks passed 12 of 12 runs, and the port checks
found every port within 0.0049 ps and no path to or from an SRAM. Each
failing form failed as it must. Two checks fail:

::

    FAIL SRAM clocks: 10 SRAM clock pins, farthest from the mean flop arrival g_tag_bank[6].u_tag_bank.u_macro/clk by 60.3 ps (limit 60)
    FAIL SS clk capacitance: 5.510 fF against 2.360 (+3.149, limit 0.5)
    FAIL SS insertion: early 201.9 ps against 225.9 (-24.0), late 305.9 ps against 332.0 (-26.1), limit 10 ps

``make c0-check-clock`` also gave skew 79.3 ps and insertion 277.9 to
357.2 ps (A0: 92.1 ps and 379.7 ps). The drop-in check passed every LEF
item, so the outline, pins, supply straps and M7 reservation are A0's. The
``clk`` pin is 3.1 to 3.4 fF heavier at every corner, from the port
buffer's size and place (D2), and the insertion is 24 to 30 ps earlier at
every corner. At the clock tree stage the second review had read C0 later
than A0 at SS and earlier at FF (D3). Routed, the offset is nearly the same
at the three corners, so a delay at the root may close most of it.

Not run: the release bars, the committed C0 views, and the route cost study
of A0's first pass, whose trial was stopped by the memory limit while
C0's sign-off ran beside it.
