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

ECO on the routed block
-----------------------

``make eco-b0`` builds B0 from a copy of the routed A0 database
(``ECO_START``, by default ``build/flow/final.odb``) into ``build/eco/b0``.
It adds, removes, moves and resizes no cell, fill included, and it leaves the
clock tree and every layer below M1 as A0 has them.

Each change is first mapped by Yosys onto the masters of the spare cells
alone (``spare_map.tcl``): NAND2x1, NOR2x1, INVx1, BUFx2 and AO21x1 in LVT,
and DFFHQNx1 in the place of the spare SDFHx1, which has the same D, CLK and
QN. The mapped netlist is then bound to spares on the database
(``b0.tcl``). Every cell of a change takes the free spare of its master
nearest to the change's place, which is the mean of its A0 ends, or the
cells under ``u_select/u_root`` for the tie-break. A spare flop keeps its
clock leaf and its place on the scan chain, so only its D pin and the loads
of its QN change. Each module port is bound to A0 by a rule rather than by
an instance name, so that a rebuilt A0 is bound the same way:

==============================  ============================================
port                            A0 signal
==============================  ============================================
``reset``                       the synchronizer's ``reset`` net or a
                                buffered copy
``win_take``                    the data input of the AND2 that clears
                                ``u_select.win_strobe`` in reset
``key_equal``                   the kept net ``u_select.u_root.key_equal``
``take_half0``                  the kept net ``u_select.u_root.take_half0``
                                itself, never a buffered copy
``pick_half0``                  takes over every load of ``take_half0``
``deq_valid``, ``deq_data``     the nets behind the input ports' buffers,
                                the hold buffers included
``deq_ready``                   the net that the output port's buffer
                                repeats
``seen``                        takes over the load of
                                ``status_reserved[0]``, whose tie cell stays
                                placed with its output open
==============================  ============================================

Flat synthesis folds the root mux and the bypass merge into one three-way
mux per winner flow bit, and left to itself builds the three select terms
from the compares rather than from ``take_half0``. So ``take_half0`` leaves
``wfq_select_root`` through a kept ``BUFx4_ASAP7_75t_L``, which synthesis
cannot see through, and every winner mux reads that one net. The A0
floorplan stage checks for the buffer and sets the net dont_touch
(``flow/floorplan.tcl``). The flow's constraints also hold the driver of
``key_equal`` to 555 ps after the launch edge, so that the two tie gates fit
in the 100 ps that the root keeps: behind ``take_half0`` the repaired bank
sequencer's cone reaches the tag banks' addresses, and on run 44's A0, with
a limit of 605 ps, B0 missed setup there by 20.9 ps (record 45).

The first form of this ECO, on run 13's block, forced all three terms on a
tie that half 1 takes. It was equivalent but missed setup by 179 ps (record
17), and it is replaced by the single gate on ``take_half0``.

The changed nets are routed alone. Global routing runs incrementally around
the edits, and while the detailed router runs every other net is held, with
its wire detached and its shapes, patches included, standing in as special
wiring. A plain ``detailed_route`` on the edited block walked every worker of
the die and had taken 12 GB without reaching 10% of its first pass, so it was
stopped. The held nets get their own wires back afterwards, and their global
route guides are not kept.

The router does not check corner spacing between its own wires and the held
special wiring. On run 24's A0 it reported 0 violations, and sign-off's
routing check then found 8 corner-spacing faults (1 on M2, 7 on M3), each
between a changed net and a held one, and its DRC deck one M3.S.6 marker at
the same place as one of them. So the routing goes in rounds
(``b0_route.tcl``), each followed by the router's own checker
(``b0_check.tcl``) on the 30 um tiles that the changed nets cross, with every
net back as normal wiring. A round after the first routes again only the
changed nets of the faults found, with a routing obstruction over each fault
found so far (its box and 0.072 um around it, on its layer, removed before
the database is written). The rounds stop when the checker finds no fault on
a changed net, or stop the ECO with an error after six rounds. Each round
and each check is a session of its own: within one session the router keeps
its first view of the block, so the checker found none of the 8 faults there,
and a second ``detailed_route`` stopped with DRT-0053.

Routing the held neighbour of each fault again as well was tried first, on
run 24's A0: the second round then had 11 faults, on the new paths of long
A0 nets, so only the changed nets move.

The final report, netlist and GDS come from the flow's ``do-6_report`` and
``do-gds`` in a flow variant of its own, ``b0``, with
``constraints/wfq_slice_func.sdc``.

``scripts/spare_count.tcl`` counts the spare cells that each change uses on
the B0 database, a used spare being one whose pins have left their tie-off,
and the change being the one whose ``eco.<change>.*`` nets reach it.
``scripts/spare_list.tcl`` writes the used spares (instance, master, place,
change and the length of the wire that each drives) and those left by group,
from both databases, and fails when a spare of A0 is missing, moved or
resized in B0, or was in use in A0 already.

Patches and make
----------------

=============================  =============================================
file                           contents
=============================  =============================================
``b0_rtl.patch``               both changes, against ``rtl/`` and
                               ``design.json``
``b0_tb.patch``                reference model and directed checks, against
                               ``tb/``
``gates.tcl``                  Yosys script that counts cells per module
``gate_budget.py``             compares the counts of A0 and B0 per change
``spare_map.tcl``              Yosys script that maps one change onto the
                               spares' masters
``b0.tcl``                     the ECO session: binding, rewiring, global
                               routing and the routing rounds
``b0_route.tcl``               one detailed routing round, in its own session
``b0_check.tcl``               the router's checker and the antenna check on
                               a round's database, in its own session
``eco.mk``                     the targets below
=============================  =============================================

