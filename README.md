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

A0's routed block of the repaired RTL (run 47, `make picture STAGE=final`;
C0's is `runs/c0_final.png`, run 48; run 49 gave the same layouts). The ten
SRAMs are dark grey. Flip-flops are coloured by unit: the selection tree
blue, the rescan green, the bank sequencer orange, the tag update purple,
the weight store red, the intake teal, grants and replies yellow. Other
cells are grey and spare cells magenta. Functional pins are on the west
edge and scan pins on the south edge.

## State of main

Main carries a repair of the bank sequencer: each tag bank now has two
read-modify-write contexts and a two-entry update queue, so that
single-packet flows that all sit in one bank get about 92 to 94 M grants/s
instead of 70.9, below line rate (design review B1). All three revisions
are laid out again from it. One clean `make signoff` from a fresh clone of
618e6bf (run 49, record 49) built A0, B0 and C0 and gave SIGNOFF PASS with
the release bars at every level, against the views and `runs/signoff.csv`
committed from runs 47 and 48, whose layouts it repeated. The own checks
pass but for the misses listed below. Release 1.2 (20f39cd) is the last
named release; none has been named from the repaired RTL.

## Targets and results

Bench figures are from sign-off's bench on each revision (run 49); mutants
and coverage from run 43 on the same RTL. Layout figures are from run 49,
from the sign-off command unless the run column names a make target; runs
47 (A0, B0) and 48 (C0) gave the same layouts and figures. SRAM paths and
power rest on typical-only SRAM views and are estimates.

| target | A0 | B0 | C0 | run |
|---|---|---|---|---|
| sustained grants, at least 141 per us (workload) | 141.72 | 141.72 | 141.72 | 49 |
| backlogged flows alone in one tag bank, at least 141 per us | 141.72 | 141.72 | 141.72 | 49 |
| single-packet flows alone in one tag bank, above 74.4 per us | 94.39 | 94.42 | 94.42 | 49 |
| mutants, at least 26/30 and 14/20 | 30/30, 20/20 | sign-off's check passed (49) | 30/30, 19/20 (the survivor caught by `test-merge-bench`) | 43 |
| coverage of lines and branches, at least 90% | 100% | sign-off's check passed (49) | 100% | 43 |
| setup, both modes, SS/TT/FF | +3.3 ps (SS) | +3.3 ps (SS) | +0.7 ps (SS) | 49 |
| hold, both modes, SS/TT/FF | +7.2 ps (FF) | +7.2 ps (FF) | +3.5 ps (FF) | 49 |
| slew at most 320 ps | 304 ps (FF) | 304 ps (FF) | 311 ps (SS) | 49 |
| clock slew at most 60 ps | 21.5 ps | 21.5 ps | 52.4 ps | 49 |
| clock insertion at most 550 ps | 353.7 ps | not run | 383.0 ps | 49, `check-clock` |
| clock skew at most 100 ps | 34.6 ps | not run | 84.9 ps | 49, `check-clock` |
| SRAM clocks within 60 ps of the flop mean | 20.6 ps | not run | 32.4 ps | 49, `check-clock` |
| routing, DRC and LVS clean | clean | clean | clean | 49 |
| B0 equivalent to its RTL, XOR against A0 clean below M1 | | equivalent, clean | | 49 |
| B0 spare cells, at most 30 a change | | tie_turn 11, zero_length 20 | | 49, `eco-b0` |
| static IR drop at most 2% | 1.52% | 1.52% | 1.47% | 49 |
| block power at TT (C0 at most 70.9 mW, cells at most 9.3) | 72.95 mW | 72.96 mW | 64.08 mW, cells 5.53 | 49 |
| die area at most 36,600 um2 | 36,551.7 um2 | the same | the same | 49 |
| synthesized utilization at the frozen outline, 46% | 48.6%, missed | A0's | 47.9%, missed | 49, `check-layout` |
| SLVT share at most 35% | 12.5% | not run | 13.6% | 49, `check-layout` |
| scan chains of at most 420 flops | 18, longest 458, missed | the same, missed | 18, longest 458, missed | 49 |
| drop-in for A0: abstract, pins, straps | (reference) | equal | equal | 49, `check-dropin` |
| drop-in for A0: `clk` pin within 0.5 fF | (reference) | equal | 2.421 against 3.862 fF, missed | 49, `check-dropin` |
| drop-in for A0: insertion within 10 ps | (reference) | equal | +29.4 ps late at SS, missed | 49, `check-dropin` |
| drop-in for A0: port arcs within 10 ps at SS | (reference) | 46 of 688 beyond, missed | 594 of 688 beyond, missed | 49, `check-dropin` |

With every flow in one tag bank, backlogged flows get 121.7 grants per us
while the scrub rewrites that bank and 138.3 over 36,000 cycles that hold
two of its passes (`make rate-bench`, record 41). Release 1.2's figures for
all three revisions are in `runs/releases.rst`.

## Closed and open

A0, B0 and C0 of the repaired RTL give SIGNOFF PASS with the release bars
from one clean `make signoff` (run 49). Every ECO script and patch in the
tree still serves the new layouts (B0's ECO in `eco/`, C0's routed ECO
stage with its clock swaps), so none is kept aside; release 1.2's layouts
are rebuilt by the tree at 20f39cd. Everything that is open stands in
signoff/pending:

- The synthesized utilization (48.6% in A0, 47.9% in C0) and the longest
  scan chain (458 flops) miss their targets. The repair adds 890 register
  bits, the outline is frozen with the die at its limit, and more chains
  would add scan pins to the abstract.
- B0's drop-in against A0 misses the port arcs of the dequeue interface,
  where the zero-length flag reads the packet length; a metal-only respin
  cannot retime that input.
- C0's drop-in against A0 misses the `clk` pin capacitance, the insertion
  and the port arcs: C0's logic and tree are new, and A0 (runs 47 and 49)
  drives its clock pin through a repair buffer 27.4 um in, where C0's port buffer
  stands 12.2 um in. The integration notes tell the top level to use C0's
  own views.

Weak points:

- C0's setup slack is +0.7 ps and A0's +3.3 ps at SS, and C0's hold
  +3.5 ps at FF. Flat timing at the chip reads a block's hold a few ps
  worse than the block alone.
- C0's clock skew of 84.9 ps rests on six SLVT swaps chosen on the routed
  block; the tree stage itself left 121.5 ps (run 47).
- B0's ECO route needed five of its six rounds on A0 (runs 47 and 49).
- Detailed routing costs about 26 GB a level. `make signoff` runs C0's route
  alone, after A0's.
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
each placed block. At ac0b1d2 it passed 15 of 15 steps in 15 min 34 s from
a fresh clone with an empty HOME, beside three sign-off runs (10 min 19 s
alone at 5c7279c).

`make signoff` rebuilds every level from a clean checkout to GDS, B0's ECO
included, and runs the sign-off command with the release bars and the own
checks on each. It takes hours and runs outside CI.
