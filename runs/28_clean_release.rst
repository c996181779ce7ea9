Fully clean sign-off of both revisions at the release state
=============================================================

Run 28 is ``make signoff THREADS=8`` in a fresh clone of 7a37952 with an
empty HOME and an empty ``build/``, alone on the machine. 7a37952 differs
from afa1097 (release 1.0) only in the README, the records in ``runs/``,
the ECO notes and the integration notes; no build step or check reads
them. Unlike run 27, which reused run 26's build, this run rebuilt
everything: A0 to GDS, the B0 bench and gate counts, the B0 ECO on the
routed A0, the views of both revisions, both sign-off runs with the release
bars and every own check.

::

    --- final passed (13193 s)
    --- eco-prep passed (0 s)
    --- revision-a0 passed (1718 s)
    == a0:
    SIGNOFF PASS wfq_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    == b0:
    SIGNOFF PASS wfq_slice_b0: 30 passed; not applicable: lock, antenna, levels, faults
    signoff: 4 passed, 0 failed

``revision-b0`` passed in the same second as the last line (its steps:
``b0`` 421 s, ``b0-build`` 2,250 s, ``b0-views`` 517 s, ``b0-signoff``
1,232 s; ``b0: 8 passed, 0 failed``). The whole run took 4 h 46 min 32 s
(22:49:03 to 03:35:35), 14 min more than run 26. Both ``report.json``
files give the verdict PASS with ``release`` true and nothing left out
(``not_run`` empty).

A0
--

A0 reached GDS in 3 h 39 min 53 s (13,193 s), 16 min more than run 26.
The detailed router took 2 h 36 min 30 s with a peak of 27.7 GB (run 26:
2 h 18 min 57 s and 26.2 GB by the same log line) and reported the same
violation counts after each pass as run 26 (20,874, 2,506, 1,534, 24, 4, 4
and 0). The layout is run 26's: ``scripts/gds_xor.py`` of run 26's A0 GDS
against this run's, run by hand after the run, found no XOR polygon and no
text difference on any of the 44 layers, and no cell whose contents
differ. The files differ in bytes, by the dates that the GDS header holds.

A0's sign-off gave the figures of run 26: setup +7.2 ps, hold +4.5 ps,
power 70.911 mW, wire length 411,740 um, 31,270 timed endpoints. All 10
steps of the A0 list passed (``a0: 10 passed, 0 failed``), among them the
clock targets:

::

    PASS insertion: flops 287.6 to 379.7 ps, mean 331.4 ps over 7328 flops (limit 550)
    PASS skew: 92.1 ps from u_select.leaf[80].tag[15]$_DFF_P_/CLK to u_bank_seq.g_bank[1].word[44]$_DFFE_PP_/CLK (limit 100)
    PASS SRAM clocks: 10 SRAM clock pins, farthest from the mean flop arrival g_tag_bank[4].u_tag_bank.u_macro/clk by 53.7 ps (limit 60)

B0
--

The ECO repeated run 26 line for line: 11 spares for the tie-break and 20
for the flag, 55 changed nets, the checker's 8, 1 and 0 faults after rounds
1 to 3, and ``FLW-1034 55 changed nets routed in 3 rounds, the checker
clean on them``. ``build/eco/b0/spares.txt`` is byte-equal to run 26's, and
the XOR of run 26's B0 GDS against this run's found no difference on any
layer. The ``b0-build`` step took 37 min 30 s (2,250 s).

The router's one violation in round 3, left untraced in run 26, was read
from its report ``6_0_eco_drc_3.rpt`` in both runs 26 and 28:

::

    violation type: Short
        srcs: obstruction:  obstruction:  net:spare_root_tie
        bbox = (128.2630, 49.3550) - (128.3300, 49.3570) on Layer M2

It is a short of ``spare_root_tie`` with the routing obstructions that the
ECO put over round 2's fault (corner spacing on M2 at (128.257, 49.275)).
The obstructions are destroyed before the checker runs, and the checker
found no fault on the ECO's nets after round 3.

The committed views of both revisions are byte-equal to the ones that
``make views`` built in this run (LEF and Liberty at SS, TT and FF), and
sign-off's ``rebuilt`` passed 4 of 4 in each.

B0's sign-off with the release bars passed every check that applies,
among them ``rebuilt`` 4 of 4, ``frozen`` 6 of 6, ``equiv`` 6 of 6,
``rtl`` 6 of 6, ``drc`` 3 of 3 and ``routing`` 6 of 6:

::

    figures: ... synth_cells=64817 ... wire_length_um=4.1226e+05 power_mw=70.904 ... setup_slack_ns=0.007181 hold_slack_ns=0.004498 timed_endpoints=31274 ...
    SIGNOFF PASS wfq_slice_b0: 30 passed; not applicable: lock, antenna, levels, faults

The figures of both revisions are those of run 26: setup +7.2 ps (B0
+7.181 ps), hold +4.5 ps (B0 +4.498 ps), VDD drop 1.5041% and VSS drop
1.2441% in both, power 70.911 mW (A0) and 70.904 mW (B0), mutants 30 of 30
and 20 of 20 in both, coverage 100% (A0 561 lines and 292 branches, B0 571
and 298).

The layer XOR of B0 against A0 (``make eco-xor``) found no difference on
the 17 layers below M1; M1 (74 polygons), M2 (452), M3 (433), M4 (119), M5
(21), M6 (3) and V1 to V5 differ, as in run 26. Each failing form failed
as it must: the XOR on a moved scan flop, an added Active square and a cut
file; the spare count at 32 cells for the flag; the spare list on a root
spare moved by a site; scan shift and the four-state run on their broken
forms. B0's scan shift passed through 18 chains, and its four-state run
raised the readies 259 cycles after the release of ``rst_n``.

``make eco-b0-timing THREADS=4`` after the run, in its checkout and
build, with the flow's extraction of each block (1 min 53 s), gave run
26's figures:

::

    A0: Clock core_clk: WNS 7.2 ps, TNS 0.0 ps, 0 failing setup endpoints, worst hold 30.8 ps
    A0: Through u_select/u_root (12 cells and nets): worst slack 139.3 ps
    A0: Into the winner registers (12 flops): worst slack 265.8 ps
    B0: Clock core_clk: WNS 7.2 ps, TNS 0.0 ps, 0 failing setup endpoints, worst hold 30.8 ps
    B0: Through u_select/u_root (12 cells and nets): worst slack 64.9 ps
    B0: Into the winner registers (12 flops): worst slack 189.5 ps

It ran beside the landing check (``.ci/run`` in a clean clone of 1bb8582).
