Clean sign-off of both revisions: release 1.0
=============================================

Run 26 is ``make signoff THREADS=8`` in a fresh clone of 2469150 with an
empty HOME and an empty ``build/``, on a machine whose cache held nothing
of earlier runs. It rebuilt A0 to GDS, then ran the two lists of
``scripts/signoff.sh`` side by side: A0's views, ``signoff run
signoff/wfq_slice.toml --release`` and A0's own checks; and the B0 bench
and gate counts, the B0 ECO on the routed A0, B0's views, ``signoff run
signoff/wfq_slice_b0.toml --release`` and B0's own checks. The landing
check (``.ci/run`` in a second clone) ran beside the first 22 minutes of
the A0 build.

An earlier try, run 25, was a clean clone of f174b2c. Its detailed route
was killed by the kernel's out-of-memory killer at 21 GB, while a B0 ECO
and a sign-off run of another checkout ran beside it. Nothing of it is
used. Since then no heavy job runs beside an A0 detailed route (25.6 GB at
its peak).

A0
--

===========================  ==========================================
stage                        time (8 threads, from the dates of the
                             stage databases), peak memory
===========================  ==========================================
synthesis                    6 min 43 s
floorplan                    3 min 54 s
placement                    18 min 29 s
clock tree                   9 min 30 s
global route                 17 min 6 s
detailed route and fill      2 h 19 min (the router 2 h 12 min 38 s),
                             25.6 GB
swap stage                   2 min 53 s
final report and GDS         6 min
to GDS                       3 h 23 min 57 s (12,237 s)
===========================  ==========================================

The A0 flow's inputs are those of run 24 (7b68600): the later commits
change the ECO, the sign-off script, the records, the views and the
documents only. The build repeated run 24 exactly as far as its figures
show: 20,874 and 2,506 faults after the router's first two passes, the
same swap stage lines (setup -2.7 ps to +5.7 ps with its own extraction,
one swap), and the same sign-off figures below. The router took 30 minutes
less than in run 24, which had other runs beside it.

A0's sign-off with the release bars:

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 304 s
    PASS  drc          3 of 3 items passed, 1266 s
    PASS  routing      6 of 6 items passed, 1278 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... wire_length_um=4.1174e+05 power_mw=70.911 period_ns=1.176 setup_slack_ns=0.0072 hold_slack_ns=0.0045 ...
    SIGNOFF PASS wfq_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The committed A0 views equal the ones that ``make views`` built in this run
(``rebuilt``, 4 of 4). The own checks of the routed block all passed, and
each failing form failed as it must (``a0: 10 passed, 0 failed``): layout,
floorplan, M7 in the database and the abstract, scan shift through 18
chains, the four-state run, and the clock targets:

::

    PASS insertion: flops 287.6 to 379.7 ps, mean 331.4 ps over 7328 flops (limit 550)
    PASS skew: 92.1 ps from u_select.leaf[80].tag[15]$_DFF_P_/CLK to u_bank_seq.g_bank[1].word[44]$_DFFE_PP_/CLK (limit 100)
    PASS SRAM clocks: 10 SRAM clock pins, farthest from the mean flop arrival g_tag_bank[4].u_tag_bank.u_macro/clk by 53.7 ps (limit 60)

B0
--

The B0 list ran beside A0's. ``make eco-b0`` bound the same spares as on
run 24's A0, and routed the changed nets in three rounds, each round and
each check in a session of its own (the ECO session 29 min 20 s, the final
report and GDS 8 min 28 s more, the whole ``b0-build`` step with B0's
synthesis 42 min 20 s):

