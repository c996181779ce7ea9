Hold repair at its causes
=========================

Run 13 put 8,309 hold buffers into the block (7,624 after the tree and 685
at global route, all ``BUFx2_ASAP7_75t_R``), about 11% of its routed cells,
and most of them sat on scan inputs (``SI``). We looked for the causes on
run 13's own databases and fixed three of them. This record covers the
scratch builds that judged the fixes up to the clock tree and global
route; run 15 is the sign-off build that carries them.

Chain order
-----------

The chains were stitched by location before the tree, so consecutive flops
often hang on different leaf buffers or clock gates, and the skew between
them lands on the ``SI`` hold check. ``scripts/scan_skew.tcl`` measured
every link of run 13's chains on its tree at FF (placement parasitics),
then regrouped the chains by leaf net in the same session, the way the flow
now does after the tree (``flow/scan_reorder.tcl``):

======================================================  ==========  =========
7,310 scan links on run 13's tree                        as built    regrouped
======================================================  ==========  =========
both flops on one leaf net                               2,776       5,976
capture clock later than launch by more than 5 ps        681         342
... by more than 10 ps                                   447         247
... by more than 20 ps                                   195         117
======================================================  ==========  =========

The worst link stays near 52 ps: a chain has to cross from one group to the
next somewhere, and a crossing from an ungated leaf to a gated subtree keeps
that skew.

Margin
------

``scripts/hold_slack.tcl`` read every endpoint's hold slack at FF as the
flow saw it at the end of run 13's global route (flow constraints, global
route parasitics), and ``scripts/hold_correlation.py`` set it against
sign-off's worst slack of both modes and three corners:

::

    15523 endpoints in both lists (23090 in the flow's, 15523 in sign-off's)
    flow slack under 40 ps: 8779 endpoints, sign-off minus flow: worst -18.2 ps, 0.1% -9.5, 1% -6.4, median -0.7
      SRAM inputs: 600 endpoints, sign-off minus flow: worst -18.2 ps, 0.1% -18.2, 1% -9.4, median 1.0
      flops: 8179 endpoints, sign-off minus flow: worst -12.2 ps, 0.1% -8.8, 1% -6.0, median -0.7
      scan inputs: 7074 endpoints, sign-off minus flow: worst -10.0 ps, 0.1% -8.8, 1% -6.1, median -0.8

The flow's margin is now 15 ps, and the SRAM clock pins get 10 ps more hold
uncertainty in the flow's constraints. The specification derives both
(Clocks, scan and power, Hold margin). Run 13's global-route report shows
why 20 ps cost so much: a scan link between two flops of one leaf reads
18.3 ps there, so even those went to repair.

Cells
-----

The hold repair of run 13 used ``BUFx2_ASAP7_75t_R`` alone. The kit's
delay cells (``HB1xp67`` to ``HB4xp67``) are barred by the platform's
dont-use pattern ``*xp*``, which is aimed at the weak x0p5 cells, and by
nothing else. ``flow/hold_cells.tcl`` lets the hold pass of each repair use
them, and keeps them from setup repair. A ``pin_access`` run on the tree
stage's database with 1,325 of them placed found access points for every
standard cell pin:

::

    #scanned instances     = 70037
    #unique  instances     = 604
    #stdCellPinNoAp        = 0
    #stdCellPinCnt         = 236282

Scratch builds
--------------

Both builds ran the flow of commit 8cd3f0f without its VDD strap and SRAM
clock buffer move, from synthesis, on 8 and 6 threads. The first used
``BUFx2`` for hold, the second ran the tree stage again with the delay
cells allowed.

==================================  ===========  ===========  ============
                                    run 13       regrouped,   and delay
                                                 15 ps        cells
==================================  ===========  ===========  ============
hold endpoints to repair, tree      5,866        1,361        1,361
hold cells after the tree           7,624        2,343        1,325
hold endpoints at global route      509          405          not run
hold cells after global route       8,309        3,065        not run
setup after repair at global route  +0.2 ps      +0.4 ps      not run
global route overflow               0            0            not run
tree stage time                     19 min       9 min        7 min
==================================  ===========  ===========  ============

The hold cells are counted in the databases (instances named ``hold*``).
The repair's own message (RSZ-0032) gave 7,548 for run 13's tree and 208
for the first build's global route, fewer than it placed.

All 1,325 delay cells were ``HB4xp67_ASAP7_75t_R`` (0.102 um\ :sup:`2`
each, against 0.073 for ``BUFx2``), so the tree stage's hold cells took
135 um\ :sup:`2` in place of 171.

What was not done here: neither scratch build was routed, and the delay
cells have not been through a detailed route before run 15.
