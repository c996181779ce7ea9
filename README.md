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

`.ci/run` calls `make ci` (scripts/ci.sh). It passed 7 of 7 steps in
18 min 8 s from a clean clone of a36514d with an empty HOME, beside a
sign-off run, and in 19 min 10 s at 1e1ce58 while a sign-off build routed
beside it on 8 threads. At 7acf6b4 it passed 7 of 7 in 29 min 23 s, but
beside B0's sign-off run, B0's views, its own checks and a second B0
build, which held most of the cores; it was not timed again on an idle
machine. The flow's per-stage metric reports are left out in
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
| `eco` | threshold swaps on the routed block for setup and slew, chosen with extracted parasitics; they need no new wires. On the way to GDS since record 22. In run 24 it made one swap, from -2.7 to +5.7 ps with its own extraction, and sign-off of that block read +7.2 ps (record 24) |
| `check-clock`, `test-check-clock` | clock tree targets on the routed tree, timed with sign-off's SS SPEF of that database (the placement estimate is printed beside them), and the check failing on an SRAM clock pin taken off the tree and on a missing SPEF |
| `test-floorplan` | the floorplan stopping on a synthesis that misses 46% utilization at the frozen outline |
| `test-check-m7` | the layout check failing on a signal wire planted on a reserved M7 track of a routed database |
| `scan-sim`, `xcheck` and their `test-` forms | scan shift through every chain and a four-state reset simulation of a netlist (`NETLIST_DB`) |
| `views`, `check-lef`, `test-check-lef` | hand-off views of a revision into `build/views/REVISION` (GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF, standalone SDC), and the abstract's check of the reserved M7 tracks with its failing form |
| `eco-rtl`, `eco-bench`, `eco-gates` | the B0 patch applied to a copy, its bench, and its gate count per change |
| `eco-b0`, `eco-b0-synth`, `eco-b0-timing`, `eco-xor`, `eco-design` and the `test-` forms | the B0 metal-only ECO on the routed A0 database, its resynthesized netlist, its timing, the layer XOR against A0 and its sign-off design file (see eco/README.rst) |
| `signoff` | the block rebuilt to GDS, its views, `signoff run` in every mode and corner, every own check, then the B0 ECO and its checks; 3 h 57 min to GDS from a clean checkout on 8 threads (run 24), outside CI |
| `picture` | the layout picture of a stage's database (`STAGE=place` or `final`) |

## Targets and measured results

Run 24 is `make signoff` from a clean checkout of 7b68600 on 8 threads,
whose flow files are the present commit's. Its own `signoff run` gave
SIGNOFF PASS at `wfq_slice` directly, with the record check against the
earlier file, and a recorded run on the same layout gave SIGNOFF PASS and
wrote `runs/signoff.csv` (record 24). Figures are from those runs unless a
row names another.

