Runs
====

One row for each run that decided something. Timing is at SS with 5% derate
and 35 ps setup uncertainty; before the clock tree the clocks are ideal and
parasitics are estimated from placement. Hold is the worst hold slack in
``func``. Area is the design area that the flow reports (cells and macros).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
     - SLVT
   * - 02 first synthesis
     - eee7ada
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,098
     - 64,143
     - not counted
   * - 03 first placement
     - 0ef3171 and work in hand
     - detailed placement
     - -9.4
     - -45.3
     - +9.4
     - not routed
     - not routed
     - not recorded
     - 65,089
     - 13.7%
   * - 04 placement
     - 9e23057 (RTL d5b12fd)
     - detailed placement
     - +1.7
     - 0
     - +7.3
     - not routed
     - not routed
     - 16,777 (48%)
     - 62,272
     - 15.4%
   * - 05 clock tree and global route
     - 1b4c34e (RTL e000bd7)
     - global route
     - -1.3
     - -3.3
     - no hold miss
     - 0
     - not routed
     - 17,959 (51%)
     - 73,399
     - 13.4%
   * - CI global placement
     - 1420dec (RTL e000bd7)
     - global placement
     - -1.7
     - -3.1
     - +7.2
     - not routed
     - not routed
     - 16,037 synthesized (45.9%)
     - 62,487
     - 15.3%
   * - 07 root constraint
     - f0c856f (RTL e000bd7)
     - detailed placement
     - +17.0
     - 0
     - +7.5
     - not routed
     - not routed
     - not recorded
     - 62,532
     - 15.3%
   * - 08 root constraint, global route
     - f0c856f (RTL e000bd7)
     - global route
     - -1.5
     - -3.0
     - no hold miss
     - 0
     - not routed
     - 17,939 (51%)
     - 73,031
     - 13.4%
   * - 09/10 first full pass and sign-off
     - 1b4c34e (RTL e000bd7)
     - GDS, sign-off run
     - +9.8 (all corners)
     - 0
     - +4.3 (FF)
     - 0
     - 4 (router and sign-off)
     - 17,959 (51%)
     - 73,292
     - 13.4%
   * - 13 sign-off build from a clean checkout
     - b1f1673 (RTL e000bd7)
     - GDS, sign-off run
     - +14.2 (all corners)
     - 0
     - +12.8 (FF)
     - 0
     - 0
     - 17,909 (51%)
     - 72,584
     - 13.7%
   * - 14 chains by clock group, 15 ps hold margin (scratch)
     - 8cd3f0f without the strap and buffer move
     - global route
     - -1.3
     - -4.1
     - no hold miss
     - 0
     - not routed
     - 17,554 (50%)
     - not counted
     - not counted
   * - 15 SRAM clock buffers at their branch buffer
     - 183602d
     - global route, stopped
     - -31.1
     - -55.0
     - -84.2 at tag bank 3 (flow's view)
     - 0
     - not routed
     - not recorded
     - not counted
     - not counted
   * - 16 hold repair at its causes
     - 24f3d7c (RTL e000bd7)
     - detailed route (stopped at landing)
     - -1.5 at global route
     - -5.1 at global route
     - no hold miss at global route
     - 0
     - 39 after the fourth pass
     - 17,490 (50%)
     - 66,042
     - 15.0%
   * - 18 clean sign-off build of the hold repair flow
     - f74df9d
     - GDS, sign-off (SIGNOFF PASS with --record)
     - +5.2 at sign-off
     - 0
     - +6.4 at sign-off (FF)
     - 0
     - 0 after 7 passes
     - 17,490 (50%)
     - 66,042
     - 15.0%
   * - 19 clock tree on M4 to M6, from run 16's tree
     - f74df9d and one line (7d28373)
     - global route
     - +0.4 after repair
     - not recorded
     - no hold miss after repair
     - 0
     - not routed
     - 17,464 (50%)
     - not counted
     - not counted
   * - 20 root select rebuilt at the floorplan
     - c3139cb (work in hand)
     - placement
     - -16.9
     - -126.6
     - not timed
     - not routed
     - not routed
     - 16,037 synthesized (45.9%)
     - not counted
     - not counted
   * - 21 root select and clock layers
     - 7d28373 and c3139cb
     - global route
     - -9.3 (stage report -2.8)
     - not recorded
     - +32.9
     - 0
     - not routed
     - 17,489 (50%)
     - 66,262
     - not counted
   * - 22 clean sign-off build, tree on M4 to M6
     - 460be32
     - GDS, sign-off (FAIL: slack, electrical)
     - -13.3 (sign-off, SS)
     - -48.9
     - +3.8 (sign-off, FF)
     - 0
     - 0
     - 8,899.6 cells (sign-off)
     - 65,908
     - 14.9%
   * - 23 root reserve less the uncertainty
     - 1e1ce58 (work in hand)
     - global route
     - -0.4
     - -0.7
     - +36.9
     - 0
     - not routed
     - 17,455 (50%)
     - 65,810
     - 14.9%
   * - 24 clean sign-off build of the closing flow
     - 7b68600
     - GDS, sign-off (PASS)
     - +7.2 (sign-off, SS)
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0
     - 8,898.9 cells (sign-off)
     - 65,810
     - 14.9%
   * - 26 clean sign-off build of both revisions
     - 2469150
     - GDS and B0 ECO, sign-off (A0 PASS; B0 failed rebuilt only)
     - +7.2 (sign-off, SS; B0 +7.18)
     - 0
     - +4.5 (sign-off, FF; B0 +4.50)
     - 0
     - 0 (both)
     - 8,898.9 cells (sign-off)
     - 65,810
     - 14.9%
   * - 27 release sign-off on run 26's build
     - afa1097
     - sign-off of both (both PASS, release bars)
     - +7.2 (sign-off, SS)
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0 (both)
     - 8,898.9 cells (sign-off)
     - 65,810
     - 14.9%
   * - 28 fully clean sign-off build of both revisions
     - 7a37952 (afa1097's build files)
     - GDS and B0 ECO, sign-off (both PASS, release bars)
     - +7.2 (sign-off, SS; B0 +7.18)
     - 0
     - +4.5 (sign-off, FF; B0 +4.50)
     - 0
     - 0 (both)
     - 8,898.9 cells (sign-off)
     - 65,810
     - 14.9%
   * - 29 clean sign-off build of both revisions, C0's baseline
     - 2bcd228 (afa1097's build files)
     - GDS and B0 ECO, sign-off (both PASS, release bars)
     - +7.2 (sign-off, SS; B0 +7.18)
     - 0
     - +4.5 (sign-off, FF; B0 +4.50)
     - 0
     - 0 (both)
     - 8,898.9 cells (sign-off)
     - 65,810
     - 14.9%
   * - 30 C0's first clock tree
     - b29ff05 (RTL 7556870)
     - clock tree, power estimate 4.778 mW in the cells
     - -48.3 (after the tree; placed -69.7)
     - -319.9
     - n/a
     - n/a
     - n/a
     - n/a
     - 60,732 (placed)
     - 14.2% (placed)
   * - 31 C0's first full pass
     - 5367dac (RTL 7556870)
     - GDS, sign-off (FAIL: slack, clocks, rebuilt, record); cells 4.914 mW
     - -27.3 (sign-off, SS)
     - -42.6
     - +7.2 (sign-off, FF)
     - 0
     - 0
     - 8,453.6 cells (sign-off)
     - 63,020
     - 13.8%
   * - 32 C0 with cycle 3 on the free clock and the reworked tree
     - 7c2bece
     - global route, estimate 4.926 mW in the cells; detailed route stopped (skew 125.6 ps)
     - +0.04 (flow, global route)
     - 0
     - +15.0 (flow, global route)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - 33 C0 with the SRAM buffers of 08227f3
     - 4cba49c
     - global route; skew 84.5 ps at SS, 13 SRAM clock pins over 60 ps at TT
     - +1.0 (flow, global route)
     - 0
     - +15.0 (flow, global route)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a

   * - 34 C0 with two-stage SRAM clocks and 20-flop leaf slices
     - 9a361a7
     - GDS, sign-off PASS once the views were committed (bfe400f); cells 5.114 mW
     - +1.0 (sign-off, SS)
     - 0
     - +7.8 (sign-off, FF)
     - 0
     - 0
     - 8,246.9 cells (sign-off)
     - 61,104
     - 16.3%

   * - 35 release 1.1, C0 (``make c0-signoff``)
     - bfe400f
     - GDS, SIGNOFF PASS with --release, 1 h 28 min; own checks 8 of 9 (drop-in insertion listed)
     - +1.0 (sign-off, SS)
     - 0
     - +7.8 (sign-off, FF)
     - 0
     - 0
     - 8,246.9 cells (sign-off)
     - 61,104
     - 16.3%
   * - 36 release 1.1, A0 and B0 (``make signoff-a0b0``)
     - bfe400f
     - GDS, SIGNOFF PASS with --release at both, 2 h 8 min; own checks 10 of 10 and 8 of 8
     - +7.2 (sign-off, SS)
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0
     - 8,898.9 cells (sign-off)
     - n/a
     - n/a

   * - 37 route cost: C0's first detailed route pass
     - 9a361a7 (script 18c9856)
     - first pass of the detailed route, 19,193 markers, 13,836 on M2
     - n/a
     - n/a
     - n/a
     - 0
     - 19,193 (first pass)
     - n/a
     - n/a
     - n/a

   * - 38 release 1.2 (``make signoff``)
     - 20f39cd
     - A0 and B0: GDS, SIGNOFF PASS with --release at both, own checks 10 of 10 and 9 of 10 (B0's port arcs listed); C0: detailed route killed by the memory limit, 2 h 10 min in all
     - +7.2 (sign-off, SS)
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0
     - 8,898.9 cells (sign-off)
     - n/a
     - n/a
   * - 39 release 1.2, C0 (``make c0-signoff`` in run 38's checkout)
     - 20f39cd
     - GDS, SIGNOFF PASS with --release, 1 h 7 min from the global route; own checks 9 of 10 (drop-in insertion and port arcs listed)
     - +1.0 (sign-off, SS)
     - 0
     - +7.8 (sign-off, FF)
     - 0
     - 0
     - 8,246.9 cells (sign-off)
     - n/a
     - 16.3%
   * - 40 route cost: C0 with padded scan flops, OA211x2 and AO221x1
     - 20f39cd and a trial setting
     - first pass of the detailed route, 18,844 markers (19,193 in 37), 23.7 GB; not adopted
     - -1.0 (global route)
     - -1.0
     - +15.0 (global route, margin 15)
     - 0
     - 18,844 (first pass)
     - n/a
     - n/a
     - n/a
   * - 41 bank sequencer repair (``make signoff``)
     - 89c57d0
     - A0 stopped at the floorplan (utilization 49.6%, FLW-0904), C0 in synthesis (Yosys read of ``busy`` before its declaration)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,302.6 (synthesis, cells and macros)
     - n/a
     - n/a
   * - 42 bank sequencer repair (``make signoff``, run 41's checkout)
     - e2b44cb
     - A0 stopped at the floorplan's root rebuild (FLW-0906), C0 stopped with it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,302.6 (synthesis, cells and macros)
     - n/a
     - n/a
   * - 43 kept root buffer (``make synth floorplan c0-synth c0-floorplan``)
     - d7e36ce
     - floorplan of A0 (48.6%) and C0 (47.9%); function checks of A0, B0 and C0 on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,960.4 (A0 synthesis, cells and macros)
     - n/a
     - n/a
   * - 44 repaired RTL (``make signoff``)
     - d7e36ce
     - A0: GDS, SIGNOFF FAIL on the committed models and record alone, then SIGNOFF PASS with --record and with --release (75efa63); B0: ECO route stopped on one M2 short; C0: GDS, SIGNOFF FAIL (setup, hold, clock slew, models, record); 2 h 54 min
     - +4.4 (A0 sign-off, SS); -24.4 (C0)
     - 0 (A0); -46.3 (C0)
     - +4.0 (A0 sign-off, FF); -2.0 (C0, SS)
     - 0
     - 0
     - 9,868.6 cells (A0 sign-off)
     - 70,519 (A0 synthesis)
     - 12.6% (A0)
   * - 45 B0 route and C0 trials on run 44's databases (``make eco-b0``, ``scripts/signoff.sh b0``, ``flow/eco.tcl``, ``make c0-cts``)
     - 2b006ff, e9601d0
     - B0: ECO routed clean in 3 rounds, SIGNOFF FAIL on setup (and the models and record); C0's ECO stage on run 44's route; C0 to its clock tree
     - -20.9 (B0 sign-off, SS); +0.4 (C0 ECO stage); -17.6 (C0 global placement)
     - -55.5 (B0)
     - +4.0 (B0, FF); +5.0 (C0 ECO stage)
     - 0
     - 0 (B0 sign-off)
     - n/a
     - n/a
     - n/a
   * - 46 closure changes (``make signoff``), cut off after 3 h 13 min
     - fbe177c
     - A0: GDS, SIGNOFF FAIL on slew (328.2 ps at FF on one net) and the models; C0: GDS, SIGNOFF FAIL on clock slew (73.6 ps at TT, one pin) and the models, slack passed; B0: ECO in its fourth routing round when the machine stopped
     - +0.8 (A0 ECO stage); +1.4 (C0 ECO stage)
     - n/a
     - n/a
     - 0
     - 0 (detailed routing, A0 and C0)
     - n/a
     - n/a
     - n/a
   * - 47 closure changes (``make signoff``, fresh clone)
     - e4bb4ad
     - A0 and B0: GDS, SIGNOFF FAIL on the committed models (and B0's record) alone, then SIGNOFF PASS with --record (their --release runs at 999afc6 did not end); B0's ECO routed clean in 5 rounds; C0: GDS, SIGNOFF FAIL on the models, record and a stale pending row, clock skew 121.5 ps (``c0-check-clock``); 3 h 48 min
     - +3.3 (A0 and B0 sign-off, SS)
     - 0
     - +7.2 (A0 and B0, FF)
     - 0
     - 0
     - 9,888.7 cells (A0 sign-off)
     - 70,519 (A0 synthesis)
     - 12.5% (A0)
   * - 48 C0's clock swaps (``make c0-final``, ``scripts/signoff.sh c0`` in run 47's build)
     - 84eab0c, 999afc6
     - C0: six SLVT swaps in the routed ECO stage, skew 84.9 ps; SIGNOFF PASS with --release
     - +0.7 (C0 sign-off, SS)
     - 0
     - +3.5 (C0, FF)
     - 0
     - 0
     - 9,252.0 cells (C0 sign-off)
     - 66,486 (C0 synthesis)
     - 13.6% (C0)
   * - 49 clean release run (``make signoff``, fresh clone)
     - 618e6bf
     - A0, B0 and C0: GDS equal to runs 47 and 48 but for the stream date, SIGNOFF PASS with --release at every level; own checks pass but for the listed drop-in misses of B0 and C0; 3 h 52 min
     - +3.3 (A0 and B0), +0.7 (C0), SS
     - 0
     - +7.2 (A0 and B0), +3.5 (C0), FF
     - 0
     - 0
     - 9,888.7 (A0), 9,252.0 (C0) cells
     - 70,519 (A0), 66,486 (C0) synthesis
     - 12.5% (A0), 13.6% (C0)

``runs/signoff.csv`` holds the main figures of the last recorded sign-off
run. It is written by ``signoff run signoff/wfq_slice.toml --record`` (run 24's
layout), not by hand.
