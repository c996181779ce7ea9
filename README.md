# Wallisite-WFQ

Wallisite-WFQ is the weighted fair queueing scheduler of one 50 Gb/s egress
port of a switch traffic manager. It keeps a 30-bit finish tag for each of
4,096 flows in eight 256x64 SRAM banks, with the weights in two 256x128
banks, and grants the eligible flow with the smallest tag through a
six-cycle selection loop. At 850 MHz that is 141.7 M grants/s. The block
(`wfq_slice`) is built in ASAP7 at the SS corner with the OpenROAD flow
scripts, and is handed to chip integration with its constraints,
floorplan, clock, power grid, closure scripts and views.

Three revisions ship. A0 is the first build. B0 is a metal-only respin of
A0 with a tie-break at the root and a zero-length flag, made from spare
cells. C0 is a new stepping with B0's function and clock gates on every
register bank, which took the standard cells from 12.4 to 5.1 mW in
release 1.2.

![Routed block](runs/final.png)

A0's routed block of the repaired RTL (run 44, `make picture STAGE=final`).
The ten SRAMs are dark grey. Flip-flops are coloured by unit: the selection
tree blue, the rescan green, the bank sequencer orange, the tag update
purple, the weight store red, the intake teal, grants and replies yellow.
Other cells are grey and spare cells magenta. Functional pins are on the
west edge and scan pins on the south edge.

## State of main

Main carries a repair of the bank sequencer: each tag bank now has two
read-modify-write contexts and a two-entry update queue, so that
single-packet flows that all sit in one bank get 94.4 M grants/s instead of
70.9, below line rate (design review B1). The repair changes the RTL of
every revision. A0 of the repaired RTL is laid out and signed off (run 44).
B0's ECO on it and C0 are not closed yet, so neither is signed off at main.
Release 1.2 (20f39cd) is the last release of all three revisions.

## Targets and results

Bench figures are from the RTL at main (record 41, run 43), with C0's where
they differ. Layout figures are A0's from run 44 and C0's from run 44 where
it has them, from the sign-off command unless the run column names a make
target. B0 has no layout of the repaired RTL. SRAM paths and power rest on
typical-only SRAM views and are estimates.

| target | A0 | C0 | run |
|---|---|---|---|
| sustained grants, at least 141 per us (workload, 3,000 grants) | 141.72 | 141.72 | 43, 44 |
| backlogged flows alone in one tag bank, at least 141 per us | 141.72 | 141.72 | 43, 44 |
| single-packet flows alone in one tag bank, above 74.4 per us | 94.39 | 94.42 | 43, 44 |
| mutants, at least 26/30 and 14/20 | 30/30, 20/20 | 30/30, 19/20 (the survivor caught by `test-merge-bench`) | 43 |
| coverage of lines and branches, at least 90% | 100% | 100% | 43 |
| setup, both modes, SS/TT/FF | +4.4 ps | -24.4 ps (SS), missed | 44 |
| hold, both modes, SS/TT/FF | +4.0 ps (FF) | -2.0 ps (SS), missed | 44 |
| clock slew at most 60 ps | 21.7 ps | 76.1 ps (TT), missed | 44 |
| clock insertion at most 550 ps | 331.4 ps | 345.9 ps | 44, `check-clock` |
| clock skew at most 100 ps | 39.6 ps | 99.0 ps | 44, `check-clock` |
| SRAM clocks within 60 ps of the flop mean | 24.1 ps | 29.7 ps | 44, `check-clock` |
| routing, DRC and LVS clean | clean | clean | 44 |
| static IR drop at most 2% | 1.52% | 1.47% | 44 |
| block power at TT (C0 at most 70.9 mW, cells at most 9.3) | 73.01 mW | 63.98 mW, cells 5.43 | 44 |
| die area at most 36,600 um2 | 36,551.7 um2 | the same | 44 |
| synthesized utilization at the frozen outline, 46% | 48.6%, missed | 47.9%, missed | 43, `check-layout` |
| SLVT share at most 35% | 12.6% | 13.6% | 44, `check-layout` |
| scan chains of at most 420 flops | 18, longest 458, missed | 18, longest 458, missed | 44, `check-layout` |
| drop-in for A0: abstract, pins, straps, `clk` pin | (reference) | equal | 44, `check-dropin` |
| drop-in for A0: insertion within 10 ps | (reference) | +14.3 ps early at SS, missed | 44, `check-dropin` |
| drop-in for A0: port arcs within 10 ps at SS | (reference) | 612 of 688 beyond, missed | 44, `check-dropin` |

