Record 46: clean run of the closure changes, cut off before B0 ended
====================================================================

``make signoff THREADS=8`` from a fresh clone of fbe177c, with an empty
HOME. The machine was shut down 3 h 13 min in, while B0's ECO routed its
fourth round; its build did not survive, so this record holds what the logs
showed up to then. Nothing of run 46 was committed: no views, no
``runs/signoff.csv`` rows and no picture.

A0
--

- Flow to GDS: 1 h 52 min. Detailed routing ended with 0 violations.
- ``key_equal`` at the clock tree: 555.26 ps against the flow's limit of
  555 ps.
- Routed ECO stage (``flow/eco.tcl``): setup -1.5 ps, hold +6.9 ps and 36
  slew violations on the routed block; after the threshold swaps setup
  +0.8 ps and 28 slew violations.
- Sign-off with ``--release``: SIGNOFF FAIL on ``electrical`` and
  ``rebuilt``; ``record`` passed against run 44's figures. The electrical
  miss is slew: 323.4 ps at SS on 8 pins and 328.2 ps at FF on 28 pins,
  against 320 ps, all on one net, ``net10406``. A placement buffer,
  ``place10407`` (BUFx5 in SLVT, already swapped by the ECO stage), drives
  54 loads from x = 100.7 to 134 um, 15.6 fF of wire, from the net's left
  end at (100.5, 72.6). The second slew repair after global route had left
  no pin over the limit there, at a margin of 10%; the routed wire read
  more than that margin above global route's estimate.
- The other A0 steps of the list had not been read when the machine
  stopped.

C0
--

- Detailed routing ended with 0 violations. Routed ECO stage: setup
  -20.3 ps and hold -8.6 ps on the routed block, +1.4 and +3.5 ps after 31
  swaps, among them the hold swap of the driver of
  ``u_select.leaf[50].tag[11]``.
- Sign-off: ``slack`` passed, so the pending row that C0's slack had kept
  since run 44 had to go ("nothing fails under the pending row").
  ``clocks`` failed: clock slew 73.6 ps at TT on one pin,
  ``u_bank_seq.check_half``, against 60 ps. It hangs on
  ``gate_leaf_buffer8712`` (BUFx16f at (78.7, 119.3)); its slice of the
  check stage's flops spans x = 73 to 125 um and y = 92 to 138 um, because
  the clock tree stage cut the group along its long side only.
  ``rebuilt`` failed as well, since ``views/c0`` still held release 1.2's
  views.
- C0's clock skew, drop-in, gate and simulation steps had not been read
  when the machine stopped.

B0
--

B0's ECO on run 46's A0 was in its fourth routing round, the limit then,
with a corner-spacing fault on M2 at (119.07, 51.975 to 52.749) between
``_040430_`` and ``_040432_``, a held neighbour that the third round had
routed again. Whether the round ended clean is not known, and B0's list did
not run.

Changes for run 47 (e4bb4ad)
----------------------------

- The second slew repair after global route keeps 20% below each limit in
  place of 10%, so that a net like ``net10406`` is split before detailed
  routing (A0 and C0 share the stage).
- C0's clock tree stage halves a leaf slice that still spans more than
  40 um across the cut, along its own long side, until each part lies
  within 40 um both ways.
- B0's ECO routes up to six rounds.
- ``wfq_slice_c0:slack`` leaves the pending list.
