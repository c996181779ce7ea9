Clock tree on M4 to M6
======================

Run 13's routed tree missed the skew target (107.5 ps against 100 with
sign-off's SS SPEF), and record 15 traced that to one tree net's detour
around the tag banks. Run 16's tree, timed at SS with its global route's
parasitics, reads worse:

==========================  ===================  ==========  ===================  =============
database                    parasitics           skew (ps)   insertion, mean /    SRAM offset
                                                             latest (ps)          (ps)
==========================  ===================  ==========  ===================  =============
run 13, global route        placement estimate   82.6        394.5 / 427.2        42.5
run 13, global route        global route         120.4       364.0 / 431.8        52.5
run 13, routed              sign-off SS SPEF     107.5       328.6 / 387.6        45.6
run 16, global route        placement estimate   68.1        386.6 / 425.9        33.3
run 16, global route        global route         122.9       359.7 / 446.5        77.4
==========================  ===================  ==========  ===================  =============

On run 13's tree the global route reads 13 ps more skew than sign-off, with
the same earliest and latest flops, so run 16 would land near 110 ps.

Cause
-----

Two tree nets of run 16 cross the bank stack between x = 140.5 and 174 um,
and both were routed around it:

===============================  ==============  ========  ========================
net                              global route    span      wire delay, placement
                                 length (um)     (HPWL)    to global route (ps)
===============================  ==============  ========  ========================
``clknet_2_3_0_clk_regs``        184.7           66.5      14.8 to 45.0
``clknet_5_28__leaf_clk_regs``   149.3           59.7      19.0 to 27.6
===============================  ==============  ========  ========================

The SRAMs block M1 to M4, so over the banks M6 is the only horizontal
layer. The flow held the tree to M5 and M6, which put every horizontal run
of the tree on M6, and after the signals the rows over the banks had one
to three free M6 tracks per gcell. Routing the clock nets alone gave
straight routes (skew 71.2 ps), so guides, obstructions and pin access are
not the cause. Rerouting the tree after the signals had settled still
detoured (97.4 ps). M2 to M7 gave straight routes but put the tree on thin
layers (33 ps more insertion). M4 to M7 gave straight routes, 72.2 ps and
no M7 use.

Fix and trial
-------------

``flow/global_route.tcl`` now routes the tree on M4 to M6. M4 has the width
of M5 and 20.3 against 19.3 ohm/um, which is what the tree builder assumes.
Run 19 is the flow's global route stage (``do-5_1_grt``, 3 threads, repair
included) on run 16's clock tree database with that one line changed:

==========================================  ==================  ==================
global route stage                          run 16              run 19
==========================================  ==================  ==================
skew, global route parasitics               122.9 ps            72.0 ps
insertion, mean / latest                    359.7 / 446.5 ps    363.9 / 406.4 ps
SRAM offset                                 77.4 ps (bank 3)    40.9 ps (bank 3)
setup WNS before repair                     -108.6 ps           -62.0 ps
setup WNS after repair                      +0.1 ps             +0.4 ps
hold before repair, worst and total         -55.4, -1,226 ps    -19.8, -41.8 ps
hold endpoints, hold cells added            274, 51             106, 99
slew repair buffers                         73                  48
overflow                                    0                   0
wire length                                 526,234 um          523,035 um
design area                                 17,490 um2          17,464 um2
==========================================  ==================  ==================

``clknet_2_3_0_clk_regs`` came out at 103.2 um and ``clknet_5_28`` at
74.7 um.

What was not run
----------------

No detailed route and no sign-off extraction, so the routed skew is
unknown. M4 carries the SRAM pins in the channels, and whether the tree on
M4 routes cleanly there is not shown. Hold cells at global route rose from
51 to 99 although hold before repair was better, and the reason was not
found. An M6 adjustment of 0 over the SRAMs (31 overflows) and two ways of
routing the clock nets first (a crash in the router, and a guide read that
dropped every other net) were tried and dropped.