With every flow in one tag bank, backlogged flows get 121.7 grants per us
while the scrub rewrites that bank and 138.3 over 36,000 cycles that hold
two of its passes (`make rate-bench`, record 41). Release 1.2's figures for
all three revisions are in `runs/releases.rst`.

## Closed and open

A0 of the repaired RTL gives SIGNOFF PASS with the release bars on run
44's layout (29 checks), and its own checks pass but for two listed misses. Everything that is open stands in
signoff/pending:

- The synthesized utilization (48.6% in A0, 47.9% in C0) and the longest
  scan chain (458 flops) miss their targets. The repair adds 890 register
  bits, the outline is frozen with the die at its limit, and more chains
  would add scan pins to the abstract.
- B0's ECO on the new A0 stops on one M2 short after its four routing
  rounds, so B0 of the repaired RTL has no layout (record 44).
- C0 misses setup by 24.4 ps and hold by 2.0 ps at SS, and clock slew by
  16 ps at TT, and its drop-in against the new A0 misses insertion and port
  arcs. Its views and record stay release 1.2's until it is closed.
- One `make signoff` from a fresh clone that passes at every level has not
  run for the repaired RTL.

Weak points:

- A0's worst slew is 318 of 320 ps at SS, and hold is +4.0 ps at FF. Flat
  timing at the chip reads a block's hold a few ps worse than the block
  alone.
- Detailed routing costs about 26 GB a level. `make signoff` runs C0's route
  alone, after A0's; in run 44 no process went past 28.5 GB.
- The SRAMs have typical-only views, so their paths and power are
  estimates.

## Releases

| release | commit | contents | runs |
|---|---|---|---|
| 1.0 | afa1097 | A0 and B0 | run 28, `make signoff` |
| 1.1 | bfe400f | C0 added | runs 35 (`make c0-signoff`) and 36 (`make signoff-a0b0`) |
| 1.2 | 20f39cd | shift mode timed through the clock gates, C0's netlist free of the checkout's path, drop-in port arcs judged | runs 38 (`make signoff`, A0 and B0) and 39 (`make c0-signoff`) |

`runs/releases.rst` keeps what each release run gave, and `runs/runs.rst`
the table of all runs with a record of each.

## Documents

- doc/specification.rst: how the block works, its sizes, loop, bank
  schedule, reset, clocking, floorplan and C0's clock gating.
- doc/interface.rst: ports, packets, registers and the ordering rules.
- doc/integration.rst: the hand-off views, constraints, scan, power, spare
  cells, the revisions, how to rebuild each, and the make targets.
- doc/design_review.rst: the review findings and the test or run for each.
- eco/README.rst: the B0 ECO.

## Tools

The project needs the machine's installed tools and installs none of its
own: Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, ASAP7 platform), Verilator, Icarus Verilog, KLayout (with
its Python module, `$PYTHON_EXE`) and the sign-off command `signoff`. The
`signoff` command is the project's sign-off; only its SIGNOFF PASS verdict
counts as signed off.

## Test command

`.ci/run` calls `make ci` (scripts/ci.sh). It builds A0 and C0 through
global placement with spares and scan chains, times both modes on each
placed block and fails on an unconstrained endpoint or a constraint that
matches nothing, and runs `signoff lock`, the command's lock, design,
bench, mutant and coverage checks for A0 and C0, C0's gate checks, the
layout and constraint checks with their failing forms (among them shift
constraints that hold `scan_en` at the port) and `signoff run --early` on
each placed block. At 96db2e3 it passed 15 of 15 steps in 10 min 14 s from
a fresh clone with an empty HOME, beside A0's sign-off run.

`make signoff` rebuilds every level from a clean checkout to GDS, B0's ECO
included, and runs the sign-off command with the release bars and the own
checks on each. It takes hours and runs outside CI.