==========================  ====================================================
target                      action
==========================  ====================================================
``eco-rtl``                 copies the sources into ``build/eco/tree`` and
                            applies both patches with ``patch -p1``, again only
                            when the hash of a source, a patch or ``eco.mk``
                            changes
``eco-bench``               ``signoff run --only design,bench`` inside the copy
``eco-gates``               synthesises A0 and B0 and checks each change
                            against 30 cells
``test-eco-gates``          must fail, on ``tests/cases/oversized_flag.patch``
                            (a flag built as a 16-bit counter)
``test-eco-bench``          must fail, with the B0 testbench on the A0 RTL
``eco-b0``                  the ECO on ``ECO_START``, giving ``final.odb``,
                            ``final.gds`` and ``final.v`` in ``build/eco/b0``,
                            the list ``spares.txt``, and the spare count of
                            each change against 30
``eco-b0-synth``            the B0 sources through the flow's synthesis, in
                            ``build/eco/b0_synth``, with its netlist copied to
                            ``build/eco/b0/synth.v`` for the equivalence checks
``eco-b0-timing``           SS setup with extracted parasitics of A0
                            (``ECO_START_SPEF``) and B0, functional mode
``test-eco-spare-count``    the count must fail with 12 more spare buffers on
                            the flag (``tests/cases/spare_overuse.tcl``)
``test-eco-spare-list``     the list must fail with one root spare moved by a
                            site (``tests/cases/spare_moved.tcl``)
``eco-design``              the copy's design JSON with its paths named from
                            the project's root, for ``signoff/wfq_slice_b0.toml``
``eco-xor``                 layer XOR of B0's GDS against A0's
                            (``scripts/gds_xor.py``): every layer below M1 must
                            be equal, and each layer from M1 up is listed
``test-eco-xor``            must fail on copies of A0 with a scan flop moved by
                            a site, with a square of active added, and cut
                            short, and pass a square of M2 while counting it
==========================  ====================================================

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

B0 on run 24's A0
~~~~~~~~~~~~~~~~~

Record 24 gives the first B0 built on an A0 of the closing flow. It
used run 24's routed block in a second checkout of 7b68600, and a single
routing pass without the checker. It took 11 spare cells for the tie-break
and 20 for the flag. The XOR was clean below M1. The root kept 64.6 ps
against A0's 139.3 ps (``make eco-b0-timing``, the flow's extraction).
B0's sign-off passed slack, frozen, equiv, rtl, gatesim, lvs, ir and
electrical, among 25 checks. Routing then failed on 8 corner-spacing faults
between changed nets and held ones, and DRC on one M3.S.6 marker at the
same place as one of them.

The routing rounds were first run on a copy of run 24's final files, with
``make eco-b0 THREADS=8`` (43 min 43 s beside other runs). The router's
checker found the 8 faults that sign-off had found. Round 2 routed 5 nets
again, with 8 obstructions, and the checker found 1 fault: M2 corner
spacing between ``spare_root_tie`` and ``eco.tie_turn.1``. Round 3 routed
2 nets with 9 obstructions. The router reported 1 violation, a short with
one of its own obstructions, which is removed before the database is
written. The checker then found 0 faults. That B0 was not signed off.

B0 on run 26's A0
~~~~~~~~~~~~~~~~~

Run 26 is a clean ``make signoff`` of both revisions (record 26). The ECO
bound the same 11 and 20 spares. Its checker found 8 faults after round 1,
1 after round 2 and none after round 3. The ECO session took 29 min 20 s
on 8 threads, of which the three rounds of routing took 3, 4 and 10
minutes, and each check 2 to 4. B0's sign-off with the release bars passed
routing, drc, frozen (6 of 6), equiv, rtl, slack (setup +7.18 ps, hold
+4.50 ps), gatesim, lvs, ir and electrical, 29 checks in all. It failed
only ``rebuilt``, because the committed timing models were run 24's from
before the rounds. Those models are replaced by run 26's, and run 27
signed off both revisions with them (record 26). ``make eco-b0-timing``
gives the root 64.9 ps in B0 and 139.3 ps in A0.

Run 28, a fully clean ``make signoff`` of 7a37952 (afa1097's build files),
repeated the ECO line for line, with the same spares (``spares.txt``
byte-equal to run 26's) and a B0 GDS whose layer XOR against run 26's
found no difference on any layer. Both revisions gave SIGNOFF PASS with
the release bars (record 28). Its round-3 short, read from the router's
report ``6_0_eco_drc_3.rpt`` in runs 26 and 28, is between
``spare_root_tie`` and the obstructions over round 2's fault on M2, at
(128.263, 49.355) to (128.330, 49.357).

Earlier trials
~~~~~~~~~~~~~~

On run 13's block, the first form of the tie-break forced all three select
terms on a tie that half 1 takes. It was equivalent but missed setup by
179 ps (record 17). The single gate on ``take_half0`` replaced it. It was
tried on a scratch copy of run 13's block with the floorplan's rewrite of
the root grafted in (record 17), and ``equiv`` and ``rtl`` passed there,
6 of 6 items each.

Open
----

* In round 3 the router keeps one M2 short through all its passes. In
  runs 26 and 28 its report puts it between ``spare_root_tie`` and the
  ECO's own obstructions over round 2's fault; the obstructions are gone
  before the checker runs, the checker found no fault there, and
  sign-off's routing and DRC checks passed. The router still spends all
  its passes of round 3 on it.
* The rounds reroute only the changed nets, so a fault that a changed net
  could only clear by moving a held A0 net would stop the ECO after four
  rounds (FLW-1032). That has not happened on run 24's or run 26's A0.
