Releases
========

Each release is one commit, signed off from a fresh clone of it with an
empty HOME and an empty ``build/``, on 8 threads. The README gives the
releases with their commits and runs; this file keeps what each release
run gave.

Release 1.0
-----------

Run 26 is ``make signoff`` on 8 threads from a clean checkout of 2469150,
with an empty HOME, on a machine that kept nothing of earlier runs. It
rebuilt A0 to GDS in 3 h 24 min and gave SIGNOFF PASS at ``wfq_slice`` with
``--release``. It built B0 by the ECO, whose sign-off failed only on the
committed B0 timing models, which were older than the rerouted B0.
afa1097 commits the models that run 26 built. Run 27 is ``make signoff`` of
afa1097 in run 26's checkout and build, so A0's layout and the B0 ECO were
kept, and both sign-off runs and every own check ran again (record 26).
Run 28 is ``make signoff THREADS=8`` of 7a37952, which has afa1097's build
files, from a fresh clone with an empty HOME and build: both revisions
gave SIGNOFF PASS with the release bars and every figure below again, and
its GDS of both revisions show no XOR difference from run 26's on any
layer (record 28). Figures are from those runs unless a row names another.
Run 26's A0 repeated run 24's (7b68600) in every figure that both
recorded.

Release 1.0 is commit afa1097. Run 28 is ``make signoff THREADS=8`` in a
fresh clone of 7a37952, with an empty HOME and an empty ``build/``, alone on
the machine. 7a37952 differs from afa1097 only in the README, the records
in runs/, the ECO notes and the integration notes, which no build step or
check reads. The run rebuilt A0 to GDS, ran the B0 ECO on it, built the
views of both revisions and ran both sign-off runs and every own check. It
ended:

::

  == a0:
  SIGNOFF PASS wfq_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  == b0:
  SIGNOFF PASS wfq_slice_b0: 30 passed; not applicable: lock, antenna, levels, faults
  signoff: 4 passed, 0 failed

Both sign-off runs had the release bars (``--release``), and every own
script passed in both lists (``a0: 10 passed, 0 failed``, ``b0: 8 passed, 0
failed``), each failing form failing on its bad input: A0's layout,
floorplan, M7 in the database and the abstract, clock, scan shift and
four-state runs; B0's bench and gate counts, XOR, spare count and list,
scan shift and four-state runs, and abstract. The views that ``make views``
built are byte-equal to the committed ones, and sign-off's ``rebuilt``
passed 4 of 4 for each revision. The run took 4 h 46 min 32 s (A0 to GDS
3 h 39 min 53 s). Run 27, at afa1097 itself on run 26's build, had given
the same two lines of PASS in 36 min 25 s (record 26).

At the release signoff/pending was empty. Later commits add the README's text and the
records, and change no file that a build or a check reads.

