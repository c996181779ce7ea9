C0's second full pass
=====================

Run 33 left C0 at global route with three SRAM clock pins at up to 94.4 ps
of slew at TT and ten grant count flops at 64.2 ps, against sign-off's
60 ps. Trials 5 and 6 fixed both at the clock tree and global route
stages in ``build/c0/flow`` (``make c0-grt THREADS=8``, ``make
c0-clock-report``, ``make c0-power-estimate``), starting from run 33's
placement, whose inputs are unchanged. 9a361a7 holds the result, and run
34 took it to GDS and sign-off.

Causes and fixes
----------------

* SRAM clock pins. Each SRAM has its own buffer on the net of the nearest
  clock gate. Where that gate stood 37.7 to 46.8 um away, the buffer beside
  the gate drove the wire and the 25 fF pin alone: a BUFx16f read 90.4 ps
  at SS at global route, so size does not help where the wire is the load.
  An SRAM more than 20 um from its gate now gets two buffers, a BUFx4 or
  BUFx6f beside the gate that keeps the wire off the gate-level net, and a
  BUFx8 or BUFx12 beside the pin. Six SRAMs took two stages, and every
  SRAM clock lands within 18.6 ps of the flop mean by the placement
  estimate.
* Leaf nets of 30 to 36 flops. Placement reads them at 30 to 37 ps at TT
  and global route at 45 to 64 ps: the 32 grant count flops, 11 by 8 um,
  read 64.2 ps behind a BUFx8 whose output was at 32 ps. A leaf buffer now
  drives at most 20 flops, so the 30-flop groups take two slices. The
  leaf buffers went from 260 to 438.

Trials
------

Figures from ``c0/clock_report.tcl`` on the global route database, setup
from the flow's own report at global route.

=====  ==========  ===========  ==========  ========  =============  ========
trial  pins > 60   worst slew   SRAM        skew SS   setup (flow)   overflow
       ps at TT    TT (ps)      offset SS   (ps)      (ps)
=====  ==========  ===========  ==========  ========  =============  ========
33     13          94.4         27.4        84.5      +1.0           0
5      10          64.2         22.7        80.0      -4.9           0
6      0           54.4         21.9        80.1      +0.3           0
=====  ==========  ===========  ==========  ========  =============  ========

Trial 5 had the two-stage SRAM buffers and trial 6 the 20-flop slices as
well. Trial 6's worst pin is ``u_bank_seq.scrub_flags[14]`` at 54.4 ps, behind
a BUFx16f under an ICGx2, which keeps one buffer. ``make
c0-power-estimate`` on trial 6's global route read 4.990 mW in the cells
(clock buffers 540 at 1.453 mW, clock gates 0.132, flops 1.210, other
logic 2.064) and 63.206 mW in all, against 4.926 and 63.142 for run 32:
the 178 extra leaf buffers cost about 0.06 mW.

Insertion against A0
--------------------

Against A0's global route of run 29, by the same script, trial 6's
earliest and latest flop arrivals are:

======  =================  =================  ============
corner  A0 early/late      C0 early/late      difference
======  =================  =================  ============
SS      321.8 / 414.2      335.7 / 415.8      +13.9 / +1.6
TT      243.4 / 322.8      245.3 / 304.5      +1.9 / -18.3
FF      199.8 / 272.0      195.1 / 242.6      -4.7 / -29.4
======  =================  =================  ============

A0's latest flop at every corner is a spare flop, ``spare_55_sdfh_1``,
at the end of a long leaf, and its spread from earliest to latest is 79.4
ps at TT against C0's 59.2. With the spread 20 ps narrower, early and late
cannot both come within 10 ps of A0's at TT, whatever the root adds. The
means differ by +7.7, -6.1 and -14.0 ps at SS, TT and FF: C0's gates and
small buffers scale more with the corner than A0's wire-loaded BUFx24
tree.

Run 34
------

Run 34 is ``make c0-signoff THREADS=8`` with ``SIGNOFF_FLAGS=`` (no
release bars) in a fresh clone of 9a361a7, with an empty HOME. Its
``build/c0`` started with trial 6's stages up to global route, whose input
stamps equal 9a361a7's, so make redid none of them: the run routed, took
the block to GDS, built its views and ran the sign-off command and C0's
own checks.

.. image:: c0_final.png

C0's routed block (``make picture STAGE=final BUILD=build/c0/flow``),
coloured as A0's in the README.

==========================  ===========  ===========
stage                       elapsed (s)  peak (GB)
==========================  ===========  ===========
clock tree (trial 6)        387          1.9
global route (trial 6)      342          2.8
detailed route              1,769        24.8
route, ECO, fill, report    2,357        25.4
==========================  ===========  ===========

The detailed route's passes left 19,193, 2,403, 1,521, 44, 9, 8, 8 and 0
violations. The ECO stage read -6.2 ps of setup and +6.6 ps of hold
with its own extraction, and its threshold swaps left +1.0 ps.

