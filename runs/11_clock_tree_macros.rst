Clock tree across the tag banks
===============================

Run 05's tree missed all three clock targets, and the first guess was the
balance of gated against free branches. We rebuilt the tree alone (no
repair) from the placed database of commit db383e1 in scratch sessions,
and measured each try with ``scripts/check_clock.tcl`` and a breakdown of
arrivals by branch kind. With the stock settings:

::

    FAIL skew: 173.0 ps from u_select.leaf[57].tag[6]$_DFF_P_/CLK to spare_55_sdfh_1/CLK (limit 100)
    FAIL SRAM clocks: 10 SRAM clock pins, farthest from the mean flop arrival g_tag_bank[4].u_tag_bank.u_macro/clk by 153.6 ps (limit 60)

    free   3488 flops  p1 373.5  p50 393.4  p99 509.7  max 525.4 ps
    gated  3840 flops  p1 353.8  p50 370.7  p99 387.4  max 388.8 ps

Gated and free branches were within 25 ps of each other at the median. The
tail was one corner of the free tree: every late flop and both late SRAMs
sit in the east channel between tag bank pairs 4/5 and 6/7. Their leaf
buffers hang on one net driven from (135.8, 119.9), west of banks 2 to 5,
and the wire alone took up to 128 ps:

::

    WIRE 127.8 ps  sram_clkbuf_4 (177.2,165.2) from clkbuf_4_15__f_clk_regs (135.8,119.9) fanout 17
    WIRE 119.3 ps  clkbuf_leaf_101_clk_regs (188.4,143.6) from clkbuf_4_15__f_clk_regs (135.8,119.9) fanout 17

The tree builder, told about the macros, had moved that branch buffer off
the banks to the nearest free site on the wrong side of them. The banks
block M1 to M4 only, and the tree is routed on M5 and M6, so the flow now
builds the tree with ``-no_obstruction_aware`` (``flow/cts.mk``, commit
b1f1673). The branch buffer then sits at (179.7, 125.8) in the east channel.

=========================  ========================  ==========================
tree only                  stock                     no obstruction
=========================  ========================  ==========================
insertion, latest flop     525.4 ps                  427.2 ps
skew                       173.0 ps                  82.6 ps
SRAM clock from the mean   153.6 ps                  42.5 ps
=========================  ========================  ==========================

``-balance_levels`` and ``-distance_between_buffers 30`` were also tried.
The first is obsolete in this tree builder and changed nothing, and the
second added five levels and made the tail worse (insertion 699.9 ps, skew
218.1 ps).

The clock tree stage of the sign-off build at b1f1673 gave the same tree,
and the clock check passed on its database (``build/flow/cts.odb``) with
the figures above. Hold repair after it inserted 7,548 buffers (+3.2% of
area), against 4,113 in run 05, from a worst hold slack of -60.6 ps. Most
endpoints that the repair log names are scan inputs (``SI``). The tree is
not the cause: timed at FF on both trees before repair (flow SDC, scan
enable free, parasitics from placement), the scan inputs lack about the
same hold slack.

=========================================  ===========  ==============
scan inputs (7,328)                        stock tree   no obstruction
=========================================  ===========  ==============
hold slack below 0                         940          814
hold slack below the flow's 20 ps margin   5,169        5,061
sum of the shortfall to 20 ps              59.7 ns      56.0 ns
=========================================  ===========  ==============

About 3,000 of those inputs lie between 10 and 20 ps, so the flow's hold
margin, not the tree, sets most of the buffer count. Why run 05 needed
fewer buffers for the same shortfall has not been looked into.

A scratch build of the same flow with the hold margin at 10 ps
(``HOLD_SLACK_MARGIN=10`` on the command line) carried this to global
route:

=====================================  ============  ============
hold margin                            20 ps         10 ps
=====================================  ============  ============
hold buffers after the tree            7,548         2,844
hold buffers at global route           685           405
setup at global route (flow's view)    +0.2 ps       +0.1 ps
global route overflow                  0             0
=====================================  ============  ============

It was not routed or signed off. The flow keeps 20 ps until a routed run
shows how much of the margin sign-off's hold needs; run 10 ended at
+4.3 ps of hold with 20 ps in the flow.
