Wallisite-WFQ specification
===========================

Wallisite-WFQ is the scheduler of one 50 Gb/s egress port of the switch
traffic manager. It keeps a finish tag for each of 4,096 flows and grants,
at most every six cycles, the eligible flow with the smallest tag. This is
self-clocked fair queueing: the virtual time V is the last winner's tag. A
12.8 Tb/s switch carries 256 of these slices. The block is built in ASAP7 for
850 MHz (1.176 ns) at the SS corner (0.63 V, 100 C).

The ports, packet formats and registers are in the interface document
(Wallisite-WFQ interface). This document says how the block works inside,
which is what the RTL, the reference model and the floorplan are built from.

Sizes
-----

================================  ==========================================
item                              value
================================  ==========================================
flows                             4,096, numbered ``f[11:0]``
groups (``GROUPS``)               128 of 32 flows, ``f[11:5]``
tag banks                         8 of ``fakeram_256x64``, bank ``f[3:1]``
tag bank address                  ``f[11:4]`` (group and row ``f[4]``)
tag entry                         32 bits, two to a word, half ``f[0]``
weight banks                      2 of ``fakeram_256x128``, bank ``f[11]``
weight address and lane           row ``f[10:3]``, lane ``f[2:0]``
selection leaves                  128, one per group, in flip-flops
selection loop                    6 cycles, 141.7 M grants/s at 850 MHz
================================  ==========================================

A group is the same two rows in all eight tag banks, so two row reads return
all 32 of its entries. With ``GROUPS = 64`` a group would be four rows
(``f[11:6]``, row ``f[5:4]``), the loop would take 8 cycles and the rate would
fall to 106 M grants/s, below the 141 M grants/s that the block must sustain.
The first synthesis decides (see the runs record).

The rate follows from the loop: 850 MHz / 6 = 141.7 M grants/s, against
74.4 M frames/s of 64-byte frames at 50 Gb/s (84 bytes on the wire with
preamble and gap).

Tag entry
---------

========  ==========  ==============================================
bits      field       meaning
========  ==========  ==============================================
[31:26]   epoch       extends the tag to 30 bits for the ``max`` rule
[25:2]    tag         24-bit finish tag
[1]       in flight   granted, dequeue response due
[0]       backlogged  the flow has a head packet
========  ==========  ==============================================

Bits [31:2] together are the 30-bit tag ``T = {epoch, tag}``. The low half of
a word (bits [31:0]) is the even flow ``f[0] = 0``. A flow is eligible when it
is backlogged and not in flight.

Tag arithmetic
--------------

All tag arithmetic is modulo 2\ :sup:`30`. We say that ``a`` is ahead of
``b`` when ``(a - b) mod 2^30`` is nonzero and below 2\ :sup:`29`, and
``max(a, b)`` is ``a`` if ``a`` is ahead of ``b``, else ``b``.

The increment of a packet is::

    increment = ceil(length x weight / 2^11)

with the 14-bit length (0 taken as 1) and the 16-bit reciprocal weight. It is
at least 1 and at most 524,249 (just under 2\ :sup:`19`). A reciprocal weight
of 2048 gives one tag unit per byte. Configuration refuses a reciprocal
weight of 0, which would give flows a zero increment and let them starve the
rest.

The block keeps two times. V is the last winner's 30-bit tag. Vmax is the
highest V reached: after each grant, Vmax takes the new V if the new V is
ahead of it. V can move backwards, because a flow that was in flight for a
long time may come back with a tag below the last winner's.

==========================================  ==============================
command                                     new tag
==========================================  ==============================
event, flow idle                            ``max(T, V) + increment``
dequeue response with a length, in flight   ``max(T, Vmax - 2^21) + increment``
dequeue response, empty                     unchanged, flow idle
scrub, flow not eligible and T more than    ``Vmax - 2^26``
2^27 behind Vmax
==========================================  ==============================

The floor on responses acts only on a flow that has fallen 2\ :sup:`21`
behind Vmax (four maximum increments). It is taken from Vmax rather than V,
so that a run of late responses, each winning and pulling V down, cannot
pull the floor down with it. Without that, three late responses in a row can
leave a backlogged flow more than 2\ :sup:`23` ahead of V.

Keys
~~~~

