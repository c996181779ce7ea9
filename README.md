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
signoff` (run 28, below).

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

`.ci/run` calls `make ci` (scripts/ci.sh). At 1bb8582 it passed 7 of 7
steps in 12 min 49 s from a clean clone with an empty HOME, with a 2-minute
timing report on 4 threads beside it. At c9bd1f5 it passed in 14 min 41 s
on an otherwise idle machine. At 2469150 it passed in 21 min 59 s, while run 26's A0 build
ran synthesis to the clock tree on 8 threads beside it. It had passed in 18 min 8 s at a36514d beside a sign-off run, and in
19 min 10 s at 1e1ce58 beside a detailed route on 8 threads. The landing
check's own machine took between 833 s and 1,231 s for the last landings.
The flow's per-stage metric reports are left out in CI: they had cost the
floorplan 1 min 34 s and global placement 46 s, and the placed block is the
same with and without them (every cell's place and every connection
compared, 16daf35). Before that, CI took 21 min 7 s at b709b20 on an
otherwise idle machine, over the 20 minutes that it is given.
Synthesis (about 5 min) and global placement (about 7 min 30 s) are most of
the time. It runs:

- `signoff lock`, and `signoff run signoff/wfq_slice.toml --only
  lock,design,bench,mutants,coverage` beside the flow;
- synthesis and the flow through global placement, with spares, scan chains
  and a first legalization (`make gplace`), and timing in both modes, failing
  on an unconstrained endpoint or a constraint that matches nothing;
- `make check-layout` (floorplan, pins, macros, keep-outs, routing layers,
  the M7 reservation, chains, spares, SLVT share, supplies),
  `make test-check-layout` and `make test-check-sdc` (each own check must
  fail on a bad input), and `make early` (`signoff run --early` on the
  globally placed database).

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
| `signoff` | A0 rebuilt to GDS, then two lists side by side: A0's views, `signoff run --release` in every mode and corner and every own check of the routed block; and the B0 bench and gate counts, the B0 ECO on the routed A0, its views, `signoff run --release` on `signoff/wfq_slice_b0.toml` and B0's own checks (XOR, spares, scan shift, four-state run, abstract). Run 28: 4 h 47 min from a clean checkout on 8 threads (3 h 40 min to GDS), outside CI |
| `picture` | the layout picture of a stage's database (`STAGE=place` or `final`) |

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

signoff/pending is empty. Later commits add this README's text and the
records, and change no file that a build or a check reads.
