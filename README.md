# Wallisite-WFQ

Wallisite-WFQ is the weighted fair queueing scheduler of one 50 Gb/s egress
port of a switch traffic manager. It keeps a 30-bit finish tag for each of
4,096 flows in eight 256x64 SRAM banks, with the weights in two 256x128
banks, and grants the eligible flow with the smallest tag through a six-cycle
selection loop: 128 leaf registers, a carry-select compare tree and a 32-to-1
rescan of the winner's group. At 850 MHz that is 141.7 M grants/s. The block
(`wfq_slice`) is built in ASAP7 at the SS corner with the OpenROAD flow
scripts, and is handed to chip integration with its constraints, floorplan,
clock, power grid and closure scripts. Two revisions ship: A0, and B0, a
metal-only respin with a tie-break at the root and a zero-length flag,
built from spare cells. Release 1.0 is commit afa1097; both revisions give
SIGNOFF PASS there with the release bars, from a fully clean `make
signoff` (run 28, below). A third stepping, C0, with B0's function and
clock gates on every register bank, takes the standard cells from 12.38 to
5.11 mW and is signed off (run 34, section C0 stepping); it is a drop-in
for A0 but for its late clock insertion at TT and FF, which a top level
must rebalance. Release 1.1 adds C0 (section Release 1.1).

![Routed block](runs/final.png)

The routed block (run 24, `make picture STAGE=final`). The ten SRAMs are
dark grey. Flip-flops, which keep their unit's name through flat synthesis,
are coloured by unit: the selection tree blue, the rescan green, the bank
sequencer orange, the tag update purple, the weight store red, the intake
teal, grants and replies yellow. Other cells, fill among them, are grey and
spare cells magenta. Functional pins are on the west edge and scan pins on
the south edge. `runs/place.png` shows the placed block of run 04 without
fill.

## Documents

- doc/specification.rst: how the block works, its sizes, loop, bank
  schedule, reset, clocking and floorplan.
- doc/interface.rst: ports, packets, registers and the ordering rules.
- doc/design_review.rst: the review findings and the test or run for each.
- runs/: the table of runs and a record of each run that decided something.

## Tools

The project needs the machine's installed tools and nothing it installs
itself: Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, ASAP7 platform), Verilator, Icarus Verilog, KLayout (with its
Python module, `$PYTHON_EXE`) and the sign-off command `signoff`. The
`signoff` command is the project's sign-off; only its SIGNOFF PASS verdict
counts as signed off.

## Test command