===================================================================  =========================================================  =============================================  ===============================================================
target                                                               A0                                                         B0                                             run
===================================================================  =========================================================  =============================================  ===============================================================
sustained grants, at least 141 per us                                141.72 per us                                              141.72 per us                                  sign-off, run 26
all tag flows in one bank                                            121.85 per us                                              121.85 per us                                  sign-off, run 26
mutants, at least 26/30 and 14/20                                    30/30 and 20/20                                            30/30 and 20/20                                sign-off, runs 24 and 26
coverage, at least 90%                                               100% of lines and branches                                 100% of 571 lines and 298 branches             sign-off, runs 24 and 26
placed WNS at SS no worse than -59 ps                                -8.4 ps                                                    (A0's placement)                               run 23, placement (1e1ce58)
setup and hold in both modes, SS/TT/FF, extracted                    setup +7.2 ps (func SS), hold +4.5 ps (FF, a scan link)    setup +7.18 ps, hold +4.50 ps, the same paths  sign-off, run 26; SRAM paths are estimates
root node slack at least 100 ps (A0; B0 spends it on the tie-break)  139.3 ps                                                   64.9 ps                                        ``make eco-b0-timing`` on runs 26 and 28, the flow's extraction
clock insertion at most 550 ps                                       379.7 ps at the latest flop                                A0's tree                                      run 26, ``make check-clock`` with sign-off's SS SPEF
clock skew at most 100 ps                                            92.1 ps (69.0 ps in run 22)                                A0's tree                                      run 26, ``make check-clock``
SRAM clocks within 60 ps of the flop mean                            53.7 ps, tag bank 4 (36.9 ps in run 22)                    A0's tree                                      run 26, ``make check-clock``
global route without overflow                                        0 overflow                                                 ECO routed incrementally                       run 26
routing and DRC clean                                                0 faults, DRC clean                                        0 faults, DRC clean                            sign-off, run 26
static IR drop at most 2%                                            VDD 1.5041%, VSS 1.2441%                                   VDD 1.5041%, VSS 1.2441%                       sign-off, runs 24 and 26
slew at most 0.32 ns                                                 0.2877 ns at SS                                            0.2877 ns at SS                                sign-off, runs 24 and 26
power                                                                70.91 mW at TT (SRAMs from typical-only views)             70.90 mW                                       sign-off, run 26
cells, ceiling 100,000 (estimate 50,000)                             65,810 routed                                              the same cells                                 run 26, ``make check-layout``
SLVT share at most 35%                                               14.9% routed                                               the same cells                                 run 26, ``make check-layout``
utilisation 46% at the floorplan                                     45.9%                                                      run 26; the floorplan stops beyond 46 ± 1%
die area at most 36,600 um2                                          36,551.7 um2, frozen                                       the same outline                               run 26
hold cells (aim under 2,000)                                         1,389 put in by the tree stage, 1,510 in the routed block  run 24 (8,309 in run 13)
scan chains of at most 420 flops                                     18 chains, longest 409; all shift in simulation            the same chains, all shift                     run 26, ``make scan-sim``
B0: at most 30 spare cells per change                                11 (tie-break) and 20 (flag), counted on the B0 database   run 26, ``make eco-b0``
B0: layers below M1 equal to A0's                                    no difference on 17 layers; M1 to M6 and V1 to V5 differ   run 26, ``make eco-xor``
B0: placement, clock tree, base layers, pins, outline, ports frozen  6 of 6                                                     sign-off ``frozen``, run 26
===================================================================  =========================================================  =============================================  ===============================================================

Spare cells, from ``build/eco/b0/spares.txt`` (run 26): the tie-break took
5 INVx1, 3 AO21x1, 1 NAND2x1, 1 NOR2x1 and the spare scan flop
``spare_root_sdfh_2``, all in the root group, with 18.25 um of wire driven;
the flag took 9 NOR2x1, 6 NAND2x1, 3 INVx1, 1 AO21x1 and one spare scan
flop from groups 3 and 4 beside the response pins, with 193.33 um. Left
after B0: 2,162 of A0's 2,193 (405 INVx1, 413 BUFx2, 406 NAND2x1, 403
NOR2x1, 409 AO21x1, 126 SDFHx1) and a TIELOx1 in each of the 64 groups.
Wallisite-WFQ integration, Spare cells, gives them by group.

Release 1.1
-----------

Release 1.1 is commit bfe400f, and adds C0. The three levels do not fit one
session, so release 1.1 ran as two targets, each from a fresh clone of
bfe400f with an empty HOME and an empty ``build/``, on 8 threads (record
35):

- Run 35, ``make c0-signoff``: 1 h 27 min 52 s, peak 25.4 GB.
  ``SIGNOFF PASS wfq_slice_c0: 29 passed`` with ``--release``; own checks ``c0:
  8 passed, 1 failed (c0-dropin)``, the drop-in's late insertion at TT and
  FF, which signoff/pending lists. The views it built equal the committed
  ones, and its GDS shows no XOR difference from run 34's.
- Run 36, ``make signoff-a0b0``: 2 h 8 min 27 s, peak 26.4 GB. ``SIGNOFF PASS
  wfq_slice: 29 passed`` and ``SIGNOFF PASS wfq_slice_b0: 30 passed``, both
  with ``--release``; own checks ``a0: 10 passed, 0 failed``, ``b0: 8 passed, 0
  failed``. Every sign-off figure equals release 1.0's, and both GDS show no
  XOR difference from run 29's, a rebuild of release 1.0 (run 28's GDS
  were no longer at hand).

