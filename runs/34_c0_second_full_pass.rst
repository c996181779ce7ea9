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