The sign-off command passed every check but ``rebuilt`` and ``record``,
which were open since the views were not committed, and ``slack`` and
``clocks``, which failed only because their pending rows no longer had
anything under them:

::

    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row wfq_slice_c0:slack: remove the row
    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row wfq_slice_c0:clocks: remove the row
    SIGNOFF FAIL wfq_slice_c0 (not signed off): 25 passed; failed: slack, clocks; open: rebuilt, record

With the built LEF and Liberty copied to ``views/c0``, the pending rows of
C0's sign-off removed, ``signoff run signoff/wfq_slice_c0.toml --record``
on the same build gave ``SIGNOFF PASS wfq_slice_c0: 28 passed``, with
``rebuilt`` 4 of 4 and the record written (bfe400f commits both).

* Setup +1.0 ps at SS, ``u_select.win_flow[8]`` to
  ``u_bank_seq.merge_tag[11]``; hold +7.8 ps at FF, a scan link from
  ``u_grant.reply_entry[3].high[9]`` into ``spare_6_sdfh_1``.
* Clock-pin slew 56.4 ps at TT at worst (``u_bank_seq.scrub_flags[14]``),
  none over 60; port skew 26.2 ps at SS against 58.8.
* ``cell_power_mw`` 5.114 (goal 9.3), ``power_mw`` 63.662 (goal 70.9).

=======================  ==============  ==============  ==============
group (mW, TT)           A0 (run 29)     C0 (run 31)     C0 (run 34)
=======================  ==============  ==============  ==============
clock network            5.508           1.557           1.667
registers                4.050           1.104           1.212
other logic              2.827           2.254           2.235
standard cells           12.384          4.914           5.114
SRAMs (with budgets)     58.526          58.541          58.548
total                    70.911          63.455          63.662
=======================  ==============  ==============  ==============

By class (``scripts/power_classes.py`` on sign-off's instance table and
``scripts/clock_cells.tcl`` on the routed database):

::

    class                  count       mW   masters
    clock buffer             540    1.414   BUFx8_L 501, BUFx12_L 12, BUFx16f_SL 9
    clock dummy load          56    0.121   BUFx4_L 21, CKINVDCx20_SL 5, INVx6_R 4
    clock gate               246    0.132   ICGx5_R 203, ICGx4_R 22, ICGx2_R 21
    flops                   7206    1.074   SDFHx1_L 7205, SDFHx1_SL 1
    hold cells              1097    0.005   HB4xp67_R 1096, BUFx2_R 1
    spare cells             2182    0.140   AO21x1_L 398, BUFx2_L 398, INVx1_L 398
    other logic            49884    2.228   NAND2x1_R 5835, INVx1_R 4874, OA211x2_R 3905
    standard cells        169501    5.114

The estimate at trial 6's global route (4.990 mW) was 0.12 mW under
sign-off.

Own checks
----------

``make c0-signoff`` ran C0's own checks beside and after the sign-off
command: ``c0: 7 passed, 2 failed (c0-signoff c0-dropin)``, the first for
the pending rows above. The layout check passed all 13 items (45.30%
utilization, 18 chains of at most 409 flops, spares 2.40% within 16.9 um,
SLVT 16.3%), the gate checks 12 of 12 runs, and scan shift through all
chains, the four-state run and the abstract's M7 check passed,
each failing form failed as it must, and ``make c0-check-clock`` with
sign-off's SS parasitics gave insertion 288.7 to 378.2 ps, skew 89.6 ps
and the SRAM clocks within 18.7 ps of the flop mean. ``make port-checks
PORT_REVISION=c0`` on the same views found every port within 0.0044 ps of
the committed constraints in both modes and corners, and no path between a
port and an SRAM.

The drop-in check passed every LEF item and the ``clk`` pin at every
corner, and failed the late insertion at TT and FF:

::

    PASS SS clk capacitance: 2.380 fF against 2.360 (+0.020, limit 0.5)
    PASS SS insertion: early 224.0 ps against 225.9 (-1.9), late 325.2 ps against 332.0 (-6.8), limit 10 ps
    FAIL TT insertion: early 168.5 ps against 175.3 (-6.7), late 241.1 ps against 264.9 (-23.8), limit 10 ps
    FAIL FF insertion: early 137.7 ps against 147.0 (-9.3), late 198.1 ps against 227.2 (-29.1), limit 10 ps

The late figure is the latest register. A0's is a spare flop at the end of
a long leaf (see above), whose wire delay hardly scales with the corner,
and C0 has no such outlier. A delay at the root that brought FF's late
figure within 10 ps (19.1 ps or more) would put SS's early figure 17 ps
late, so the miss stays in signoff/pending and the integration notes tell
the top level to rebalance its tree against C0's models.
