Record 47: the repaired RTL laid out again, with C0's clock swaps (run 48)
==========================================================================

Run 47 is ``make signoff THREADS=8`` from a fresh clone of e4bb4ad, with an
empty HOME: 3 h 48 min, A0 to GDS in 1 h 41 min beside C0's stages to
global route, C0's detailed route alone in 35 min, then the three lists.
Run 48 is C0's routed ECO stage with the clock swaps of 84eab0c and C0's
list (``scripts/signoff.sh c0``) in a clone of 84eab0c and then 999afc6,
into which run 47's C0 build was copied: make redid only C0's ECO stage and
GDS, whose input stamp alone had changed. The views and ``runs/signoff.csv`` of these layouts were then committed
(``signoff run ... --record`` on each, own ``--out``).

A0
--

- Global route: the second slew repair, at 20% below each limit, split 31
  nets with 59 buffers and left no pin over the limit.
- Detailed routing: 0 violations. The routed ECO stage read setup -11.8 ps,
  hold +7.2 ps and no slew or capacitance violation; two threshold swaps
  left setup at +3.3 ps.
- Sign-off (run 47's list, committed views of run 44): SIGNOFF FAIL on
  ``rebuilt`` alone, 28 checks passed. Setup +3.3 ps at SS
  (``u_bank_seq.scrub_address[4]`` to ``fetch_increment[1]``), hold
  +7.2 ps at FF, worst slew 304 ps at FF against 320 (run 46: 328.2), clock
  slew 21.5 ps at TT, IR drop 1.52% on VDD, 72.95 mW at TT, cell area
  9,888.7 um2.
- ``--record`` with run 47's views: SIGNOFF PASS, 28 checks.
- Own checks, all passing: layout (utilization 48.6% and the longest chain
  of 458 flops as listed misses, SLVT 12.5%, spare area 2.31%), floorplan,
  M7 reservation, LEF, scan timing and port checks, scan shift and
  four-state simulations, clock (insertion 319.1 to 353.7 ps, skew 34.6 ps,
  SRAM clocks within 20.6 ps of the flop mean, 128 gates), each with its
  failing forms.

B0
--

- ECO on run 47's A0: the spare budgets pass (tie_turn 11 and zero_length
  20 spare cells of 30). The route took five rounds: 8, 8, 6, 1 and 0
  faults on the ECO's nets, 6 held nets routed again, 55 changed nets. Four
  rounds, the limit of fbe177c, would have stopped it. 1 h 9 min.
- Sign-off (run 47's list): SIGNOFF FAIL on ``rebuilt`` and ``record``
  alone, 28 checks passed, among them routing, drc, lvs, equiv (B0 against
  its RTL) and frozen. Setup +3.3 ps at SS, hold +7.2 ps at FF, the same
  paths as A0's: the tie-break now has its slack, with ``key_equal`` held
  to 555 ps by A0's flow constraints.
- ``--record`` with run 47's views: SIGNOFF PASS, 29 checks.
- Layer XOR against run 47's A0: no difference below M1. Spare count and
  list, scan shift and four-state simulations, LEF and scan timing pass,
  each with its failing forms.
- Drop-in against run 47's A0 (after its views were committed):
  abstract, pins, straps, ``clk`` capacitance and insertion equal; port
  arcs beyond 10 ps on 46, 30 and 28 of 688 at SS, TT and FF, all on the
  dequeue interface (``deq_data[12]`` setup +112.4 ps at SS), where the
  zero-length flag reads the packet length. Listed in signoff/pending.

C0 in run 47
------------

- The tree stage's halved slices: 512 leaf buffers under the gates.
- Global route's second slew repair split 33 nets with 63 buffers.
- Detailed routing: 0 violations. The routed ECO stage read setup
  -30.5 ps and hold +3.5 ps; 11 swaps left setup at +0.4 ps.
- Sign-off: slack and clock slew passed, so the pending row of the clock
  check failed ("nothing fails under the pending row"); ``rebuilt`` and
  ``record`` failed on release 1.2's views and figures. 26 checks passed.
- ``make c0-check-clock`` failed on skew: flops from 298.2 to 419.7 ps at
  SS, 121.5 ps against the specification's 100 ps. The 16 scrub flags came
  at 415.5 to 419.7 ps: their ICGx4, RVT, took 68 ps from CLK to GCLK with
  its two leaf buffers 55 um apart, and the leaf buffer to the flags
  another 49 ps. The 32 check entries came at 391.8 to 400.3 ps behind
  their ICGx5. Run 44's C0 had 99.0 ps with the flags behind one ICGx2.

C0's clock swaps (run 48)
-------------------------

``c0/eco_clock.tcl`` runs ahead of the routed ECO stage's own swaps, on the
same extraction, and swaps to SLVT the gate and leaf buffers of every flop
that arrives more than 95 ps after the earliest. On a copy of run 47's
routed C0 its extraction gave sign-off's figures exactly (298.2 to
419.7 ps). It swapped six cells: the scrub flags' ICGx4 and the check
entries' ICGx5 and their four BUFx8 leaf buffers. The ECO stage then read
setup -14.6 ps and hold +3.5 ps (the earlier clock at the flags helped
setup), and its two swaps left +0.7 ps; the flops then came at 298.2 to
383.0 ps, 84.9 ps of skew, on the flow's extraction.

C0 in run 48
------------

``make c0-final c0-design`` in the clone of 84eab0c redid C0's ECO stage
(``build/c0/flow/eco.inputs changed``) and GDS only, and gave the swaps
above. ``scripts/signoff.sh c0`` at 999afc6, with the views of this layout
committed and ``runs/signoff.csv`` holding run 47's C0 figures:

- Sign-off with ``--release``: SIGNOFF PASS, 29 checks, record included.
  Setup +0.7 ps at SS (``u_bank_seq.frame[3]`` to
  ``u_grant.grant_entry[0].high[19]``), hold +3.5 ps at FF, worst slew
  311 ps at SS, clock slew 52.4 ps at TT, IR drop 1.47% on VDD, 64.08 mW at
  TT with 5.53 mW in the standard cells, cell area 9,252.0 um2.
- ``make c0-check-clock``: insertion 298.2 to 383.0 ps, skew 84.9 ps, SRAM
  clocks within 32.4 ps of the flop mean, 278 gates; passes with its
  failing forms.
- Gate checks (14 runs), merge bench, layout (utilization 47.9% and the
  458-flop chain as listed misses, SLVT 13.6%), scan shift and four-state
  simulations, LEF, scan timing and port checks pass.
- Drop-in against run 47's A0: abstract, pins, straps and M7 reservation
  equal. ``clk`` capacitance 2.421 fF at SS against A0's 3.862: run 47's
  A0 has the first buffer of its clock port net 27.4 um in, placed by the
  clock net repair, where C0 keeps its BUFx6f 12.2 um in, where run 44's A0
  had its own (2.463 fF). Insertion early -11.5 and late +29.4 ps at SS;
  port arcs beyond 10 ps on 594, 536 and 403 of 688 at SS, TT and FF
  (``deq_data[12]`` setup +125.2 ps at SS). Listed in signoff/pending, as
  C0's drop-in has been since run 44.

Release runs at 999afc6
-----------------------

``signoff run signoff/wfq_slice_c0.toml --release`` in run 48's list gave
SIGNOFF PASS (above). The same runs for A0 and B0 at 999afc6 were started
on run 47's layouts and had not ended, with no check failed so far (14 and
17 checks reported), when the session stopped; so A0's and B0's verdicts
with the release bars and the committed views are not yet taken. Their
``--record`` runs, with the same views and every other check, gave
SIGNOFF PASS.