Tags compare modulo 2\ :sup:`24` in both trees, on 24-bit keys that are
plain unsigned numbers::

    key = {tag[23:22] - (Vmax[23:22] - 1), tag[21:0]}

The 2-bit subtract rebases the tag on the quarter of the tag space that Vmax
is in. Keys keep the modular order of every pair of tags that lie in
``[Vmax - 2^22, Vmax + 2^23)``. Every live tag (eligible or in flight with a
response pending) lies in ``[Vmax - 2^21 - 2^20, Vmax + 2^20]``:

* a response sets at least ``Vmax - 2^21 + 1``,
* an event sets at least ``V + 1``, and V is a winner's tag, which is at
  least ``Vmax - 2^21`` when it wins,
* every new tag is at most ``max(T, V) + 2^19``, and an old tag is at most
  ``Vmax + 2^19``.

The extra 2\ :sup:`20` below covers Vmax moving on while a command is in the
pipeline. The selection tree takes its key base from registers that load at
the end of cycle 6, from the key base of that moment, so a selection uses the
key base of the frame before its own. This keeps the key base's fan-out to
the 128 leaves out of cycle 1. It stays exact because Vmax moves at most
2\ :sup:`20` a grant, which keeps every live tag inside the older window
too. The rescan, the bypass compare and the merge compare use the current
key base. For example, with Vmax = 0x0FF_FFF0, the key base is quarter 3, a
tag 0x100_0010 (just past the wrap of the 24-bit tag) gets key 0x40_0010 and
a tag 0xFF_FF00 gets key 0x3F_FF00, so the second is served first, as its
modular order says.

Epochs and the scrub
~~~~~~~~~~~~~~~~~~~~

An idle flow's tag is not live, and once Vmax has moved 2\ :sup:`29` past it,
``max(T, V)`` would read it as ahead. The scrub prevents this. Every second
frame it reads one address of every tag bank in slot 1, and every entry is
visited at least once every 512 frames, so at most 512 grants. Every entry
that is not eligible and lies more than 2\ :sup:`27` behind Vmax (that is,
``(Vmax - T) mod 2^30`` is above 2\ :sup:`27` and below 2\ :sup:`29`) is
flagged at the end of cycle 2. In the next frame, a bank with a flagged entry
reads the word again in slot 1 and writes it in slot 2 with
``T = Vmax - 2^26`` for the flagged entries. The address stays locked against
updates from the first read to the write, so only an in-flight bit of an
eligible entry, which was not flagged, can change in between. Splitting the
scrub this way keeps the tag compare out of the path from the bank's read
data to its write data.

Vmax moves by at most 2\ :sup:`19` a grant on average, plus one extra
2\ :sup:`19` at most, so in 512 grants it moves at most about 2\ :sup:`28`,
and no entry ever lags by 2\ :sup:`29`. The scrub covers flows in flight too,
because a response can be late by any amount. ``Vmax - 2^26`` is below both
V and the response floor, so a scrubbed tag gives the same result as the
original one: an event takes ``max(T, V) = V`` and a response takes the
floor.

The selection loop
------------------

The loop is six cycles from one selection to the next, including the
winner's group rescan. A free-running frame counter numbers the cycles 1 to
6 from the end of the initialisation sweep. Each frame starts one selection.

=====  ===================================================================
cycle  work
=====  ===================================================================
1      leaf flip-flops, with the last winner's group masked, give keys;
       tree levels 1 to 3 (128 to 16); the final compare of the last
       rescan (row 0 minimum against row 1 minimum) into the bypass
       register
2      tree levels 4 to 6 (16 to 2, one candidate per half); the bypass
       value is written into its leaf
3      the bypass candidate against each half and the two halves against
       each other, three compares side by side; the root picks the winner
       from their decisions; the winner register is loaded; row-0 address
       of the winner's group to all eight tag banks
4      row-0 data (16 entries), winner and ineligible entries masked, rescan
       levels 1 and 2; row-1 address
5      row-1 data, its levels 1 and 2; row 0 down to one minimum; V and the
       grant from the winner's entry
6      row 1 down to one minimum; both row minima registered beside the
       rescan tree
=====  ===================================================================

A selection yields a winner only if the grant queue has room for it and some
flow is eligible. A frame without a winner does no rescan and masks nothing
in the next frame.