Run 36 started when run 35's detailed route reached its third pass, so
that the two detailed routes did not overlap. ``make signoff``, which runs
all three levels in one go, has not run at this commit.

At the release signoff/pending held one row, the drop-in's insertion
(``c0-dropin``), which is the project's own and not a sign-off check. Later
commits add the README's text and the records, and the route cost
study's script and targets (``c0/route_cost.mk``, which the Makefile
includes); they change no recipe or input of the release's builds and
checks. CI passed 15 of 15 steps in 11 min 30 s at 18c9856 from a fresh
clone with an empty HOME, beside A0's detailed route of run 36.

Power at TT on the workload run, by sign-off (runs 29 and 34):

=====================================  ======  ======
group (mW)                             A0      C0
=====================================  ======  ======
clock network                          5.508   1.667
registers                              4.050   1.212
other logic                            2.827   2.235
standard cells (goal at most 9.3)      12.384  5.114
SRAMs, typical-only views and budgets  58.526  58.548
block (goal at most 70.9)              70.911  63.662
=====================================  ======  ======

========================================  =======================  ======================
class (count, mW)                         A0                       C0
========================================  =======================  ======================
clock buffers                             948, 5.244 (946 BUFx24)  540, 1.414 (501 BUFx8)
clock dummy loads                         576, 0.224               56, 0.121
clock gates                               128, 0.039               246, 0.132
flops                                     7,200, 3.913             7,206, 1.074
hold cells                                1,510, 0.006             1,097, 0.005
spare cells (128 spare flops among them)  2,257, 0.139             2,182, 0.140
other logic                               53,298, 2.819            49,884, 2.228
========================================  =======================  ======================

The estimate (``make power-estimate``, the workload run on a stage's own
netlist) read 12.282 mW for A0 at the clock tree stage and 4.990 mW for C0
at global route (run 29 and trial 6 of record 34), 0.10 and 0.12 mW under
sign-off.

=====================================  ==============================  ==============================================================
target                                 A0 (run 29)                     C0 (run 34)
=====================================  ==============================  ==============================================================
sustained grants, at least 141 per us  141.72                          141.72
all tag flows in one bank              121.85                          121.85
mutants, at least 26/30 and 14/20      30/30, 20/20                    30/30, 20/20
coverage, at least 90%                 100%                            100%
setup and hold, both modes, SS/TT/FF   +7.2 ps, +4.5 ps                +1.0 ps (SS, win_flow to merge_tag), +7.8 ps (FF, a scan link)
clock-pin slew at most 60 ps at TT     passes                          56.4 ps, none over
clock skew at most 100 ps              92.1 ps                         89.6 ps (``make c0-check-clock``)
SRAM clocks within 60 ps               53.7 ps                         18.7 ps
clock insertion at most 550 ps         379.7 ps                        378.2 ps
drop-in: outline, pins, straps, M7     (reference)                     all equal
drop-in: ``clk`` within 0.5 fF         2.36 to 2.61 fF                 +0.02 fF at every corner
drop-in: insertion within 10 ps        225.9/332.0 ps at SS            passes at SS; late 23.8 ps early at TT and 29.1 ps at FF
port checks and no port-SRAM path      pass (run 29)                   pass, every port within 0.0044 ps
routing, DRC, LVS, IR, equivalence     pass                            pass
scan chains of at most 420 flops       18, longest 409                 18, longest 409, all shift
SLVT share at most 35%                 14.9%                           16.3%
spare cells 2 to 3% within 20 um       passes (``make check-layout``)  2.40%, 16.9 um
=====================================  ==============================  ==============================================================

Release 1.2
-----------

Release 1.2 is commit 20f39cd. It times shift mode through the clock gates
at every level, takes the checkout's folder out of C0's netlist and judges
the drop-in's port arcs (record 38). No function, outline, limit or layout
changed: all three GDS show no XOR difference from release 1.1's (runs 35
and 36).

