# Wallisite-WFQ

Wallisite-WFQ is the weighted fair queueing scheduler of one 50 Gb/s egress
port of a switch traffic manager. It keeps a 30-bit finish tag for each of
4,096 flows in eight 256x64 SRAM banks, with the weights in two 256x128
banks, and grants the eligible flow with the smallest tag through a six-cycle
selection loop: 128 leaf registers, a carry-select compare tree and a 32-to-1
rescan of the winner's group. At 850 MHz that is 141.7 M grants/s. The block
(`wfq_slice`) is built in ASAP7 at the SS corner with the OpenROAD flow
scripts, and is handed to chip integration with its constraints, floorplan,
clock, power grid and closure scripts.

![Routed block](runs/final.png)

The routed block (run 18, `make picture STAGE=final`). The ten SRAMs are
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

`.ci/run` calls `make ci` (scripts/ci.sh). It passed 7 of 7 steps in
19 min 10 s from a clean clone of 1e1ce58 with an empty HOME, while a
sign-off build routed beside it on 8 threads (19 min 12 s at 16daf35 with
the CI change alone). The flow's per-stage metric reports are left out in
CI: they had cost the floorplan 1 min 34 s and global placement 46 s, and
the placed block is the same with and without them (every cell's place and
every connection compared, 16daf35). Before that, CI took 21 min 7 s at
b709b20 on an otherwise idle machine, over the 20 minutes that it is given.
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
| `eco` | threshold swaps on the routed block for setup and slew, chosen with extracted parasitics; they need no new wires. On the way to GDS since record 22, where two swaps took run 22's block from -13.3 ps of setup and 30 pins over the slew limit to +1.5 ps and none; no build has yet been signed off with it |
| `check-clock`, `test-check-clock` | clock tree targets on the routed tree, timed with sign-off's SS SPEF of that database (the placement estimate is printed beside them), and the check failing on an SRAM clock pin taken off the tree and on a missing SPEF |
| `test-floorplan` | the floorplan stopping on a synthesis that misses 46% utilization at the frozen outline |
| `test-check-m7` | the layout check failing on a signal wire planted on a reserved M7 track of a routed database |
| `scan-sim`, `xcheck` and their `test-` forms | scan shift through every chain and a four-state reset simulation of a netlist (`NETLIST_DB`) |
| `views`, `check-lef`, `test-check-lef` | hand-off views of a revision into `build/views/REVISION` (GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF, standalone SDC), and the abstract's check of the reserved M7 tracks with its failing form |
| `eco-rtl`, `eco-bench`, `eco-gates` | the B0 patch applied to a copy, its bench, and its gate count per change |
| `eco-b0`, `eco-b0-synth`, `eco-b0-timing`, `eco-xor`, `eco-design` and the `test-` forms | the B0 metal-only ECO on the routed A0 database, its resynthesized netlist, its timing, the layer XOR against A0 and its sign-off design file (see eco/README.rst) |
| `signoff` | the block rebuilt to GDS, its views, `signoff run` in every mode and corner, every own check, then the B0 ECO and its checks; 4 h 0 min to GDS from a clean checkout on 8 threads (run 18), outside CI |
| `picture` | the layout picture of a stage's database (`STAGE=place` or `final`) |

## Targets and measured results

Run 18 is `make signoff` from a clean checkout of f74df9d; its figures come
from `signoff run --record` on that layout unless the row says otherwise.
The present commit's flow differs from f74df9d in the clock layers and the
root select (records 19 to 21), and its layout has not been routed.

