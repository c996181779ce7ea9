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
register bank, which takes the standard cells from 12.4 to 5.1 mW.

![Routed block](runs/final.png)

A0's routed block (run 24, `make picture STAGE=final`). The ten SRAMs are
dark grey. Flip-flops are coloured by unit: the selection tree blue, the
rescan green, the bank sequencer orange, the tag update purple, the weight
store red, the intake teal, grants and replies yellow. Other cells are grey
and spare cells magenta. Functional pins are on the west edge and scan pins
on the south edge. C0's routed block is `runs/c0_final.png`.

## Targets and results

Figures are from release 1.2's runs, run 38 for A0 and B0 and run 39 for
C0, both from commit 20f39cd, and from the sign-off command unless the run
column names a make target. Every figure equals release 1.1's but the
count of timed endpoints, and B0's spare count is run 26's. SRAM paths and
power rest on typical-only SRAM views and are estimates.

| target | A0 | B0 | C0 | run |
|---|---|---|---|---|
| sustained grants, at least 141 per us | 141.72 | 141.72 | 141.72 | 38, 39 |
| all tag flows in one bank | 121.85 | 121.85 | 121.85 | 38, 39 |
| mutants, at least 26/30 and 14/20 | 30/30, 20/20 | 30/30, 20/20 | 30/30, 20/20 | 38, 39 |
| coverage of lines and branches, at least 90% | 100% | 100% | 100% | 38, 39 |
| setup, both modes, SS/TT/FF | +7.2 ps | +7.2 ps | +1.0 ps | 38, 39 |
| hold, both modes, SS/TT/FF | +4.5 ps (FF) | +4.5 ps (FF) | +7.8 ps (FF) | 38, 39 |
| shift mode: every register clocked, every chain link and scan port timed | yes | yes | yes | 38, 39, `scan-timing` |
| clock insertion at most 550 ps | 379.7 ps | A0's tree | 378.2 ps | 38, 39, `check-clock` |
| clock skew at most 100 ps | 92.1 ps | A0's tree | 89.6 ps | 38, 39, `check-clock` |
| SRAM clocks within 60 ps of the flop mean | 53.7 ps | A0's tree | 18.7 ps | 38, 39, `check-clock` |
| routing, DRC and LVS clean | clean | clean | clean | 38, 39 |
| static IR drop at most 2% | 1.50% | 1.50% | 1.47% | 38, 39 |
| standard cell power, C0 at most 9.3 mW | 12.38 mW | 12.38 mW | 5.11 mW | 38, 39 |
| block power at most 70.9 mW | 70.91 mW | 70.90 mW | 63.66 mW | 38, 39 |
| die area at most 36,600 um2 | 36,551.7 um2 | the same | the same | 38, 39 |
| SLVT share at most 35% | 14.9% | the same cells | 16.3% | 38, 39, `check-layout` |
| scan chains of at most 420 flops | 18, longest 409 | the same | 18, longest 409 | 38, 39, `check-layout` |
| B0 at most 30 spare cells per change | | 11 and 20 | | 26, `eco-b0` |
| drop-in for A0: abstract, pins, straps, `clk` pin | (reference) | equal | equal | 38, 39, `check-dropin` |
| drop-in for A0: insertion within 10 ps | (reference) | equal | SS passes, late 23.8 ps early at TT, 29.1 at FF | 38, 39, `check-dropin` |
| drop-in for A0: port arcs within 10 ps at SS | (reference) | 43 of 688 beyond, dequeue only | 540 of 688 beyond | 38, 39, `check-dropin` |

## Closed and open

Every revision gives SIGNOFF PASS with the release bars, and every own
check passes but the drop-in's port arcs of B0 and C0 and C0's late
insertion, which signoff/pending lists. The integration notes say what a
top level that takes B0 or C0 in A0's place must redo: time the dequeue
ports again with B0's models, and for C0 time every port again and balance
its tree against C0's insertion at TT and FF.

Open and weak points:

- A0's clock targets pass with thin margins (skew 92.1 of 100 ps, SRAM
  clocks 53.7 of 60). Design review RR1 traced both: A0's latest flop is a
  spare flop at the end of a long leaf, and its SRAM buffers hang beside
  leaves chosen by distance, not arrival. C0 places its SRAM buffers by
  arrival (18.7 ps).
- Hold is +4.5 ps at FF on a scan link in A0 and B0. Flat timing at the
  chip reads a block's hold a few ps worse than the block alone.
- Detailed routing costs about 25 GB a level. In run 38 `make signoff`
  ran C0's route beside A0's sign-off and B0's ECO, the memory limit killed
  it, and C0 was finished by `make c0-signoff` (run 39). 7361168 runs
  C0's route alone; that order has not run in full (record 38, design
  review I5). Padding the masters under C0's first-pass markers cut them
  by 1.8% and not the memory, so it was not adopted (record 40, design
  review RR2 and I4).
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
layout check with its failing forms and `signoff run --early` on each
placed block. At 20f39cd it passed 15 of 15 steps in 9 min 41 s from a fresh
clone with an empty HOME, beside run 38's A0 and C0 flows.

`make signoff` rebuilds every level from a clean checkout to GDS, B0's ECO
included, and runs the sign-off command with the release bars and the own
checks on each. It takes hours and runs outside CI.