| target | measured | run, commit |
|---|---|---|
| sustained grants, at least 141 per us | 141.72 per us | sign-off run 24 (7b68600) |
| all tag flows in one bank | 121.85 per us | sign-off run 24 |
| mutants, at least 26/30 and 14/20 | 30/30 and 20/20 | sign-off run 24 |
| coverage, at least 90% | 100% of lines, 100% of branches | sign-off run 24 |
| placed WNS at SS no worse than -59 ps | -8.4 ps | run 23, placement (1e1ce58) |
| setup and hold in both modes, SS/TT/FF, extracted | setup +7.2 ps (func SS), hold +4.5 ps (FF, a scan link); SRAM paths are estimates | run 24 |
| root node slack at least 100 ps | 139.3 ps, routed, with sign-off's SS SPEF (`flow/report_place.tcl`) | run 24 |
| clock insertion at most 550 ps | 379.7 ps at the latest flop | run 24, `make check-clock` with sign-off's SS SPEF |
| clock skew at most 100 ps | 92.1 ps (69.0 ps in run 22) | run 24, `make check-clock` |
| SRAM clocks within 60 ps of the flop mean | 53.7 ps, tag bank 4 (36.9 ps in run 22) | run 24, `make check-clock` |
| global route without overflow | 0 overflow | run 24 |
| routing without DRC marker | 0 markers; DRC clean | run 24 |
| static IR drop at most 2% | VDD 1.5041%, VSS 1.2441% | run 24 |
| slew at most 0.32 ns | 0.2877 ns at SS | run 24 |
| power | 70.91 mW at TT (SRAMs from typical-only views) | run 24 |
| cells, ceiling 100,000 (estimate 50,000) | 65,810 routed | run 24 |
| SLVT share at most 35% | 14.9% routed | run 24, `make check-layout` |
| utilisation 46% at the floorplan | 45.9% | run 24; the floorplan stops beyond 46 ± 1% |
| die area at most 36,600 um2 | 36,551.7 um2, frozen | run 24; fixed in the floorplan since e1b8a7b |
| hold cells (aim under 2,000) | 1,389 put in by the tree stage, 1,510 in the routed block | run 24 (8,309 in run 13) |
| scan chains of at most 420 flops | 18 chains, longest 409; all shift in simulation | run 24, `make scan-sim` |
| B0 changes at most 30 spare cells each | 11 (tie-break) and 20 (flag) | B0 on run 24's A0, `make eco-b0` |
| B0 routing and DRC | **8 corner-spacing faults and 1 DRC marker, missed**, all on ECO-routed wires (the ECO's router reported 0) | B0 on run 24's A0, sign-off |
| B0 layers below M1 equal to A0's | no difference on 17 layers (`make eco-xor`) | B0 on run 24's A0 |
| B0 setup and hold, extracted | setup +7.2 ps (func SS), hold +4.5 ps (FF); root 64.6 ps with the tie-break (flow extraction) | B0 on run 24's A0, sign-off and `make eco-b0-timing` |

## Closed and open

Closed: full-size RTL and reference model, the self-checking bench (12 runs,
all passing), mutants and coverage, constraints for both modes, the flow to
GDS, the B0 patch within its gate budget, and the project's own checks,
each shown to fail on a bad input. The RTL is frozen at e000bd7 (see the
specification), and the outline with it.

`make signoff` from a clean checkout of 7b68600 (run 24) built A0 to GDS
and its own `signoff run` gave SIGNOFF PASS at `wfq_slice` (28 checks
passed), with every own check passing on the routed block: layout, M7
reservation in the database and the abstract, scan shift through all 18
chains, the four-state reset run, the clock targets on sign-off's SPEF, and
the failing form of each. `signoff run --record` on the same layout passed
too and wrote `runs/signoff.csv`. The A0 abstract and timing models are
committed under `views/a0/`, and sign-off compares them with the ones that
`make views` builds (`[[rebuilt]]`).

Open and weak points:

- The run that passed is of 7b68600. The present commit adds the record,
  the committed A0 views with their `[[rebuilt]]` entries and documents,
  and changes no file that the A0 flow reads; its own clean `make signoff`
  has not been run.
- The clock targets pass with less margin than run 22's: skew 92.1 ps
  against 100 and the SRAM clocks 53.7 ps against 60 (record 24). What moved
  the tree was not traced.
- Hold is +4.5 ps at FF on a scan link. A flat timing of the chip reads a
  block's inner hold a few ps worse than the block alone, so the margin is
  thin for chip integration.
- The SRAM paths are timed from typical-only views; their power comes from
  the views and the budget.
- B0, built on run 24's A0 (record 24): 11 and 20 spares, the XOR clean
  below M1, and its sign-off passed slack, frozen, equiv, rtl, gatesim,
  lvs, ir and electrical among 25 checks. Routing (8 corner-spacing faults
  on M2 and M3) and DRC (one M3 corner-to-corner marker) fail on wires
  that the ECO routed, though the ECO's router reported none; both are
  pending rows, not yet rerouted. The B0 views are committed under
  `views/b0/` with `[[rebuilt]]` entries, and `runs/signoff.csv` holds
  B0's recorded figures of that layout. There is no release yet.