- Run 38, ``make signoff`` from a fresh clone of 20f39cd with an empty
  HOME and an empty ``build/``, 8 threads, 2 h 10 min 22 s, peak 26.3 GB
  in A0's detailed route. ``SIGNOFF PASS wfq_slice: 29 passed`` and
  ``SIGNOFF PASS wfq_slice_b0: 30 passed``, both with ``--release``; own
  checks ``a0: 10 passed, 0 failed`` and ``b0: 9 passed, 1 failed
  (b0-dropin)``. C0's detailed route ran beside A0's sign-off and B0's
  ECO, and the memory limit killed it.
- Run 39, ``make c0-signoff`` in run 38's checkout after run 38 had ended,
  from the global route that run 38 built: 1 h 7 min 9 s, peak 25.3 GB.
  ``SIGNOFF PASS wfq_slice_c0: 29 passed`` with ``--release``; own checks
  ``c0: 9 passed, 1 failed (c0-dropin)``.

At the release signoff/pending held two rows, the drop-in's misses of B0
and C0, which are the project's own checks. Later commits add the records
and the README's text, renew ``runs/signoff.csv`` with the counts of timed
endpoints that runs 38 and 39 gave (``signoff run --only constrained
--record``), and make ``make signoff`` run C0's detailed route alone
(7361168); that order has not run in full.

Release 1.2's targets and results, as the README gave them at the release:

.. list-table::
   :header-rows: 1

   * - target
     - A0
     - B0
     - C0
     - run
   * - sustained grants, at least 141 per us
     - 141.72
     - 141.72
     - 141.72
     - 38, 39
   * - all tag flows in one bank
     - 121.85
     - 121.85
     - 121.85
     - 38, 39
   * - mutants, at least 26/30 and 14/20
     - 30/30, 20/20
     - 30/30, 20/20
     - 30/30, 20/20
     - 38, 39
   * - coverage of lines and branches, at least 90%
     - 100%
     - 100%
     - 100%
     - 38, 39
   * - setup, both modes, SS/TT/FF
     - +7.2 ps
     - +7.2 ps
     - +1.0 ps
     - 38, 39
   * - hold, both modes, SS/TT/FF
     - +4.5 ps (FF)
     - +4.5 ps (FF)
     - +7.8 ps (FF)
     - 38, 39
   * - shift mode: every register clocked, every chain link and scan port timed
     - yes
     - yes
     - yes
     - 38, 39, ``scan-timing``
   * - clock insertion at most 550 ps
     - 379.7 ps
     - A0's tree
     - 378.2 ps
     - 38, 39, ``check-clock``
   * - clock skew at most 100 ps
     - 92.1 ps
     - A0's tree
     - 89.6 ps
     - 38, 39, ``check-clock``
   * - SRAM clocks within 60 ps of the flop mean
     - 53.7 ps
     - A0's tree
     - 18.7 ps
     - 38, 39, ``check-clock``
   * - routing, DRC and LVS clean
     - clean
     - clean
     - clean
     - 38, 39
   * - static IR drop at most 2%
     - 1.50%
     - 1.50%
     - 1.47%
     - 38, 39
   * - standard cell power, C0 at most 9.3 mW
     - 12.38 mW
     - 12.38 mW
     - 5.11 mW
     - 38, 39
   * - block power at most 70.9 mW
     - 70.91 mW
     - 70.90 mW
     - 63.66 mW
     - 38, 39
   * - die area at most 36,600 um2
     - 36,551.7 um2
     - the same
     - the same
     - 38, 39
   * - SLVT share at most 35%
     - 14.9%
     - the same cells
     - 16.3%
     - 38, 39, ``check-layout``
   * - scan chains of at most 420 flops
     - 18, longest 409
     - the same
     - 18, longest 409
     - 38, 39, ``check-layout``
   * - B0 at most 30 spare cells per change
     -  
     - 11 and 20
     -  
     - 26, ``eco-b0``
   * - drop-in for A0: abstract, pins, straps, ``clk`` pin
     - (reference)
     - equal
     - equal
     - 38, 39, ``check-dropin``
   * - drop-in for A0: insertion within 10 ps
     - (reference)
     - equal
     - SS passes, late 23.8 ps early at TT, 29.1 at FF
     - 38, 39, ``check-dropin``
   * - drop-in for A0: port arcs within 10 ps at SS
     - (reference)
     - 43 of 688 beyond, dequeue only
     - 540 of 688 beyond
     - 38, 39, ``check-dropin``