::

    [INFO FLW-1021] tie_turn: 11 spare cells bound
    [INFO FLW-1020] zero_length: u_tie_low.g_tie\[0\].u_tie left with its output open
    [INFO FLW-1021] zero_length: 20 spare cells bound
    [INFO FLW-1022] 55 nets changed, 25 of them had wires
    [INFO FLW-1023] round 1: 0 routing violations reported by the router
    [INFO FLW-1030] round 1: the checker found 8 faults on the ECO's nets in 5 areas
    [INFO FLW-1031] round 1: Corner Spacing on M3 at (127.071, 49.278): _006666_, spare_root_tie
    [INFO FLW-1031] round 1: Corner Spacing on M3 at (125.955, 49.291): spare_root_tie, net7719
    [INFO FLW-1031] round 1: Corner Spacing on M3 at (127.935, 68.106): net7813, net7544
    [INFO FLW-1031] round 1: Corner Spacing on M3 at (4.239, 90.889): _007187_, net107
    [INFO FLW-1031] round 1: Corner Spacing on M2 at (2.581, 97.137): net109, net8991
    [INFO FLW-1031] round 1: Corner Spacing on M3 at (10.971, 90.852): net8564, net107
    [INFO FLW-1031] round 1: Corner Spacing on M3 at (13.995, 94.013): net6876, net107
    [INFO FLW-1031] round 1: Corner Spacing on M3 at (14.643, 95.995): _002649_, net105
    [INFO FLW-1038] round 2: 5 changed nets to route again, 8 obstructions
    [INFO FLW-1023] round 2: 0 routing violations reported by the router
    [INFO FLW-1030] round 2: the checker found 1 faults on the ECO's nets in 5 areas
    [INFO FLW-1031] round 2: Corner Spacing on M2 at (128.257, 49.275): spare_root_tie, eco.tie_turn.1
    [INFO FLW-1038] round 3: 2 changed nets to route again, 9 obstructions
    [INFO FLW-1023] round 3: 1 routing violations reported by the router
    [INFO FLW-1030] round 3: the checker found 0 faults on the ECO's nets in 5 areas
    [INFO FLW-1034] 55 changed nets routed in 3 rounds, the checker clean on them
    PASS tie_turn: 11 spare cells, budget 30
    PASS zero_length: 20 spare cells, budget 30

Round 1 found 8 faults, as many as sign-off's routing check had found on
run 24's B0 (record 24), among them the four that record 24 names by
place; its M3 fault at (127.935, 68.106) is where sign-off's DRC had put
its M3.S.6 marker. The router's one violation in
round 3 is an M2 short that it kept through all its passes. On the trial
copy of run 24's A0 (B0 stepping, Results) the same round's short was
with one of the ECO's own obstructions, which are gone before the checker
runs; in this run it was not traced again. The checker found no fault
there, and sign-off's routing and DRC checks below passed on the result.

The tie-break took 11 spares of the root group (18.25 um of driven wire,
the turn flop ``spare_root_sdfh_2``), and the flag 20 from groups 3 and 4
(193.33 um), as ``build/eco/b0/spares.txt`` lists them. The flag's loads
lengthen the response nets ``net102`` to ``net115`` from 0.5 to 12.2 um in
A0 to 14.2 to 32.6 um in B0.

``make eco-b0-timing THREADS=4`` after the run, with the flow's extraction
of each block:

::

    A0: Clock core_clk: WNS 7.2 ps, TNS 0.0 ps, 0 failing setup endpoints, worst hold 30.8 ps
    A0: Through u_select/u_root (12 cells and nets): worst slack 139.3 ps
    B0: Clock core_clk: WNS 7.2 ps, TNS 0.0 ps, 0 failing setup endpoints, worst hold 30.8 ps
    B0: Through u_select/u_root (12 cells and nets): worst slack 64.9 ps

The layer XOR of B0's GDS against A0's (``make eco-xor``, 28 s) found no
difference on the 17 layers below M1. From M1 up, M1 (74 polygons), M2
(452), M3 (433), M4 (119), M5 (21), M6 (3) and V1 to V5 differ, and nothing
from V6 up. Its failing forms (a moved scan flop, an added Active square,
a cut file) failed as they must, and so did the spare count's (32 cells for
the flag) and the spare list's (a root spare moved by a site).

