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

`.ci/run` calls `make ci` (scripts/ci.sh). It runs, in about 20 minutes:

- `signoff lock`, and `signoff run signoff/wfq_slice.toml --only
  lock,design,bench,mutants,coverage` beside the flow;
- synthesis and the flow through global placement with spares and scan
  chains (`make gplace`), with timing in both modes, failing on an
  unconstrained endpoint or a constraint that matches nothing;
- `make check-layout` (floorplan, pins, macros, keep-outs, routing layers,
  the M7 reservation, chains, spares, SLVT share, supplies),
  `make test-check-layout` and `make test-check-sdc` (each own check must
  fail on a bad input), and `make early` (`signoff run --early` on the
  globally placed database).

`make place` continues to detailed placement; `make cts`, `make grt`,
`make route` and `make final` take the block to GDS.

## Targets and measured results

| target | measured | run, commit |
|---|---|---|
| sustained grants, at least 141 per us | 141.72 per us | bench, d5b12fd (`--only lock,design,bench,mutants,coverage`) |
| all tag flows in one bank | 121.85 per us | bench `test=one_bank`, d5b12fd |
| mutants, at least 26/30 and 14/20 | 30/30 and 19/20 | mutants, d5b12fd |
| coverage, at least 90% | 100% of lines, 100% of branches | coverage, d5b12fd |
| placed WNS at SS no worse than -59 ps | +1.7 ps (TNS 0) | run 04, 9e23057 |
| root node slack at least 100 ps | 78.1 ps (not met) | run 04, 9e23057 |
| cells, ceiling 100,000 (estimate 50,000) | 62,272 placed | run 04, 9e23057 |
| SLVT share at most 35% | 15.4% | run 04, 9e23057 |
| utilisation 46% at the floorplan | 46.0% | run 03 |

## Closed and open

Closed: full-size RTL and reference model, the self-checking bench (12 runs,
all passing), mutants and coverage in CI, constraints for both modes, the flow
through detailed placement with WNS within 5% of the period at SS.

Open:

- The root node keeps 78.1 ps of placed slack against the 100 ps that the
  plan reserves for the B0 tie-break (run 04). An RTL change that puts the
  half select last on the bank address path is in progress.
- One control mutant survives (bank enable of idle slots stuck at 1): it only
  adds SRAM reads that no output uses, which no port-level test can see.
- Clock tree, routing, GDS and the full sign-off run are not done yet. The
  block is not signed off.
