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

![Placed block](runs/place.png)

The placed block (run 04). The ten SRAMs are dark grey. Flip-flops, which
keep their unit's name through flat synthesis, are coloured by unit: the
selection tree blue, the rescan green, the bank sequencer orange, the tag
update purple, the weight store red, the intake teal, grants and replies
yellow. Other cells are grey and spare cells magenta.
Functional pins are on the west edge and scan pins on the south edge.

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

`.ci/run` calls `make ci` (scripts/ci.sh). It ran in 16 min 14 s from a
clean clone of commit fbc9999, with an empty HOME, on an otherwise idle
machine (18 min 5 s at 0e1a020 beside a routing run). It runs:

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
| `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stage by stage to GDS; each stage is redone only when the content of its inputs changes. `eco` repairs the routed block by threshold swaps, which need no new wires (run 12) |
| `check-clock`, `test-check-clock` | clock tree targets on a built tree, and the check failing on an SRAM clock pin taken off the tree |
| `test-check-m7` | the layout check failing on a signal wire planted on a reserved M7 track of a routed database |
| `scan-sim`, `xcheck` and their `test-` forms | scan shift through every chain and a four-state reset simulation of a netlist (`NETLIST_DB`) |
| `eco-rtl`, `eco-bench`, `eco-gates` | the B0 patch applied to a copy, its bench, and its gate count per change |
| `signoff` | the block rebuilt to GDS, `signoff run` in every mode and corner, and every own check; takes hours, outside CI |
| `picture` | the layout picture of the placed block |

## Targets and measured results

| target | measured | run, commit |
|---|---|---|
| sustained grants, at least 141 per us | 141.72 per us | CI bench, 0e1a020 |
| all tag flows in one bank | 121.85 per us | CI bench `test=one_bank`, 0e1a020 |
| mutants, at least 26/30 and 14/20 | 30/30 and 19/20 | CI mutants, 0e1a020 |
| coverage, at least 90% | 100% of lines, 100% of branches | CI coverage, 0e1a020 |
| placed WNS at SS no worse than -59 ps | +17.0 ps after detailed placement; +15.1 ps after global placement | run 07 (f0c856f); CI gplace (0e1a020) |
| root node slack at least 100 ps | 131.1 ps after global placement, 133.6 ps after placement, 124.7 ps after global route (78.1 ps before the flow constraint) | CI (0e1a020); runs 07 and 08 (f0c856f); run 04 (9e23057) |
| cells, ceiling 100,000 (estimate 50,000) | 62,487 placed, 73,399 after the clock tree and global route | CI gplace (1420dec), run 05 (1b4c34e) |
| SLVT share at most 35% | 15.3% | CI gplace (1420dec) |
| utilisation 46% at the floorplan | 45.9% | CI gplace (1420dec) |
| scan chains of at most 420 flops | 18 chains, longest 409 | CI gplace (1420dec) |
| spare cells 2 to 3%, a group within 20 um | 2.47%, 16.9 um | CI gplace (1420dec) |
| B0 changes at most 30 gates each | 8 and 8 cells | `make eco-gates`, c045e78 |
| clock skew at most 100 ps | 184 ps (not met) | run 05 (1b4c34e) |
| global route without overflow | 0 overflow, WNS -1.3 ps, no hold miss | run 05 (1b4c34e) |
| setup and hold in both modes, SS/TT/FF, extracted | setup +9.8 ps, hold +4.3 ps (SRAM paths estimates) | sign-off run 10 (layout of 1b4c34e) |
| routing without DRC marker | 4 M4 spacing markers at the tag bank stacks | sign-off run 10 |
| static IR drop at most 2% | 2.0129% on VDD | sign-off run 10 |
| power | 71.1 mW (an estimate: typical-only SRAM views) | sign-off run 10 |

## Closed and open

Closed: full-size RTL and reference model, the self-checking bench (12 runs,
all passing), mutants and coverage in CI, constraints for both modes, the flow
to GDS, the B0 patch within its gate budget, and the project's own checks,
each shown to fail on a bad input. The RTL is frozen at e000bd7 (see the
specification). The first sign-off run (run 10) passed 23 checks, among them
setup and hold in both modes at all three corners, gate-level simulation,
equivalence, LVS and DRC; the scan shift and four-state checks passed on the
final netlist.

Open (signoff/pending lists each with its figure):

- Sign-off run 10 failed on four M4 spacing markers at the tag bank stacks
  (floorplan fix 0207cf4, not routed yet), a VDD drop of 2.0129% against 2%,
  and one pin 4 ps over the slew limit at SS. Its structure and crossing
  failures were configuration and pass now on the same layout.
- The clock tree misses its own targets: 184 ps of skew against 100, the
  latest flop at 637.7 ps against 550, an SRAM clock 169.6 ps from the mean
  against 60. Hold repair put about 4,000 buffers on scan paths.
- The root keeps 133.6 ps after placement and 124.7 ps after global route
  with the flow constraint of runs 07 and 08, but that database has not been
  detail-routed; run 10's layout predates the constraint.
- `make signoff` has not yet been run from a clean checkout end to end; the
  first full pass was built stage by stage in the working build folder.
- One control mutant survives (bank enable of idle slots stuck at 1): it only
  adds SRAM reads that no output uses, which no port-level test can see.

The block is not signed off.
