A0's power, the baseline for C0
===============================

Run 29 is ``make signoff THREADS=8`` in a fresh clone of 2bcd228 (release
1.0's build files) with an empty HOME and an empty ``build/``. It repeated
run 28's A0 sign-off: SIGNOFF PASS with the release bars, setup +7.2 ps,
hold +4.5 ps and 70.911 mW, with the same power groups to the microwatt.
C0's figures are set against the tables below.

Sign-off by group
-----------------

From ``build/signoff/wfq_slice/report.json``, TT, mode ``func``, the whole
workload run:

=======================  ========
group                    mW
=======================  ========
clock network            5.508
registers                4.050
other logic              2.827
standard cells           12.384
SRAMs (with budgets)     58.526
total                    70.911
=======================  ========

Sign-off by cell class
----------------------

Sign-off's instance table (``power/instances.tsv``) summed by class with
``scripts/power_classes.py``. The clock cells are those that
``scripts/clock_cells.tcl`` reaches from the ``clk`` port through buffers,
inverters and gates on the final database. The spare cells include the 128
spare scan flops, which sit on the leaf clocks.

::

    class                  count       mW   masters
    clock buffer             948    5.244   BUFx24_L 946, BUFx12f_SL 1, BUFx6f_SL 1
    clock dummy load         576    0.224   INVx2_L 142, BUFx4f_R 112, BUFx2_R 87
    clock gate               128    0.039   ICGx2_R 128
    flops                   7200    3.913   SDFHx1_L 7200
    hold cells              1510    0.006   HB4xp67_R 1509, BUFx2_R 1
    spare cells             2257    0.139   AO21x1_L 413, BUFx2_L 413, INVx1_L 413
    other logic            53298    2.819   NAND2x1_R 6541, INVx1_R 4609, OA211x2_R 4212
    standard cells        173830   12.384

Estimate at the clock tree stage
--------------------------------

``make power-estimate`` on run 29's clock tree database: the workload run
on that stage's netlist at zero delay (Verilator, cell models from Liberty,
activity written as SAIF, unknown values started at random as sign-off's
gate simulation does), then OpenROAD's power at TT with parasitics
estimated from the placement. Activity came from the simulation on 241,024
of 241,024 pins.

=======================  ==========  ==========  ===========
group (mW)               sign-off    estimate    difference
=======================  ==========  ==========  ===========
clock network            5.508       5.598       +0.090
registers                4.050       4.039       -0.011
other logic              2.827       2.645       -0.182
standard cells           12.384      12.282      -0.102
=======================  ==========  ==========  ===========

By class the estimate gives 948 clock buffers (946 BUFx24) 5.336 mW, 576
dummy loads 0.224, 128 gates 0.039, 7,328 flops (spare flops included)
4.039, 1,389 hold cells 0.005 and other logic 2.638 mW. The same estimate
on run 29's final database, still with placement parasitics, gives
12.288 mW, so the remaining 0.1 mW is the step from estimated to extracted
parasitics, which we take as the estimate's calibration. The first version
of the estimate started every unknown value at 0 and read 11.706 mW (other
logic 2.111 mW). The SRAM models drive unknown read data while disabled,
and sign-off's random start makes those bits toggle about six times as
often, which the estimate now does too.

Run times and B0
----------------

The whole run took 2 h 18 min 37 s with a peak of 27.0 GB (run 28: 4 h
46 min 32 s). A0 reached GDS in 5,592 s, against 13,193 s in run 28. Its
detailed route took 58 min 20 s with a peak of 26.3 GB (run 28: 2 h 36 min
30 s and 27.7 GB) and gave the same violation count after its first pass
(20,874). The same commit's files took less than half the time, so the
host, not the design, set run 28's time. A0's sign-off list took 1,076 s.

B0's list took 2,726 s and gave SIGNOFF PASS with the release bars
(``wfq_slice_b0``: 30 passed), with run 28's figures: setup +7.181 ps, hold
+4.498 ps, 70.904 mW. The ECO routed its 55 changed nets in 3 rounds with
the checker clean (FLW-1034), and its three router sessions peaked at 6.1,
5.2 and 7.0 GB. The committed LEF and Liberty of both revisions are
byte-equal to the ones this run built. Run 28's GDS were no longer at hand,
so no XOR against them was run.