The next selection cannot start before cycle 1 of the next frame, because
the winner's group minimum is known only when its rescan ends. The fresh
minimum does not go back into the leaves inside the loop. It waits in the
bypass register near the root, joins the next selection at the root while
its stale leaf is masked, and is written into the leaf in cycle 2, outside
the loop.

Compare-and-mux
~~~~~~~~~~~~~~~

Each node of both trees takes two candidates (valid, key, index) and passes
on the smaller key. An invalid candidate loses, and equal keys go to the
left input, which always holds the lower flow numbers. Every node is an
MSB-first carry-select compare-and-mux, after the reference paper on
comparator trees for weighted fair queueing: the key is split into 4-bit
digits from the top, each digit of the output depends only on that digit and
the digits above it, and so the next level can start on its top digits
before this level has settled its low ones. The index, which needs the whole
compare, arrives last and has the least depth after it.

Cycle 3 does not chain the bypass compare and the root. It compares the
bypass with both half candidates and the two half candidates with each other
at once, and all three use the same order (validity, key, flow number), so
their decisions never disagree. The root node, ``wfq_select_root``, is a
module of its own that turns the three decisions into the half-0 select and
the winner. Its key-equal term, the equality of the two candidates that
actually meet at the root, falls out of those compares and is kept through
synthesis, so that a later stepping can alternate ties between the two
halves from spare gates. Ties go to the lower half. The root keeps at least
100 ps of setup slack. The flow times every path through the half select
against 1,041 ps: the period less the 35 ps of clock uncertainty, which a
path delay limit does not take, and less the 100 ps. With 1,076 ps, the
period less the 100 ps alone, sign-off saw 65.4 ps at global route (run 22);
with 1,041 ps the same flow saw 114.1 ps (run 23, global route).

Bypass and leaf masking
~~~~~~~~~~~~~~~~~~~~~~~

The winner's leaf is masked by clearing its valid bit at the end of cycle 4.
Nothing else writes that leaf before the bypass value is written at the end
of cycle 2 of the next frame, and that selection has already read its
leaves in cycle 1.

The bypass candidate belongs to one group, which is in one half (groups 0 to
63 or 64 to 127). In cycle 3 it is compared with that half's tree output,
which cannot come from the same group because its leaf was masked. A tie of
keys there goes to the lower group number. The rescan masks the winner and,
when the frame before also had a winner, that previous winner too.

Timing budget
~~~~~~~~~~~~~

At SS an LVT flop leaves about 965 ps of logic a cycle after clock-to-output
(about 100 ps), setup (33 ps), the 35 ps uncertainty and 5% OCV; with RVT
flops it is 930 ps. A plain 24-bit compare-and-mux level takes about 370 ps
in LVT, so three levels in series do not fit in cycle 1. The carry-select
levels overlap, and three of them cost roughly one compare plus two 4-bit
digit steps. Cycle 3 carries the bypass compare, the root, the winner
register and the address fan-out to eight banks, and is the hardest. The SRAM
read (218 ps, 240 ps with the 10% derate of a typical-only view) starts
cycles 4 and 5, and the first rescan level sits at each bank's output pins,
so that 32 bits rather than 64 leave each bank.

Bank schedule
-------------

Each tag bank has one port and follows the frame.

=====  ==================================================================
slot   use
=====  ==================================================================
1, 2   free
3      loop read of row 0 (only if the frame has a winner)
4      loop read of row 1 (only if the frame has a winner)
5      the winner's in-flight write if its row is 0, else free
6      the winner's in-flight write if its row is 1, else free
=====  ==================================================================

Slots 3 and 4 are kept for the loop in every frame, since the winner is known
only at the end of cycle 3. Free slots serve, in order of priority:

1. the scrub (slots 1 and 2, below),
2. the write of a read-modify-write whose new word is ready,
3. the read of the update at the head of the bank's queue.

An update reads its word, computes the new tag, writes the word and then
sends the entry to its group's leaf (the leaf merge). A dropped command
(an event for a flow that is not idle, a response for a flow not in flight)
ends after its read, without a write. Updates come from
dequeue responses and events, one a cycle at most, after the increment has
been computed. An entry read from configuration also goes through the bank
queue and reads without writing.

A tag bank is enabled only in a slot that carries one of these reads or
writes, or the loop's reads. In a frame without a winner no tag bank is
enabled in slots 3 and 4, and a free slot that serves nothing leaves the
bank disabled, because the power figures and the IR drop budget count a
bank's read and write power only for these accesses. A weight bank is
enabled only for the weight read of a command and for the read, or the
read and write, of a configuration weight access. The testbench checks
these rules at the SRAM pins.

