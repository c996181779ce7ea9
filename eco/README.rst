B0 stepping
===========

B0 is the metal-only respin of Wallisite-WFQ. It keeps every layer below M1,
the placement and the clock tree of A0, and builds two changes from the spare
cells. The A0 RTL in ``rtl/`` stays frozen, so B0's RTL and testbench exist
only as the patches in this folder, which make applies to a copy of the
sources.

Each change keeps its logic in a module of its own, so that synthesis counts
exactly the cells that the ECO takes from the spares. The edits to A0 files
only connect those modules.

Root tie-break
--------------

In A0 a tie at the root always goes to half 0 (flows 0 to 2047). In B0 the
halves take turns. The winner is still the eligible flow with the smallest
tag. When both halves hold an eligible flow with that tag, the winner is the
lowest-numbered such flow of the half whose turn it is. Otherwise the
lowest-numbered flow with that tag wins, as in A0. The turn is half 0 after
reset and passes to the other half after every grant that a tie between the
halves decided.

For example, with flows 5 and 9 in half 0 and flow 2050 in half 1 on one tag
after reset, the grants are 5, 2050, 9. The first two are ties and the last
is not, so the next tie goes to half 0 again.

``wfq_tie_turn`` holds the turn in one flop, which toggles when ``win_take``
and ``key_equal`` are both high. It gates the kept net ``take_half0`` into the
select of the winner mux in ``wfq_select_root``. Because ``take_half0`` is 1 on
every tie, clearing it on half 1's turn is enough. The gate adds one level on
the cycle-3 root path, which the root's 100 ps of setup slack at A0 is kept
for.

Zero-length flag
----------------

Status register 0 bit 1 is the zero-length flag. It is set by every accepted
dequeue response whose length field (bits 25:12) is 0, with or without the
empty bit, and also when the response is dropped. The interface never sends a
length of 0, so the flag marks a fault of the queue manager. Like the
counters, it is cleared by reset alone. The interface has no write to status
registers, so a write-1-to-clear would need a new operation. A status read
accepted in the cycle of such a response or later reads the bit as 1, and a
read accepted earlier may read 0 or 1. Bits 3 and 2 stay reserved and read 0.

``wfq_zero_length`` sits at the top and takes ``deq_valid``, ``deq_ready`` and
``deq_data[25:12]``. The tie cell that drove bit 1 stays placed with its
output open.

Patches and make
----------------

========================  ==================================================
file                      contents
========================  ==================================================
``b0_rtl.patch``          both changes, against ``rtl/`` and ``design.json``
``b0_tb.patch``           reference model and directed checks, against
                          ``tb/``
``gates.tcl``             Yosys script that counts cells per module
``gate_budget.py``        compares the counts of A0 and B0 per change
``eco.mk``                the targets below
========================  ==================================================

==================  ===========================================================
target              action
==================  ===========================================================
``eco-rtl``         copies the sources into ``build/eco/tree`` and applies both
                    patches with ``patch -p1``, again only when the hash of a
                    source, a patch or ``eco.mk`` changes
``eco-bench``       ``signoff run --only design,bench`` inside the copy
``eco-gates``       synthesises A0 and B0 and checks each change against 30
                    cells
``test-eco-gates``  must fail, on ``tests/cases/oversized_flag.patch`` (a
                    flag built as a 16-bit counter)
``test-eco-bench``  must fail, with the B0 testbench on the A0 RTL
==================  ===========================================================

The lock check is left out of ``eco-bench``. Inside the copy it finds no
locked files and reports N/A, and the copy's limits file is the project's own.

The B0 testbench tracks the turn in the reference model. A grant that a sure
tie decided must go to the half whose turn it is. A grant that may or may not
have been a tie, because a flow of the other half was accepted too recently
to be sure of taking part, leaves the turn unknown until the next sure tie.
Directed checks in the ``same_group`` run release three flows of each half on
one tag, twice, and expect them in turn from half 0 and then from half 1. The
tree sweeps check that the flows on their common tag alternate between the
halves. The ``event_rules`` run reads the flag before and after a response of
length 0, after 300 more grants, after a reset, and after a dropped empty
response of length 0.

Gate counts
-----------

Yosys reads the RTL with ``read_slang``, keeps the hierarchy through
``synth``, and maps with ``dfflibmap`` and ``abc`` to the ASAP7 SS RVT
libraries, with the flow's list of cells not to use. A change is charged with
the cells of its new module and with the net difference over all modules of
the files that it touches. Both must stay within 30.

=================  ===================  ===========  ==============  ======
change             new module           new cells    net difference  budget
=================  ===================  ===========  ==============  ======
root tie-break     ``wfq_tie_turn``     8            8               30
zero-length flag   ``wfq_zero_length``  8            8               30
=================  ===================  ===========  ==============  ======

The tie-break takes one DFFHQNx1, AND3x1, OA21x2, OAI21x1 and OR3x1 and three
INVx1. The flag takes one DFFHQNx1, two OR5x1, two OR4x1, one NAND2x1, AOI21x1
and INVx1. These figures are from ``make eco-gates`` on the A0 sources of
commit c016cb0. ``abc`` maps for area here, not for delay as the flow does,
and the select of 36 mux cells may need a buffer in the ECO, so the count on
the routed database can differ by a cell or two.

Two modules that the patch does not touch come out larger in B0
(``wfq_bank_seq`` by 36 cells, ``wfq_tag_update`` by 18). Yosys maps a module
slightly differently when the rest of the design changes, while a second run
on the unchanged A0 sources gives the same counts, so these differences do not
come from the patch. The check reports them and charges them to neither
change.

Results
-------

==========================  ==================================================
run                         result
==========================  ==================================================
``make eco-bench``          design and bench PASS, 12 of 12 runs, 141.72
                            grants/us
``make eco-gates``          PASS, 8 cells for each change
``make test-eco-gates``     fails as it must: 76 new cells in the flag
``make test-eco-bench``     fails as it must, in 6 of 12 runs: ties in
                            workload, backpressure, same_group, small_weights
                            and reply_stall, and the flag in event_rules
==========================  ==================================================

Open
----

* B0 has not been timed. The gate on the half select uses the root's slack,
  and no static timing run has checked it.
* Coverage, mutants and gate-level simulation have not been run on B0.
* The ECO script on the routed A0 database, its equivalence with the B0 RTL
  and the ``wfq_slice_b0`` sign-off configuration with its ``[frozen]`` table
  do not exist yet.
* The interface and specification documents still give the A0 tie rule and
  status bits. The rules above are the B0 text for them.
