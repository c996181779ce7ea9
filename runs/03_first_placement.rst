First placement at 850 MHz
==========================

The first run of ``make place`` (8 threads) took the whole block through
synthesis, floorplan, scan swap, power grid, global placement, spares, scan
stitching, repair and detailed placement. The RTL was that of commit 0ef3171
with the changes that became eee7ada still in the working tree, and the flow
scripts were not yet committed, so this run cannot be repeated exactly; the
run recorded in ``04_placement_d5b12fd.rst`` replaces it.

What the flow printed (``flow/report_place.tcl``, SS corner, parasitics
estimated from placement, ideal clocks):

=================================  ========================================
item                               value
=================================  ========================================
synthesis                          65,228 standard cells
die                                220.104 x 169.290 um
core                               215.8 x 165.0 um (35,598 um2)
utilization (cells and macros)     46.0% at the floorplan
cells after placement              65,089 (SLVT 13.7%)
``func`` setup                     WNS -9.4 ps, TNS -45.3 ps, 5 endpoints
``func`` hold (ideal clocks)       +9.4 ps
``shift`` setup                    WNS +1,094 ps
through ``u_select/u_root``        +42.3 ps
into the winner registers          +176.6 ps
=================================  ========================================

Diagnosis
---------

The five failing endpoints were all in cycle 1 of the selection loop, from
the offset copy registers to the level-1 index registers, 9 ps short. That
is within the -59 ps that the issue allows, so no change was made for it.

The root path was the one that decided something. Its worst path ran from
the cycle-2 registers through the bypass-against-half compare, then through
the root compare in series, into ``win_group_next`` and from there into the
address pins of the eight tag banks, whose setup time is 50 ps. The root
kept 42 ps against the 100 ps that the plan asks of it.

Fix
---

Commit d5b12fd puts the three compares of cycle 3 side by side (bypass
against each half, and half against half) and lets ``wfq_select_root`` pick
the winner from their three decisions. In a stand-alone synthesis of
``wfq_select`` (SS, LVT, no wires) ``win_group_next`` then arrived at 577 ps
instead of 816 ps. The next placement measures what that gives.
