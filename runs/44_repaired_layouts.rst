Record 44: first layouts of the repaired RTL
============================================

Run 44 was ``make signoff THREADS=8`` in a fresh clone of d7e36ce with an
empty HOME, on the machine alone but for CI's landing check (10 min 43 s,
15 of 15 steps) during A0's detailed route. It took 2 h 54 min 22 s, and no
process grew past 28.5 GB.

=============================  =====================  ==========================
stage                          elapsed                result
=============================  =====================  ==========================
A0 synthesis to GDS, with C0   1 h 39 min 54 s        A0 routed with 0 violations
to its global route                                   after 6 passes; C0 with 0
                                                      global route overflow
C0 detailed route, alone       38 min 7 s             0 violations
A0 list                        25 min 14 s            see below
B0 list                        27 min 45 s            ECO route stopped
C0 list                        36 min 21 s            see below
=============================  =====================  ==========================

A0
--

The sign-off command gave SIGNOFF FAIL with two checks failing, ``rebuilt``
and ``record``, since the committed timing models and ``runs/signoff.csv``
were release 1.2's. The models were then committed from the run's ``make
views`` (75efa63), and ``signoff run signoff/wfq_slice.toml --record`` on
the same layout gave SIGNOFF PASS with 28 checks and wrote the csv. A run
with ``--release`` followed on the same layout and gave ``SIGNOFF PASS
wfq_slice: 29 passed``, with the record's 23 figures compared.

==================================  ==================  ==================
figure                              release 1.2 (38)    run 44
==================================  ==================  ==================
setup, SS                           +7.2 ps             +4.4 ps
hold, FF                            +4.5 ps             +4.0 ps
worst slew at SS (limit 320 ps)     287.7 ps            318 ps
cells in the synthesis              62,346              70,519
cell area                           8,898.9 um2         9,868.6 um2
wire length                         411,743 um          465,441 um
power at TT, workload               70.91 mW            73.01 mW
VDD and VSS drop                    1.50%, 1.24%        1.52%, 1.25%
clock skew (``check-clock``)        92.1 ps             39.6 ps
SRAM clocks from the flop mean      53.7 ps             24.1 ps
clock insertion, mean               379.7 ps            331.4 ps
scan flops, longest chain           7,328, 409          8,218, 458
==================================  ==================  ==================

The worst setup path runs from ``u_bank_seq.frame[5]`` to
``u_bank_seq.merge_tag[18]``. The threshold swap stage made four swaps (setup +4.4 ps, hold +4.0 ps with
its own extraction). The clock margins of release 1.2 (92.1 of 100 ps and
53.7 of 60) are gone in this tree, which was not traced further. The slew
margin is thin: 318 of 320 ps at a scan input of a leaf register.

The own checks ran in the run with d7e36ce's scripts: floorplan test, M7,
LEF, scan timing and port checks, and clock checks passed. ``check-layout``
and the scan trace failed on chains of 458 flops, which 5bbd4f2 and the
following commit turn into listed misses. With those scripts, on the same
final database, ``check-layout`` and ``test-check-layout`` pass with two
listed misses (utilization 48.6%, chains of 458), and the scan shift
through all 18 chains and the four-state check pass, with every failing
form failing as it must.

B0
--

``eco-gates`` stopped on ``unknown module 'BUFx4_ASAP7_75t_L'``: the gate
count read the RTL with the RVT libraries alone (fixed in the commit after
8303ac2; the tie-break then takes 8 cells and the flag 8). The ECO itself
mapped both changes onto spares and routed them in four rounds, which ended
with one fault::

  [INFO FLW-1031] round 4: Short on M2 at (15.305, 107.271): spare_4_sdfh_2_scan, eco.zero_length.7
  [ERROR FLW-1032] 1 faults left after 4 routing rounds

The same short was in every round, first at (15.345, 107.271) against the
held scan net and in round 2 against ``net10744``. It has not been traced.
B0 of the repaired RTL therefore has no GDS, and its sign-off, XOR, spare
checks and simulations did not run.

C0
--

SIGNOFF FAIL with ``slack``, ``clocks``, ``rebuilt`` and ``record``:

- setup -24.4 ps at SS in ``func``, from ``u_select.stage2[1].index[5]`` to
  tag bank 7's ``addr_in[2]`` (2 endpoints, 46.3 ps in all), the loop's
  cycle 3 into the row-1 address;
- hold -2.0 ps at SS in both modes, ``spare_9_sdfh_2`` to
  ``u_tag_update.read_empty``'s scan input;
- clock slew 76.1 ps at TT (limit 60) on 8 pins of ``u_bank_seq.scrub_flags``;
- clock skew 99.0 ps of 100 (``c0-check-clock``), and that check's clock
  gate item failed;
- the drop-in against the new A0 missed by more: insertion +14.3 ps early
  at SS, and 612, 435 and 364 of 688 port arcs beyond 10 ps.

At global placement the worst C0 paths ended at the new contexts' write
words (-72.6 ps, the tag rule's result fanned out to 16 word registers).
The function checks (gate checks, bench, mutants) passed. C0 is not closed,
and all of this stands in ``signoff/pending``.