`.ci/run` calls `make ci` (scripts/ci.sh). It places both A0 and C0: for
each, synthesis and the flow through global placement (`make gplace`,
`make c0-gplace`) with spares, scan chains and a first legalization, and
timing in both modes that fails on an unconstrained endpoint or a
constraint that matches nothing. Beside the flows it runs `signoff lock`,
`signoff run --only lock,design,bench,mutants,coverage` on
`signoff/wfq_slice.toml` and on `signoff/wfq_slice_c0.toml`, and C0's gate
checks with their failing forms (`make c0-gate-checks
test-c0-gate-checks`). On each placed database it then runs the layout
check (floorplan, pins, macros, keep-outs, routing layers, the M7
reservation, chains, spares, SLVT share, supplies), its failing form, the
constraint check's failing form and `signoff run --early`. At ca3862f it
passed 15 of 15 steps in 9 min 25 s from a fresh clone with an empty HOME,
beside a C0 build on 8 threads (6b0c6d1: 10 min 53 s). The flow's per-stage metric
reports are left out in CI: they had cost the floorplan 1 min 34 s and
global placement 46 s, and the placed block is the same with and without
them (every cell's place and every connection compared, 16daf35).

## Other make targets

| target | what it does |
|---|---|
| `place`, `cts`, `grt`, `route`, `final` | the flow stage by stage to GDS; each stage is redone only when the content of its inputs changes |
| `eco` | threshold swaps on the routed block for setup and slew, chosen with extracted parasitics; they need no new wires. On the way to GDS since record 22. In run 24 it made one swap, from -2.7 to +5.7 ps with its own extraction, and sign-off of that block read +7.2 ps (record 24) |
| `check-clock`, `test-check-clock` | clock tree targets on the routed tree, timed with sign-off's SS SPEF of that database (the placement estimate is printed beside them), and the check failing on an SRAM clock pin taken off the tree and on a missing SPEF |
| `test-floorplan` | the floorplan stopping on a synthesis that misses 46% utilization at the frozen outline |
| `test-check-m7` | the layout check failing on a signal wire planted on a reserved M7 track of a routed database |
| `scan-sim`, `xcheck` and their `test-` forms | scan shift through every chain and a four-state reset simulation of a netlist (`NETLIST_DB`) |
| `views`, `check-lef`, `test-check-lef` | hand-off views of a revision into `build/views/REVISION` (GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF, standalone SDC), and the abstract's check of the reserved M7 tracks with its failing form |
| `eco-rtl`, `eco-bench`, `eco-gates` | the B0 patch applied to a copy, its bench, and its gate count per change |
| `eco-b0`, `eco-b0-synth`, `eco-b0-timing`, `eco-xor`, `eco-design` and the `test-` forms | the B0 metal-only ECO on the routed A0 database, its resynthesized netlist, its timing, the layer XOR against A0 and its sign-off design file (see eco/README.rst) |
| `signoff` | A0 rebuilt to GDS beside C0's stages to global route, then three lists side by side: A0's views, `signoff run --release` in every mode and corner and every own check of the routed block; the B0 bench and gate counts, the B0 ECO on the routed A0, its views, `signoff run --release` on `signoff/wfq_slice_b0.toml` and B0's own checks (XOR, spares, scan shift, four-state run, abstract); and C0's detailed route, which starts after A0's, its views, sign-off and own checks. Run 29 took A0 and B0 through in 2 h 19 min on 8 threads; the three levels together have not run yet (release 1.1 ran `signoff-a0b0` and `c0-signoff`, runs 35 and 36) |
| `picture` | the layout picture of a stage's database (`STAGE=place` or `final`) |
| `c0-rtl`, `c0-design` | C0's patch on a copy with B0's patches, and its sign-off design file |
| `c0-synth` to `c0-cts`, `c0-route`, `c0-eco`, `c0-final` | C0's flow stage by stage to GDS in `build/c0/flow`, with C0's settings from `c0/` |
| `c0-clock-report`, `power-estimate`, `c0-power-estimate` | clock figures of a tree at SS, TT and FF with placement parasitics, and the power of a stage's database with the workload run on its own netlist |
| `c0-gate-checks`, `test-c0-gate-checks`, `c0-function` | C0's gate enable checks in our own simulation and their failing forms, and the command's function checks on C0 |
| `c0-views`, `c0-check-clock`, `c0-check-layout`, `c0-sims`, `c0-lef` and the `test-` forms | C0's views and own checks of its routed block |
| `check-dropin`, `test-check-dropin` | a revision's abstract and timing models against A0's committed ones (outline, pins, supply straps, M7, `clk` capacitance, insertion) |
| `port-checks`, `test-port-checks` | per mode and corner, each port's slack under the standalone constraints of a revision's views against the committed ones, and no path between a port and an SRAM |
| `c0-signoff` | C0 alone to GDS, its views, `signoff run --release` on `signoff/wfq_slice_c0.toml` and C0's own checks (run 35: 1 h 28 min from a clean checkout) |
| `signoff-a0b0` | A0 to GDS and the B0 ECO, without C0: the A0 and B0 lists of `make signoff` (run 36: 2 h 8 min) |
| `route-first-pass`, `route-markers`, `test-route-markers` | the flow's detailed route of a globally routed database stopped after its first pass, and the cells, rails and layers under its markers (run 37 on C0: 19,193 markers in 13 min, 23.6 GB) |

## Targets and measured results

Run 26 is `make signoff` on 8 threads from a clean checkout of 2469150,
with an empty HOME, on a machine that kept nothing of earlier runs. It
rebuilt A0 to GDS in 3 h 24 min and gave SIGNOFF PASS at `wfq_slice` with
`--release`. It built B0 by the ECO, whose sign-off failed only on the
committed B0 timing models, which were older than the rerouted B0.
afa1097 commits the models that run 26 built. Run 27 is `make signoff` of
afa1097 in run 26's checkout and build, so A0's layout and the B0 ECO were
kept, and both sign-off runs and every own check ran again (record 26).
Run 28 is `make signoff THREADS=8` of 7a37952, which has afa1097's build
files, from a fresh clone with an empty HOME and build: both revisions
gave SIGNOFF PASS with the release bars and every figure below again, and
its GDS of both revisions show no XOR difference from run 26's on any
layer (record 28). Figures are from those runs unless a row names another.
Run 26's A0 repeated run 24's (7b68600) in every figure that both
recorded.

| target | A0 | B0 | run |
|---|---|---|---|
| sustained grants, at least 141 per us | 141.72 per us | 141.72 per us | sign-off, run 26 |
| all tag flows in one bank | 121.85 per us | 121.85 per us | sign-off, run 26 |
| mutants, at least 26/30 and 14/20 | 30/30 and 20/20 | 30/30 and 20/20 | sign-off, runs 24 and 26 |
| coverage, at least 90% | 100% of lines and branches | 100% of 571 lines and 298 branches | sign-off, runs 24 and 26 |
| placed WNS at SS no worse than -59 ps | -8.4 ps | (A0's placement) | run 23, placement (1e1ce58) |
| setup and hold in both modes, SS/TT/FF, extracted | setup +7.2 ps (func SS), hold +4.5 ps (FF, a scan link) | setup +7.18 ps, hold +4.50 ps, the same paths | sign-off, run 26; SRAM paths are estimates |
| root node slack at least 100 ps (A0; B0 spends it on the tie-break) | 139.3 ps | 64.9 ps | `make eco-b0-timing` on runs 26 and 28, the flow's extraction |
| clock insertion at most 550 ps | 379.7 ps at the latest flop | A0's tree | run 26, `make check-clock` with sign-off's SS SPEF |
| clock skew at most 100 ps | 92.1 ps (69.0 ps in run 22) | A0's tree | run 26, `make check-clock` |
| SRAM clocks within 60 ps of the flop mean | 53.7 ps, tag bank 4 (36.9 ps in run 22) | A0's tree | run 26, `make check-clock` |
| global route without overflow | 0 overflow | ECO routed incrementally | run 26 |
| routing and DRC clean | 0 faults, DRC clean | 0 faults, DRC clean | sign-off, run 26 |
| static IR drop at most 2% | VDD 1.5041%, VSS 1.2441% | VDD 1.5041%, VSS 1.2441% | sign-off, runs 24 and 26 |
| slew at most 0.32 ns | 0.2877 ns at SS | 0.2877 ns at SS | sign-off, runs 24 and 26 |
| power | 70.91 mW at TT (SRAMs from typical-only views) | 70.90 mW | sign-off, run 26 |
| cells, ceiling 100,000 (estimate 50,000) | 65,810 routed | the same cells | run 26, `make check-layout` |
| SLVT share at most 35% | 14.9% routed | the same cells | run 26, `make check-layout` |
| utilisation 46% at the floorplan | 45.9% | | run 26; the floorplan stops beyond 46 ± 1% |
| die area at most 36,600 um2 | 36,551.7 um2, frozen | the same outline | run 26 |
| hold cells (aim under 2,000) | 1,389 put in by the tree stage, 1,510 in the routed block | | run 24 (8,309 in run 13) |
| scan chains of at most 420 flops | 18 chains, longest 409; all shift in simulation | the same chains, all shift | run 26, `make scan-sim` |
| B0: at most 30 spare cells per change | | 11 (tie-break) and 20 (flag), counted on the B0 database | run 26, `make eco-b0` |
| B0: layers below M1 equal to A0's | | no difference on 17 layers; M1 to M6 and V1 to V5 differ | run 26, `make eco-xor` |
| B0: placement, clock tree, base layers, pins, outline, ports frozen | | 6 of 6 | sign-off `frozen`, run 26 |

Spare cells, from `build/eco/b0/spares.txt` (run 26): the tie-break took
5 INVx1, 3 AO21x1, 1 NAND2x1, 1 NOR2x1 and the spare scan flop
`spare_root_sdfh_2`, all in the root group, with 18.25 um of wire driven;
the flag took 9 NOR2x1, 6 NAND2x1, 3 INVx1, 1 AO21x1 and one spare scan
flop from groups 3 and 4 beside the response pins, with 193.33 um. Left
after B0: 2,162 of A0's 2,193 (405 INVx1, 413 BUFx2, 406 NAND2x1, 403
NOR2x1, 409 AO21x1, 126 SDFHx1) and a TIELOx1 in each of the 64 groups.
Wallisite-WFQ integration, Spare cells, gives them by group.

## C0 stepping

C0 has B0's function, with the tie-break and the zero-length flag built in
the RTL, and A0's clock, loop, throughput and limits, and it must be a
drop-in for A0 and B0. Its job is power: the standard cells must take at
most 9.3 mW (`cell_power_mw`) and the block at most 70.9 mW. Its RTL is a
patch of its own (`c0/rtl.patch`) on B0's, which puts 246 clock gates on
every register bank that loads on an enable (6,940 of 7,206 flops, where
A0 gates 3,840; the loop's cycle-3 launch registers stay on the free
clock), and its flow settings live in `c0/`: a clock tree from LVT BUFx4
to BUFx12 instead of BUFx24, no tree below a gate, leaf buffers of at most
20 flops under the gates, a buffer of its own for each SRAM clock, and the
root timed at the period. The specification's C0 section gives the gating
table, the budget and the tree, and the design review's C1 to C5, RR1 to
RR4 and D1 to D6 the faults found in the plan and in C0's passes.

Run 34 (9a361a7, record 34) took C0 to GDS, and with its views committed
(bfe400f) the sign-off command gave `SIGNOFF PASS wfq_slice_c0: 28
passed`. Runs 31 (record 31) and 33 (record 32) were the passes before
it. The figures below are run 34's.

Power at TT on the workload run, by sign-off (runs 29 and 34):

| group (mW) | A0 | C0 |
|---|---|---|
| clock network | 5.508 | 1.667 |
| registers | 4.050 | 1.212 |
| other logic | 2.827 | 2.235 |
| standard cells (goal at most 9.3) | 12.384 | 5.114 |
| SRAMs, typical-only views and budgets | 58.526 | 58.548 |
| block (goal at most 70.9) | 70.911 | 63.662 |

| class (count, mW) | A0 | C0 |
|---|---|---|
| clock buffers | 948, 5.244 (946 BUFx24) | 540, 1.414 (501 BUFx8) |
| clock dummy loads | 576, 0.224 | 56, 0.121 |
| clock gates | 128, 0.039 | 246, 0.132 |
| flops | 7,200, 3.913 | 7,206, 1.074 |
| hold cells | 1,510, 0.006 | 1,097, 0.005 |
| spare cells (128 spare flops among them) | 2,257, 0.139 | 2,182, 0.140 |
| other logic | 53,298, 2.819 | 49,884, 2.228 |

The estimate (`make power-estimate`, the workload run on a stage's own
netlist) read 12.282 mW for A0 at the clock tree stage and 4.990 mW for C0
at global route (run 29 and trial 6 of record 34), 0.10 and 0.12 mW under
sign-off.

| target | A0 (run 29) | C0 (run 34) |
|---|---|---|
| sustained grants, at least 141 per us | 141.72 | 141.72 |
| all tag flows in one bank | 121.85 | 121.85 |
| mutants, at least 26/30 and 14/20 | 30/30, 20/20 | 30/30, 20/20 |
| coverage, at least 90% | 100% | 100% |
| setup and hold, both modes, SS/TT/FF | +7.2 ps, +4.5 ps | +1.0 ps (SS, win_flow to merge_tag), +7.8 ps (FF, a scan link) |
| clock-pin slew at most 60 ps at TT | passes | 56.4 ps, none over |
| clock skew at most 100 ps | 92.1 ps | 89.6 ps (`make c0-check-clock`) |
| SRAM clocks within 60 ps | 53.7 ps | 18.7 ps |
| clock insertion at most 550 ps | 379.7 ps | 378.2 ps |
| drop-in: outline, pins, straps, M7 | (reference) | all equal |
| drop-in: `clk` within 0.5 fF | 2.36 to 2.61 fF | +0.02 fF at every corner |
| drop-in: insertion within 10 ps | 225.9/332.0 ps at SS | passes at SS; late 23.8 ps early at TT and 29.1 ps at FF |
| port checks and no port-SRAM path | pass (run 29) | pass, every port within 0.0044 ps |
| routing, DRC, LVS, IR, equivalence | pass | pass |
| scan chains of at most 420 flops | 18, longest 409 | 18, longest 409, all shift |
| SLVT share at most 35% | 14.9% | 16.3% |
| spare cells 2 to 3% within 20 um | passes (`make check-layout`) | 2.40%, 16.9 um |

Open for C0 (signoff/pending and the design review):

- The drop-in's late insertion at TT and FF (D3, C3). A0's late insertion
  is set by one spare flop at the end of a long leaf, and C0's tree is
  about 20 ps narrower, so no delay at the root brings early and late
  within 10 ps at every corner. Listed in signoff/pending; the integration
  notes tell a top level that takes C0 to rebalance its tree against C0's
  models.
- The route cost study (RR2): C0's detailed route took 29 min 29 s at
  24.8 GB (run 34), A0's 58 min at 26.3 GB (run 29), with 19,193 and
  20,874 violations after the first pass. Run 37 kept C0's first-pass
  markers: 13,836 of 19,193 on M2, 27% on the followpin rails, mostly over
  logic and scan flops (SDFHx1, then OA211x2), few over hold cells or
  spares (record 37). No fix has been tried, so two detailed routes side
  by side still do not fit in 48 GB.
- C0's synthesis names 78 nets after a function in the bank sequencer
  with the absolute path of the patched source in the name, so C0's
  netlist and database differ between checkouts in different folders
  (runs 34 and 35). Their layout, views and figures were the same.
- In shift mode 302 of C0's ports have no timed path (A0 and B0: 136),
  since nearly every chain starts or ends behind a gate, which the timer
  leaves unclocked in that mode (integration notes).

## Closed and open

Closed: full-size RTL and reference model, the self-checking bench (12 runs,
all passing), mutants and coverage, constraints for both modes, the flow to
GDS, the B0 patch within its gate budget, the B0 ECO from spare cells, the
hand-off views of both revisions (`make views`) and the integration
notes (Wallisite-WFQ integration), and
the project's own checks, each shown to fail on a bad input. The RTL is
frozen at e000bd7 (see the specification), and the outline with it.

Open and weak points:

- The clock targets pass with less margin than run 22's: skew 92.1 ps
  against 100 and the SRAM clocks 53.7 ps against 60 (records 24 and 26).
  What moved the tree was not traced.
- Hold is +4.5 ps at FF on a scan link in both revisions. A flat timing of
  the chip reads a block's inner hold a few ps worse than the block alone,
  so the margin is thin for chip integration.
- The SRAM paths are timed from typical-only views; their power comes from
  the views and the budget.
- The B0 ECO's router does not check corner spacing against the wiring that
  it holds; the checker rounds catch that (3 rounds in runs 26 and 28). In
  round 3 the router keeps one M2 short through all its passes; its report
  in runs 26 and 28 puts it between `spare_root_tie` and the ECO's own
  obstructions over round 2's fault, which are gone before the checker
  runs. The checker found no fault there, and sign-off's routing and DRC
  checks passed.
- The equivalence of both revisions rests on the sign-off command's `equiv`
  and `rtl` checks. In run 26 B0's passed 6 of 6 items each, every output,
  register and macro input proved, none by random runs; both compare with
  `scan_en` at 0 and leave the scan outputs out, which the scan shift
  simulation covers.

## Release 1.0

Release 1.0 is commit afa1097. Run 28 is `make signoff THREADS=8` in a
fresh clone of 7a37952, with an empty HOME and an empty `build/`, alone on
the machine. 7a37952 differs from afa1097 only in this README, the records
in runs/, the ECO notes and the integration notes, which no build step or
check reads. The run rebuilt A0 to GDS, ran the B0 ECO on it, built the
views of both revisions and ran both sign-off runs and every own check. It
ended:

```
== a0:
SIGNOFF PASS wfq_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
== b0:
SIGNOFF PASS wfq_slice_b0: 30 passed; not applicable: lock, antenna, levels, faults
signoff: 4 passed, 0 failed
```

Both sign-off runs had the release bars (`--release`), and every own
script passed in both lists (`a0: 10 passed, 0 failed`, `b0: 8 passed, 0
failed`), each failing form failing on its bad input: A0's layout,
floorplan, M7 in the database and the abstract, clock, scan shift and
four-state runs; B0's bench and gate counts, XOR, spare count and list,
scan shift and four-state runs, and abstract. The views that `make views`
built are byte-equal to the committed ones, and sign-off's `rebuilt`
passed 4 of 4 for each revision. The run took 4 h 46 min 32 s (A0 to GDS
3 h 39 min 53 s). Run 27, at afa1097 itself on run 26's build, had given
the same two lines of PASS in 36 min 25 s (record 26).

At the release signoff/pending was empty. Later commits add this README's text and the
records, and change no file that a build or a check reads.

## Release 1.1

Release 1.1 is commit bfe400f, and adds C0. The three levels do not fit one
session, so release 1.1 ran as two targets, each from a fresh clone of
bfe400f with an empty HOME and an empty `build/`, on 8 threads (record
35):

- Run 35, `make c0-signoff`: 1 h 27 min 52 s, peak 25.4 GB.
  `SIGNOFF PASS wfq_slice_c0: 29 passed` with `--release`; own checks `c0:
  8 passed, 1 failed (c0-dropin)`, the drop-in's late insertion at TT and
  FF, which signoff/pending lists. The views it built equal the committed
  ones, and its GDS shows no XOR difference from run 34's.
- Run 36, `make signoff-a0b0`: 2 h 8 min 27 s, peak 26.4 GB. `SIGNOFF PASS
  wfq_slice: 29 passed` and `SIGNOFF PASS wfq_slice_b0: 30 passed`, both
  with `--release`; own checks `a0: 10 passed, 0 failed`, `b0: 8 passed, 0
  failed`. Every sign-off figure equals release 1.0's, and both GDS show no
  XOR difference from run 29's, a rebuild of release 1.0 (run 28's GDS
  were no longer at hand).

Run 36 started when run 35's detailed route reached its third pass, so
that the two detailed routes did not overlap. `make signoff`, which runs
all three levels in one go, has not run at this commit.

At the release signoff/pending held one row, the drop-in's insertion
(`c0-dropin`), which is the project's own and not a sign-off check. Later
commits add this README's text and the records, and the route cost
study's script and targets (`c0/route_cost.mk`, which the Makefile
includes); they change no recipe or input of the release's builds and
checks. CI passed 15 of 15 steps in 11 min 30 s at 18c9856 from a fresh
clone with an empty HOME, beside A0's detailed route of run 36.
