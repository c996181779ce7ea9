Record 41: the bank sequencer repair, from RTL to the floorplan
===============================================================

With every active flow in one tag bank, single-packet flows got one grant
every second frame, 70.86 grants/us against the 74.4 M frames/s of line
rate. The bank sequencer had one read-modify-write context a bank, busy from
its read to its write three or more cycles later, fed from a one-entry
queue, so a bank completed one read-modify-write a frame while a grant of a
single-packet flow needs two (design review B1).

The repair gives each bank two contexts and a two-entry queue
(``rtl/wfq_bank_seq.v``, 89c57d0). A queued update waits while the other
context holds its word, a ready context writes before a new read starts,
and the scrub is locked out of both contexts' words. C0's patch carries the
same change with gates on the new registers, and C0's stage-2 hold check
now counts the cycle after a reset and every cycle of shift as loads
(design review B2).

Testbench and function
----------------------

Verilator runs of the testbench, with its new ``one_bank`` mixes and
shortest resets, before and after the repair, and ``make rate-bench``:

=======================================  ================  ================
figure, grants/us                        before            after
=======================================  ================  ================
``one_bank`` mixed pool                  121.85            141.72
``one_bank`` backlogged alone            141.53            141.72
``one_bank`` single-packet alone         70.86 (fails)     94.39
workload                                 141.72            141.72
rate bench, during a scrub pass          106.47            121.71
rate bench, 36,000 cycles with scrub     135.68            138.27
rate bench, without scrub, 6,000 grants  141.72            141.72
=======================================  ================  ================

C0 gives the same rates, with 94.42 for single-packet flows. ``make
c0-gate-checks`` on the old patch failed ``test=reset`` at
``half[0].u_stage2.held_without_load`` and ``test=one_bank`` on its rate,
and on the new one passes 12 of 12 runs with all six failing forms failing
as they must. The sign-off command's function checks at d7e36ce:

========  =============  ===============  =================  ===============
level     bench          mutants          control mutants    lines, branches
========  =============  ===============  =================  ===============
A0        15 of 15       30 of 30         20 of 20           571, 296 of all
B0        15 of 15       not run          not run            not run
C0        15 of 15       30 of 30         19 of 20           599, 271 of all
========  =============  ===============  =================  ===============

C0's surviving control mutant holds ``read_group == winner_group`` in the
merge read stage at 0 (``wfq_select.v`` of the patched copy), so that a
merge of the winner's group is not dropped. No run of the testbench
catches it, since at the ports it only reorders flows younger than 128
cycles, which the interface leaves free. It lies outside the repaired code;
the mutant sample changed with the sources. ``make merge-bench`` now holds
every grant to the flows that the loop's row read saw written, read at the
tag bank pins: it passes on A0 and C0 and fails on both with that compare
held at 0 (``make test-merge-bench``).

Runs 41 and 42: the floorplan stops
-----------------------------------

Run 41 was ``make signoff THREADS=8`` in a clone of 89c57d0. A0 stopped at
the floorplan's utilization guard and C0 in synthesis::

  Floorplan: synthesized area 17302.6 um2, core 34904.3 um2 (49.6%), die 0 0 217.998 167.670
  [ERROR FLW-0904] Synthesized utilization 49.6% is off 46% by more than a point at the frozen outline
  build/c0/tree/rtl/wfq_bank_seq.v:508: ERROR: Failed to detect width of signal access `\g_bank[0].busy'!

C0's queue gate read ``busy`` above its declaration, which Verilator
accepts and Yosys does not (fixed in e2b44cb). The repair adds 890 register
bits, and the outline is frozen with the die at 36,551.7 of its 36,600 um2,
so the 46% target cannot hold. It stands in ``signoff/pending``, and the
floorplan guards now hold a synthesis within a point of the listed figure.

Run 42 was the same checkout at e2b44cb. A0 stopped again::

  [ERROR FLW-0906] take_half0 is not an OAI21 that drives one OR2

The floorplan rebuilt the winner-mux terms of the selection root from the
structure that run 16's synthesis had given, so that ``take_half0`` was
their one select for B0's tie-break. The new synthesis built every winner
mux as an ``AO222x2`` of three select terms made from the compares, and
``take_half0`` (an ``AO21x1``) had no loads at all. d7e36ce drives
``take_half0`` from a kept ``BUFx4_ASAP7_75t_L`` in the RTL, which synthesis
cannot see through, and the floorplan checks for that buffer instead of
rebuilding (design review B5). B0's patch of the root follows.

Run 43: synthesis and floorplan of d7e36ce
------------------------------------------

``make synth floorplan`` and ``make c0-synth c0-floorplan`` at 4 threads:

====================================  ==============  ==============
                                      A0              C0
====================================  ==============  ==============
synthesized cells and macros          16,960.4 um2    16,728.0 um2
utilization at the frozen outline     48.6%           47.9%
flops swapped for scan flops          8,090           8,096
loads of ``take_half0``               6               (tie-break in RTL)
====================================  ==============  ==============

ABC's area moves with any change to its input: the same bank sequencer gave
17,302.6 um2 without the buffer (run 41) and 16,960.4 with it. With 8,218
scan flops on 18 chains (A0, placed in run 44) the longest chain has 458
flops against the plan's 420. More chains would add scan pins to the frozen
abstract, so the length stands in ``signoff/pending`` too.
