Record 49: one clean ``make signoff`` of the repaired RTL, release bars at every level
======================================================================================

Run 49 is ``make signoff THREADS=8`` from a fresh clone of 618e6bf, with an
empty HOME: the first clean run that holds C0's clock swaps (84eab0c). It
took 3 h 52 min: A0 to GDS in 1 h 48 min beside C0's stages to global route,
C0's detailed route alone in 40 min, then the three lists, each of which
runs ``signoff run`` with ``--release`` against the views and
``runs/signoff.csv`` committed from runs 47 and 48. Its log ends:

::

  SIGNOFF PASS wfq_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS wfq_slice_b0: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS wfq_slice_c0: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  signoff: 5 passed, 2 failed (revision-b0 revision-c0)

The two failed lists failed on one own check each, the drop-in check of
B0 and of C0 against A0, whose misses signoff/pending lists. Every other
own check passed, A0's list in full. Sign-off's ``rebuilt`` passed at each
level, so the views that the run built equal the committed ones.

The layouts repeat runs 47 and 48
---------------------------------

At the same thread count the flow repeated itself: A0's ``6_final.def``
and ``6_final.v`` equal run 47's, B0's ECO netlist equals run 47's (again
five routing rounds, spares tie_turn 11 and zero_length 20 of 30), and
C0's ``6_final.def`` and ``6_final.v`` equal run 48's, whose ECO stage
made the same six SLVT swaps. Only the GDS files differ in their bytes,
by the date stamp that streaming writes. Every figure below therefore
equals runs 47 and 48.

A0
--

- Sign-off with ``--release``: SIGNOFF PASS, 29 checks. Setup +3.3 ps at
  SS, hold +7.2 ps at FF, 72.955 mW at TT, cell area 9,888.7 um2, wire
  length 461,850 um, 34,958 timed endpoints; bench 141.72 grants/us on the
  workload and on backlogged flows alone in one bank, 94.39 on
  single-packet flows alone in one bank.
- Own checks, all passing: views, layout (utilization 48.6% and the
  longest chain of 458 flops as listed misses), floorplan, M7 reservation,
  LEF, scan timing, gate-level simulations, clock (insertion 319.1 to
  353.7 ps, skew 34.6 ps, SRAM clocks within 20.6 ps of the flop mean),
  each with its failing forms.

B0
--

- ECO on run 49's A0 in 1 h 3 min: spares tie_turn 11 and zero_length 20
  of 30, the route clean in five of its six rounds.
- Sign-off with ``--release``: SIGNOFF PASS, 30 checks, among them
  routing, drc, lvs, equiv (B0 against its RTL) and frozen. Setup +3.3 ps
  at SS, hold +7.2 ps at FF, 72.964 mW at TT; bench 141.72, 141.72 and
  94.42 grants/us.
- Layer XOR against run 49's A0: no difference below M1. Views, spare
  count and list, simulations, LEF and scan timing pass, each with its
  failing forms.
- Drop-in against A0 fails as listed in signoff/pending, with run 47's
  figures: port arcs beyond 10 ps on 46, 30 and 28 of 688 at SS, TT and
  FF, all on the dequeue interface (``deq_data[12]`` setup +112.4 ps at
  SS).

C0
--

- Sign-off with ``--release``: SIGNOFF PASS, 29 checks. Setup +0.7 ps at
  SS, hold +3.5 ps at FF, 64.08 mW at TT with 5.53 mW in the standard
  cells, cell area 9,252 um2; bench 141.72, 141.72 and 94.42 grants/us.
- ``make c0-check-clock``: insertion 298.2 to 383.0 ps, skew 84.9 ps, SRAM
  clocks within 32.4 ps of the flop mean.
- Gate checks, merge bench, layout, simulations, LEF and scan timing pass.
- Drop-in against A0 fails as listed in signoff/pending, with run 48's
  figures: ``clk`` 2.421 fF against 3.862 at SS, insertion early -11.5
  and late +29.4 ps at SS, port arcs beyond 10 ps on 594 of 688 at SS
  (``deq_data[12]`` setup +125.2 ps).

Release bars at ac0b1d2
-----------------------

ac0b1d2 adds record 49 and document changes to 618e6bf and no file that a
build step reads. In a clone of it whose ``build/`` links to run 49's,
``signoff run`` with ``--release`` and its own ``--out`` gave SIGNOFF PASS
at A0 (29 checks), B0 (30) and C0 (29). Three such runs side by side,
beside CI, ran out of the machine's 48 GB and the kernel stopped them.
Three again without CI: A0's ended, B0's and C0's were stopped, and then
ran one after the other. Run 49's lists, which start their sign-off runs
at different times, did not run out.

Still open
----------

The listed misses stand with these figures: synthesized utilization
(48.6% in A0, 47.9% in C0), the longest scan chain (458 flops against
420), and the drop-in port arcs of B0 and C0 (and C0's ``clk``
capacitance and insertion, design review B15).