B0's sign-off with the release bars:

::

    FAIL  rebuilt      1 of 4 items passed, 1 s
            fail views/b0/wfq_slice_SS.lib: 10 entries differ from build/views/b0/wfq_slice_SS.lib: wfq_slice/bus/deq_data[17]/timing/rise_constraint/values (132.31082 against 128.88498), ...
    PASS  frozen       6 of 6 items passed, 426 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  rtl          6 of 6 items passed, 743 s
    PASS  routing      6 of 6 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1058 s
    figures: ... synth_cells=64817 ... wire_length_um=4.1226e+05 power_mw=70.904 ... setup_slack_ns=0.007181 hold_slack_ns=0.004498 ...
    SIGNOFF FAIL wfq_slice_b0 (not signed off): 29 passed; failed: rebuilt; not applicable: lock, antenna, levels, faults

Routing and DRC now pass on B0. Only ``rebuilt`` failed: the timing models
committed in ``views/b0/`` were those of run 24's B0, before the routing
rounds. The rounds moved the response nets that the flag loads, and the
setup and hold constraints of ``deq_data[13]`` to ``deq_data[17]`` moved
by up to 7 ps. The abstract was equal. B0's scan shift through 18 chains,
its four-state run (readies high 259 cycles after the release of
``rst_n``), its abstract's check and each failing form passed
(``b0: 7 passed, 1 failed (b0-signoff)``). The whole run took 4 h 32 min
41 s.

Run 27: the release commit
--------------------------

afa1097 commits the B0 timing models that run 26 built, and changes
nothing else. Run 27 is ``make signoff THREADS=8`` in run 26's checkout,
moved to afa1097, with run 26's build. Every stage whose inputs' content
was unchanged was kept, so A0's layout and the B0 ECO were not redone;
both sign-off runs, both lists of own checks, the B0 bench and gate counts
ran again.

::

    == a0:
    --- views passed (1 s)
    --- signoff passed (1067 s)
    --- layout passed (1067 s)
    --- test-floorplan passed (1067 s)
    --- test-layout passed (1067 s)
    --- test-m7 passed (1067 s)
    --- lef passed (1067 s)
    --- gate-sims passed (1067 s)
    --- clock passed (102 s)
    --- test-clock passed (116 s)
    SIGNOFF PASS wfq_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    == b0:
    --- b0 passed (228 s)
    --- b0-build passed (228 s)
    --- b0-views passed (710 s)
    --- b0-signoff passed (1246 s)
    --- b0-xor passed (1246 s)
    --- b0-spares passed (1246 s)
    --- b0-sims passed (1246 s)
    --- b0-lef passed (1246 s)
    SIGNOFF PASS wfq_slice_b0: 30 passed; not applicable: lock, antenna, levels, faults
    signoff: 4 passed, 0 failed

Both sign-off runs had the release bars, and the ``release`` flag of each
``report.json`` is true with nothing left out. ``make views`` wrote B0's
views again (12 min) and sign-off found them equal to the committed ones
(``rebuilt``, 4 of 4), and A0's (4 of 4). B0's ``frozen`` check passed 6 of
6 (base layers, placement, clock tree, pins, outline, ports), ``routing``
6 of 6 and ``drc`` 3 of 3. The figures are those of run 26: setup
+7.2 ps and hold +4.5 ps in both revisions, VDD drop 1.5041% and VSS drop
1.2441% in both, power 70.91 mW (A0) and 70.90 mW (B0), mutants 30 of 30
and 20 of 20 in both. The run took 36 min 25 s.

afa1097 is release 1.0. It was not built from a clean checkout of its own:
its A0 layout and B0 ECO are run 26's, from a clean checkout of 2469150,
whose files differ from afa1097's only in the three B0 timing models.