The rules below keep the leaves exact.

1. The winner's in-flight bit is written in slot 5 or 6 from the word that
   the loop has just read, and never waits. A read-modify-write of the same
   word that read it before that write (and writes after it) sets the bit in
   its own write. In slot 5 of a frame whose winner is in row 1, no other
   write may go to the winner's word, because the winner's write in slot 6
   would overwrite it. The next rescan also masks the previous winner.
2. An address has at most one read-modify-write in flight. The queue head
   waits while its address is locked, and so does the scrub.
3. A leaf merge is dropped if a loop read of its row came after its row
   write. When a frame's winner is known (cycle 4), every merge of the
   winner's group that is waiting or in progress is dropped, since the
   rescan read both rows after those writes and its minimum already holds
   them.
4. From cycle 4 of a frame with a winner to cycle 2 of the next frame, no
   merge of the winner's group starts, because the rescan's value is about to
   overwrite that leaf. Merges of the group whose row writes came after the
   loop reads wait, and run after the bypass value has been written.
5. Commands on one flow take effect in the order in which they were
   accepted, and in the same cycle a dequeue response goes before an event.
   Configuration never blocks events or responses. An entry read takes its
   place in the command stream when it is accepted, so it sees exactly the
   commands accepted before it, and a weight access may hold the command
   stream for one cycle. A reply held up by ``rpl_ready`` holds only
   configuration.
6. A flow takes part in every selection that starts after its leaf merge
   ends, and in no earlier one unless a rescan found it.

Rule 3 closes a case in which a flow was granted twice: without it, a merge
held back by a rescan that had already found the flow could put the flow's
old tag back into the leaf after the flow had won from the bypass.