| target | measured | run, commit |
|---|---|---|
| sustained grants, at least 141 per us | 141.72 per us | sign-off run 18 (f74df9d) |
| all tag flows in one bank | 121.85 per us | sign-off run 18 |
| mutants, at least 26/30 and 14/20 | 30/30 and 20/20 | sign-off run 18 |
| coverage, at least 90% | 100% of lines, 100% of branches | sign-off run 18 |
| placed WNS at SS no worse than -59 ps | -16.9 ps (root select rewritten) | run 20, placement (c3139cb) |
| setup and hold in both modes, SS/TT/FF, extracted | setup +5.2 ps, hold +6.4 ps (SRAM paths are estimates) | run 18 (f74df9d) |
| root node slack at least 100 ps | **86.3 ps, missed**, routed with sign-off's SS SPEF (`flow/report_place.tcl`); 102.9 ps at global route with the rewritten select | run 18; run 21 (7d28373, c3139cb) |
| clock insertion at most 550 ps | 405.0 ps at the latest flop | run 18, `make check-clock` with sign-off's SS SPEF |
| clock skew at most 100 ps | **113.0 ps, missed** (68.1 ps estimated from placement); 80.0 ps at global route with the tree on M4 to M6 | run 18; run 21 |
| SRAM clocks within 60 ps of the flop mean | **70.8 ps, missed**, tag bank 3; 43.4 ps at global route with the fix | run 18; run 21 |
| global route without overflow | 0 overflow | runs 18 and 21 |
| routing without DRC marker | 0 markers after 7 passes | run 18 |
| static IR drop at most 2% | VDD 1.5051%, VSS 1.3281% | run 18 |
| slew at most 0.32 ns | worst 0.3198 ns at SS | run 18 |
| power | 71.1 mW at TT (SRAMs from typical-only views) | run 18 |
| cells, ceiling 100,000 (estimate 50,000) | 66,042 routed | run 18 |
| SLVT share at most 35% | 15.0% routed | run 18 |
| utilisation 46% at the floorplan | 45.9% | run 18; the floorplan stops beyond 46 ± 1% |
| die area at most 36,600 um2 | 36,551.7 um2, frozen | run 18; fixed in the floorplan since e1b8a7b |
| hold cells (aim under 2,000) | 1,596 | run 18 (8,309 in run 13) |
| scan chains of at most 420 flops | 18 chains, longest 409; all shift in simulation | run 18, `make scan-sim` |
| spare cells 2 to 3%, a group within 20 um | 2.28% of routed cell area, 17.0 um | run 18, `make check-layout` |
| B0 changes at most 30 spare cells each | 11 (tie-break) and 20 (flag) on a grafted block | run 20, `make eco-b0` |

## Closed and open

Closed: full-size RTL and reference model, the self-checking bench (12 runs,
all passing), mutants and coverage, constraints for both modes, the flow to
GDS, the B0 patch within its gate budget, and the project's own checks,
each shown to fail on a bad input. The RTL is frozen at e000bd7 (see the
specification), and the outline with it.

`make signoff` from a clean checkout of f74df9d (run 18) built the block to
GDS with the hold repair at its causes (1,596 hold cells against run 13's
8,309), and `signoff run signoff/wfq_slice.toml --record` on that layout
gave SIGNOFF PASS (27 checks passed) and wrote `runs/signoff.csv`. Every
own check of the routed block passed except `make check-clock`. The build's
own sign-off run passed the record check only because the recorded run,
beside it in the same clone, had rewritten the file first, so it is not a
direct pass. The signed-off A0 is run 18's layout, with its clock targets
missed.

Open and weak points:

- Run 18's routed tree misses two clock targets of the specification: skew
  113.0 ps against 100, and tag bank 3's clock 70.8 ps from the flop mean
  against 60. Two tree nets were routed round the tag banks (record 19).
  The tree now routes on M4 to M6, which gave 80.0 and 43.4 ps at global
  route (run 21), but it has not been routed in detail.
- The present commit also rebuilds the root's half select from
  `take_half0` in the floorplan and holds `key_equal` to 640 ps, so that B0's
  tie-break is one gate (record 20). Neither change has been routed, so the
  present commit's layout is not signed off, and its record figures are
  unknown. In run 21 the clock root's long input wire lost its two repair
  buffers, which put about 100 ps on every flop's insertion delay (499.8 ps
  at the latest flop at global route, inside 550); the cause is not found.
- A direct SIGNOFF PASS from one clean `make signoff` needs a layout whose
  figures lie within 2% of the committed `runs/signoff.csv`.
- B0 has passed both equivalence checks with the single gate, but only on a
  grafted copy of run 13's block (record 20). No B0 of a present A0 exists,
  and B0 is not signed off. Its views and A0's are built by `make views` and
  not committed.
- Run 18's worst hold is 6.4 ps at FF, on a scan input, and its worst slew
  is 0.3198 ns against 0.32.
- Paths that touch the SRAMs are timed from typical-only views, and their
  power comes from the views and the budget.
- The ECO stage for A0 repairs only by threshold swaps and is beside the
  path to GDS (run 12).
