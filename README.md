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

The routed block (run 13, `make picture STAGE=final`). The ten SRAMs are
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
19 min 57 s from a clean clone of commit 5c0061f, with an empty HOME,
beside a detailed routing run on 8 threads (18 min 47 s at 9753860 on an
otherwise idle machine, so the 20 minutes are nearly used up). It runs:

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
| `eco` | threshold swaps on the routed block, which need no new wires; beside the path to GDS until a sign-off run has checked it (run 12) |
| `check-clock`, `test-check-clock` | clock tree targets on the routed tree, timed with sign-off's SS SPEF of that database (the placement estimate is printed beside them), and the check failing on an SRAM clock pin taken off the tree and on a missing SPEF |
| `test-floorplan` | the floorplan stopping on a synthesis that misses 46% utilization at the frozen outline |
| `test-check-m7` | the layout check failing on a signal wire planted on a reserved M7 track of a routed database |
| `scan-sim`, `xcheck` and their `test-` forms | scan shift through every chain and a four-state reset simulation of a netlist (`NETLIST_DB`) |
| `views`, `check-lef`, `test-check-lef` | hand-off views of a revision into `build/views/REVISION` (GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF, standalone SDC), and the abstract's check of the reserved M7 tracks with its failing form |
| `eco-rtl`, `eco-bench`, `eco-gates` | the B0 patch applied to a copy, its bench, and its gate count per change |
| `eco-b0`, `eco-b0-synth`, `eco-b0-timing`, `eco-xor`, `eco-design` and the `test-` forms | the B0 metal-only ECO on the routed A0 database, its resynthesized netlist, its timing, the layer XOR against A0 and its sign-off design file (see eco/README.rst) |
| `signoff` | the block rebuilt to GDS, its views, `signoff run` in every mode and corner, and every own check; 4 h 7 min from a clean checkout on 8 threads (run 13), outside CI |
| `picture` | the layout picture of a stage's database (`STAGE=place` or `final`) |

## Targets and measured results

Run 13 is `make signoff` from a clean checkout of b1f1673; its figures come
from `signoff run` on that layout unless the row says otherwise.

| target | measured | run, commit |
|---|---|---|
| sustained grants, at least 141 per us | 141.72 per us | CI bench (0e1a020); sign-off run 13 |
| all tag flows in one bank | 121.85 per us | CI bench `test=one_bank` (0e1a020); sign-off run 13 |
| mutants, at least 26/30 and 14/20 | 30/30 and 20/20 | CI mutants (afd2ff8; run 13 had 19/20) |
| coverage, at least 90% | 100% of lines, 100% of branches | CI coverage (0e1a020) |
| placed WNS at SS no worse than -59 ps | +17.0 ps after detailed placement; +15.1 ps after global placement | run 07 (f0c856f); CI gplace (0e1a020) |
| setup and hold in both modes, SS/TT/FF, extracted | setup +14.2 ps, hold +12.8 ps (SRAM paths are estimates) | run 13 (b1f1673) |
| root node slack at least 100 ps | 116.0 ps on the routed block with sign-off's SS parasitics | run 13 (b1f1673), `flow/report_place.tcl` |
| clock insertion at most 550 ps | 387.6 ps at the latest flop (427.2 ps estimated from placement) | run 13 layout, `make check-clock` with sign-off's SS SPEF (91ab69d) |
| clock skew at most 100 ps | **107.5 ps, missed** (82.6 ps estimated) | run 13 layout, `make check-clock` (91ab69d) |
| SRAM clocks within 60 ps of the flop mean | 45.6 ps (42.5 ps estimated) | run 13 layout, `make check-clock` (91ab69d) |
| global route without overflow | 0 overflow | run 13 (b1f1673) |
| routing without DRC marker | 0 markers; the router ended at 0 after 7 passes | run 13 |
| static IR drop at most 2% | VDD 1.9274%, VSS 1.2447% | run 13 |
| slew at most 0.32 ns | worst 0.3188 ns at SS | run 13 |
| power | 70.9 mW at TT (SRAMs from typical-only views) | run 13 |
| cells, ceiling 100,000 (estimate 50,000) | 62,487 placed, 72,584 routed | CI gplace (1420dec); run 13 |
| SLVT share at most 35% | 13.7% routed | run 13 |
| utilisation 46% at the floorplan | 45.9% | CI gplace (1420dec); the floorplan stops beyond 46 ± 1% (e1b8a7b) |
| die area at most 36,600 um2 | 36,551.7 um2, frozen | run 13; fixed in the floorplan since e1b8a7b |
| hold cells (aim under 2,000) | 1,596 after global route | run 16 (24f3d7c); 8,309 in run 13 |
| scan chains of at most 420 flops | 18 chains, longest 409; all shift in simulation | run 13, `make scan-sim` |
| spare cells 2 to 3%, a group within 20 um | 2.18% of routed cell area, 16.9 um | run 13, `make check-layout` |
| B0 changes at most 30 gates each | 8 and 8 cells | `make eco-gates`, c045e78; run 13 |

## Closed and open

Closed: full-size RTL and reference model, the self-checking bench (12 runs,
all passing), mutants and coverage in CI, constraints for both modes, the
flow to GDS, the B0 patch within its gate budget, and the project's own
checks, each shown to fail on a bad input. The RTL is frozen at e000bd7
(see the specification), and the outline with it. `make signoff` from a
clean checkout of b1f1673 (run 13) built the block to GDS, and
`signoff run signoff/wfq_slice.toml --record` on that layout gave SIGNOFF
PASS (28 checks passed) and wrote `runs/signoff.csv`. The signed-off A0 is
that layout.

Since then the flow has changed, so a checkout of the present commit builds
a new A0 that is not signed off yet:

- Hold repair was fixed at its causes (records 14 to 16): chains grouped by
  clock gate and leaf, a 15 ps margin derived from the flow-to-sign-off
  correlation, and the kit's delay cells for hold alone. Hold cells fell
  from 8,309 to 1,596 at global route (run 16).
- A VDD strap on M8 along the top edge, for the drop at the SRAM clock
  buffers (1.9274% in run 13).
- The bench checks the bank schedule at the SRAM pins, which kills the last
  surviving control mutant (20 of 20, CI).
- `make check-clock` judges the routed tree with sign-off's SPEF. On run
  13's layout that gives a skew of 107.5 ps against the limit of 100 (82.6 ps
  estimated from placement), so run 13 misses its own clock target on the
  routed tree; the cause was a branch net's detour to a leaf (record 15).

Open and weak points:

- Run 16, the build with these changes, was in the fifth pass of detailed
  routing (39 faults left) when this commit was made. It has no sign-off result, so its routed tree and
  SRAM clocks (tag bank 3 arrived 65 ps after the flop mean at global
  route, FF) are unchecked.
- The `record` check compares a run with `runs/signoff.csv`, which holds
  run 13's figures. A clean `make signoff` of a commit whose layout moved
  fails that check until the new layout is recorded and committed, so a
  direct SIGNOFF PASS takes a second clean run of the recorded commit.
- B0 is built by `make eco-b0` and passed both equivalence checks on run
  13's block, but its root tie-break misses setup by 179.2 ps (record 17).
  The A0 flow has to keep the root's half select as one net and time
  `key_equal` inside the 100 ps reserve; the RTL stays frozen.
- Paths that touch the SRAMs are timed from typical-only views, and their
  power comes from the views and the budget.
- The ECO stage for A0 repairs only by threshold swaps and is beside the
  path to GDS (run 12).