A merge reads the leaf of its group through a shared 128-to-1 mux, compares
the entry's key with the leaf's, and writes the leaf in the third cycle if
the entry is smaller (or the leaf is empty, and on equal keys if its flow
number is lower). Waiting merges sit in a pool of eight, and one starts a
cycle at most. No merge starts in cycles 5 and 1, so none writes in cycle 2
(the bypass write) or cycle 4 (the winner's leaf clear), and no two merges
of one group run at once. Nothing else can then write the leaf while a merge
is in progress, so a merge never needs to run again. This gives two merges a
frame for one group and up to four across groups.

Continuously backlogged flows need three slots of a bank for each grant (the
winner's write and the response's read and write), and a bank has four free
slots a frame, so 141 M grants/s holds even when every active flow sits in
one tag bank. The scrub takes two more slots every second frame and only
when it changes something. With single-packet flows, each grant also brings
an event, and one bank then limits the rate to about 100 M grants/s, still
above line rate.

Every command takes part in the selections that start 128 cycles or more
after it was accepted. The bound holds while its bank queue keeps up, which
the slot budget above ensures for the traffic that the interface allows.

Intake and tag update
---------------------

Each inbound interface has a two-entry skid buffer, so that its ready comes
from a register. Dequeue responses and events merge into one command stream,
one command a cycle, response first. A command reads its flow's reciprocal
weight (one cycle), computes the increment in two pipeline stages and joins
the queue of its tag bank. When that queue is full, the stream stops and the
skid buffers fill.

Configuration weight writes and reads use the weight banks in cycles in which
no command reads them. A weight write is a read-modify-write of the 128-bit
row, since the macros have no write mask.

The third stage of the tag update applies the tag rule to the word that the
bank has read, with the V and Vmax of that cycle.

Grants and replies
------------------

The winner's 30-bit tag comes from its entry, read by the loop in cycle 4
or 5, and becomes V at the end of cycle 5, when the grant enters the grant
queue. Vmax and the key base follow a cycle later. The grant queue holds
four grants. Replies have a queue of four as well, and a configuration packet
is accepted only when a reply place is free.

Drops and counters
------------------

An event for a flow that is not idle and a response for a flow that is not
in flight are dropped in the bank's read-modify-write, which ends after its read
without a write and counts the drop. Refused configuration packets (weight 0,
unknown operation or register) are counted too. A dropped command counts when
its read-modify-write ends, which is within the 128 cycles that bound a
command's effect, and a refused packet counts when it is accepted. The counters saturate at
65,535.

Status bits 3 to 1 read 0 through kept tie cells beside the reply mux, so that
a later metal-only stepping can connect a flag there.

Reset
-----

There is one clock domain. ``rst_n`` is asynchronous at the pin and passes a
two-flop synchroniser (``wfq_sync``), so every register inside has a
synchronous reset. ASAP7 has no scan flop with an asynchronous reset, so this
keeps every flop scannable.

A reset clears the skid buffers, queues, leaves, the bank and merge state, V,
Vmax, the counters and the grant and reply queues. After it ends the
sequencer sweeps all 256 addresses, one a cycle: every tag word is written
to 0 (tag 0, epoch 0, idle) and every weight row to eight weights of 2048.
No ready or valid output is high during reset or the sweep. The frame
counter starts at cycle 1 when the sweep ends.

Clocks, scan and power
----------------------

``clk`` is the only clock. In functional mode it is ``core_clk`` at
1.176 ns; in shift mode the tester drives it at 10 ns as ``shift_clk``. The
leaf registers of each group share a clock gate (``wfq_clock_gate``, an ICG
sized for its 30 flops, ICGx2 or larger), enabled by a bypass or merge write
to that leaf. The gate's test enable is ``scan_en``, so every flop shifts.
The SRAM clock pins hang on the register tree, not on a separate macro tree.
The tree builder is not told about the macros, so a branch buffer that
falls on a tag bank is legalized at the nearest free site, close to its
sinks, and not on the far side of the bank pair. The tree wires cross the
banks on M5 and M6, which the banks leave free (run 11).

The tree is routed on M4 to M6 and built for these targets at SS, which
``make check-clock`` measures on the built tree. Over the tag banks M6 is
the only horizontal layer. Held to M5 and M6, the tree put every horizontal
run on M6, and global route took the tree nets that cross banks 2 to 5
around the bank stack: 107.5 ps of skew on run 13's routed tree, and
122.9 ps at global route in run 16 (GR parasitics). With M4 allowed the
runs outside the banks go on M4, and run 16's tree rerouted from its clock
tree database gave 72.0 ps at global route (run 19).

The clock pin is on the west edge, about 150 um of wire from the two root
buffers. After the tree is built, the flow buffers that net wherever it is
longer than 100 um. The tree builder's own limit, 173 um, had left it bare
in run 21. The roots' inputs then read up to 389 ps of slew, against the
320 ps limit, and about 60 ps more insertion delay (placement parasitics).
With the 100 um limit, the same tree got two buffers, and the slew fell to
61 ps (CTS trial on run 21's placed block, 460be32).

=====================================  ==========================
item                                   target
=====================================  ==========================
insertion delay at any flop            at most 550 ps
skew between any two flops             at most 100 ps
SRAM clock arrival from the flop mean  within 60 ps
leaf clock gate                        ICGx2 or larger, 30 flops
=====================================  ==========================

The skew target is about 8% of the period, which is what setup and hold
repair can absorb without a large number of delay cells. The SRAM target
keeps the 50 ps address setup and hold of the macros within what the
channel buffers can mend. The sign-off timing check also holds the
registers on port paths close to the mean clock arrival.

The flow swaps in scan flops (``SDFHx1``) after the floorplan and stitches
18 chains of at most 420 flops after global placement. The
first synthesis gave 7,193 flops, and the spare groups add 128 scan flops,
so 16 chains would be 458 long; 18 chains hold up to 7,560 flops.

Each chain takes the flops of one vertical strip and runs north through its
west half and back south through its east half. Within that path it visits
its flops group by group, because two consecutive flops on different clock
branches put the skew between them on the ``SI`` hold check. Before the
tree a group is the set of flops behind one clock gate, and once the tree
is built the chain is regrouped by leaf net, keeping its flops, its ends
and its pins. The groups follow the mean place of their flops along the
path. On run 13's tree this took the links between flops of one leaf from
2,776 to 5,976 of 7,310, and those whose capture clock comes more than
5 ps after the launch clock from 681 to 342 (``scripts/scan_skew.tcl``).

The power grid has M1 and M2 followpin rails, straps on M5 and M6, and
straps on M8 and M9, which are the block's supply pins. Every third M7 track
is kept free of our wires and vias for the traffic manager's descriptor bus.
The static IR drop budget is 2% of the supply on each rail, with 3 mW for a
tag bank and 5 mW for a weight bank.

Hold margin
~~~~~~~~~~~

The flow repairs hold at FF to a margin above the clock's 8 ps of hold
uncertainty, after the tree and again at global route. The margin has to
cover what sign-off loses against the flow's estimate, so we compared the
two endpoint by endpoint on run 13. The flow's slack was read with the
global route's parasitics (``scripts/hold_slack.tcl``), sign-off's is the
worst of both modes and three corners (``scripts/hold_correlation.py``).
For the 8,779 endpoints that the flow had under 40 ps:

=============  =========  ================  ===========  ======
endpoints      count      worst loss (ps)   1% (ps)      median
=============  =========  ================  ===========  ======
flops          8,179      12.2              6.0          0.7
scan inputs    7,074      10.0              6.1          0.8
SRAM inputs    600        18.2              9.4          -1.0
=============  =========  ================  ===========  ======

A margin of 15 ps keeps every flop above the worst loss with 2.8 ps to
spare. The SRAM inputs lose more, so the flow's own constraints give the
SRAM clock pins 18 ps of hold uncertainty, 10 ps over the clock's, which
leaves them 6.8 ps. Run 13 repaired to 20 ps and ended at +12.8 ps at
sign-off. Its report at global route shows a scan input fed from a flop on
the same leaf at 18.3 ps (32 ps of clock to output against 5.5 ps of hold
time and 8 ps of uncertainty), so a 20 ps margin sends even such short
links to repair.

Floorplan
---------

The core is a rectangle, 1.3 times as wide as it is high, sized for 46%
utilisation of cells and macros. The ten macros take 8 x 702 + 2 x 1,404
= 8,427 um\ :sup:`2`. With cells counted at 0.12 um\ :sup:`2` each until
the first synthesis, 50,000 cells take 6,000 um\ :sup:`2`, so the core is
(6,000 + 8,427) / 0.46 = 31,360 um\ :sup:`2`, about 202 by 155 um. The
synthesis of commit d5b12fd gave 7,610 um\ :sup:`2` of cells, so the core
is 215.8 by 165.0 um (46.0%), and the die 218.0 by 167.7 um (runs 03 and 04).

The outline was frozen with the RTL, from the synthesis of the frozen RTL
(16,036.6 um\ :sup:`2` of cells and macros, run 13): the die is
217.998 by 167.670 um (36,551.7 um\ :sup:`2`) and the core 213.678 by
163.350 um inside a 2.16 um ring, 45.9% utilized. The floorplan now sets
these figures and no longer follows synthesis, because the abstract handed
to chip integration must not move. It stops if a synthesis run gives a
utilization more than a point off 46% at that outline.

==========================  ==================================================
region                      contents
==========================  ==================================================
west strip, 38 um           intake, grant and reply registers, by the pins
north band, top 84 um       weight banks as a mirrored pair, then the tag
                            banks in two stacks of two per column and two
                            mirrored pairs of columns, pins facing 15 um
                            channels
bank channels               pin buffers, hold buffers, write-data registers,
                            first rescan level
below the tag banks         rest of the rescan tree
south-east                  leaf flip-flops and the selection tree
below the weight banks      tag update and weight logic
==========================  ==================================================

The macros stand upright (R0 or MY), since their pins are on M4 along one
edge. Functional pins are on the west edge, facing the queue manager, and
scan pins on the south edge. Spare cell groups sit on a grid of at most
20 um, with one beside the root.

Sign-off
--------

The block is signed off by the sign-off command on the routed database in
both modes (``func`` and ``shift``) at the slow and fast corners, and by the
project's own checks of what the command does not measure: the scan shift
through every chain and the four-state reset simulation of the final
netlist, the clock tree targets above, and the floorplan, pin, M7, spare and
SLVT targets of the layout check. ``make signoff`` runs all of them. The
block is a single level with no hardened partition, so there is no flat
timing across a hierarchy to check.

RTL freeze
----------

The RTL is frozen at commit e000bd7, the last commit that changed ``rtl/``.
From there on an RTL change needs a reason from a report, a review or a
failing test, recorded in the runs records or in the design review table.
The B0 changes do not touch the frozen RTL. They are a patch in ``eco/``
that make applies to a copy.
