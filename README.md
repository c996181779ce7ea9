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

The routed block (run 22, `make picture STAGE=final`). The ten SRAMs are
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
18 min 8 s from a clean clone of a36514d with an empty HOME, beside a
sign-off run, and in 19 min 10 s at 1e1ce58 while a sign-off build routed
beside it on 8 threads. The flow's per-stage metric reports are left out in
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
| `signoff` | the block rebuilt to GDS, its views, `signoff run` in every mode and corner, every own check, then the B0 ECO and its checks; 4 h 3 min to GDS from a clean checkout on 8 threads (run 22), outside CI |
| `picture` | the layout picture of a stage's database (`STAGE=place` or `final`) |

## Targets and measured results

Run 22 is `make signoff` from a clean checkout, built on 460be32's flow;
its sign-off figures come from the build's own `signoff run`, which a
recorded run on the same layout repeated. Run 22 is not signed off: it
misses setup by 13.3 ps and the slew limit on one net (see below). Run 18
(f74df9d) is the last layout that gave SIGNOFF PASS. The present commit's
flow differs from 460be32 in the root's reserve limit, a second slew repair
after global route and the threshold-swap stage on the way to GDS (records
22 and 23), and has not been routed.

| target | measured | run, commit |
|---|---|---|
| sustained grants, at least 141 per us | 141.72 per us | sign-off run 22 (460be32) |
| all tag flows in one bank | 121.85 per us | sign-off run 22 |
| mutants, at least 26/30 and 14/20 | 30/30 and 20/20 | sign-off run 22 |
| coverage, at least 90% | 100% of lines, 100% of branches | sign-off run 22 |
| placed WNS at SS no worse than -59 ps | -8.4 ps | run 23, placement (1e1ce58) |
| setup and hold in both modes, SS/TT/FF, extracted | **setup -13.3 ps, missed** (6 endpoints, func SS); hold +3.8 ps (FF); the swap stage took setup to +1.5 ps on the same block with its own extraction; run 18 passed with +5.2 and +6.4 ps | run 22; run 18 (f74df9d) |
| root node slack at least 100 ps | **83.5 ps, missed**, routed with sign-off's SS SPEF (`flow/report_place.tcl`); 114.1 ps at global route with the reserve limit fixed | run 22; run 23 (1e1ce58) |
| clock insertion at most 550 ps | 361.9 ps at the latest flop | run 22, `make check-clock` with sign-off's SS SPEF |
| clock skew at most 100 ps | 69.0 ps (113.0 ps in run 18, before the tree moved to M4 to M6) | run 22, `make check-clock` |
| SRAM clocks within 60 ps of the flop mean | 36.9 ps, tag bank 4 | run 22, `make check-clock` |
| global route without overflow | 0 overflow | runs 22 and 23 |
| routing without DRC marker | 0 markers after 8 passes; DRC clean | run 22 |
| static IR drop at most 2% | VDD 1.5313%, VSS 1.4084% | run 22 |
| slew at most 0.32 ns | **0.3329 ns, missed** at SS, 30 loads of one net; none over after the second slew repair (global route database) or the swap stage (routed block) | run 22 |
| power | 70.97 mW at TT (SRAMs from typical-only views) | run 22 |
| cells, ceiling 100,000 (estimate 50,000) | 65,908 routed | run 22 |
| SLVT share at most 35% | 14.9% routed | run 22, `flow/report_place.tcl` |
| utilisation 46% at the floorplan | 45.9% | run 22; the floorplan stops beyond 46 ± 1% |
| die area at most 36,600 um2 | 36,551.7 um2, frozen | run 22; fixed in the floorplan since e1b8a7b |
| hold cells (aim under 2,000) | 1,397 put in by the tree stage and global route | run 22 (8,309 in run 13) |
| scan chains of at most 420 flops | 18 chains; all shift in simulation | run 22, `make scan-sim` |
| B0 changes at most 30 spare cells each | 11 (tie-break) and 20 (flag), 0 routing faults after the ECO | run 22's A0, `make eco-b0` |
| B0 layers below M1 equal to A0's | no difference on 17 layers (`make eco-xor`) | run 22's A0 and B0 |

## Closed and open

Closed: full-size RTL and reference model, the self-checking bench (12 runs,
all passing), mutants and coverage, constraints for both modes, the flow to
GDS, the B0 patch within its gate budget, and the project's own checks,
each shown to fail on a bad input. The RTL is frozen at e000bd7 (see the
specification), and the outline with it.

`make signoff` from a clean checkout of f74df9d (run 18) built the block to
GDS with the hold repair at its causes, and `signoff run --record` on that
layout gave SIGNOFF PASS and wrote `runs/signoff.csv`; that layout missed
two clock targets. Run 22, a clean build of 460be32 with the tree on M4 to
M6, met every clock target on its routed tree (skew 69.0 ps, SRAM clocks
36.9 ps, insertion 361.9 ps) and every own check, and its sign-off passed
26 checks, the record check against run 18's file among them. It failed two.

Open and weak points:

- Run 22 misses setup by 13.3 ps (a path between two leaves clocked 70 ps
  apart) and the slew limit at 30 loads of one grant-queue enable (0.3329 ns
  at SS). Global route's own database already held 85 pins over the limit
  after the stage's slew repair (which later step raised them was not
  traced); the flow now repairs slew once more at the end of global route. The threshold-swap stage, now on the way to GDS, mended
  both on run 22's block with two swaps (record 22). No build has been
  signed off with these changes.
- The root keeps 83.5 ps on run 22's routed block, against 100. The flow's
  limit took no clock uncertainty; fixed in 1e1ce58, which gave 114.1 ps at
  global route (run 23), not yet routed.
- A direct SIGNOFF PASS from one clean `make signoff` of the closing commit
  is still to come. Run 22's figures lay within 2% of `runs/signoff.csv`,
  which stays run 18's until a layout is signed off.
- B0 on run 22's A0: the single gate took 11 spares and the flag 20, the
  ECO routed with 0 faults, and the XOR against A0 is clean below M1. B0's
  sign-off on that block passed 21 checks (frozen, equiv, rtl, gatesim, lvs,
  ir among them) and failed electrical (A0's slew net); setup read -12.7 ps,
  open on its pending row, and routing, DRC and record had not finished
  when this was written (record 22). Its root path reads -10.6 ps with B0's
  own SPEF. Its
  views and A0's are built by `make views` and not committed.
- Hold at FF is +3.8 ps in run 22, and the SRAM paths are timed from
  typical-only views; their power comes from the views and the budget.
