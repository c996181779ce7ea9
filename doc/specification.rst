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
preamble and gap). The block sustains it averaged over 6,000 grants, and
the testbench measures it over 3,000 grants (18,000 cycles) of its workload
run and over 3,000 grants of backlogged flows in one tag bank.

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

Each bank queues two updates and works on two of them at once, each in a
context of its own that holds its address from the read and its new word
until the write. A write comes three cycles after its read at the earliest,
so one context completes at most one read-modify-write a frame. With two, a
bank can read one word while it waits to write the other.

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
winner's write and the response's read and write). A bank has four free
slots a frame and two contexts, so with every active flow in one tag bank
the block still gives 141.7 M grants/s averaged over 6,000 grants. The scrub
reads in slot 1 of every second frame, and while it rewrites a bank's words
it reads and writes again in slots 1 and 2 of the frame after, so that bank
keeps five free slots in two frames. The same flows then get about
118 M grants/s for the 3,000 cycles of each pass through the bank
(121.7 measured) and about 138 M grants/s over 36,000 cycles that hold two
passes. With single-packet flows each grant also brings an event, five slots
a grant, and one bank gives about 92 to 94 M grants/s, above the 74.4 M
frames/s of line rate. The testbench's ``one_bank`` run and
``make rate-bench`` measure these rates (run 43).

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
18 chains after global placement. The first synthesis gave 7,193 flops,
and the spare groups add 128 scan flops, so 16 chains would have been 458
long and 18 held up to 7,560 flops at the plan's 420. The repaired bank
sequencer brings A0 to 8,090 flops, so its longest chain has 458 flops.
That miss stands in ``signoff/pending``, because more chains would add
scan pins to the frozen abstract.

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
leaves them 6.8 ps, and the clock's 35 ps of setup uncertainty, since an
uncertainty set on a pin takes the place of the clock's for both checks. Run 13 repaired to 20 ps and ended at +12.8 ps at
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
to chip integration must not move. The repaired bank sequencer raised the
synthesized utilization to 48.6% (run 43), a miss of the 46% target that
``signoff/pending`` lists, and the floorplan stops on a synthesis more than
a point off that figure.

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

C0 stepping
-----------

C0 is a third stepping of the same block, built on all layers. It has B0's
function, the root tie-break and the zero-length flag, now built in the RTL,
and A0's clock, loop, throughput and limits. Its job is power. At release
1.0 both A0 and B0 took 70.91 mW at TT on the workload run (run 28). The
SRAMs took 58.53 mW of it, from their typical-only views and the macro
budgets, and C0 cannot move that. The standard cells took 12.38 mW, and C0
must bring them to 9.3 mW or less (``cell_power_mw``, clock, sequential and
combinational groups), with no more than A0's 70.9 mW in all.

Where the power went
~~~~~~~~~~~~~~~~~~~~

A0's tree builder was given no buffer list, so every one of its clock
buffers is a BUFx24 driving 11 to 13 fF. Only the 3,840 leaf flops sit
behind a clock gate, so the other 3,490 flops clock every cycle whether or
not they load, and the stage registers of the selection tree and the rescan
load every cycle, so the tree's compare logic switches every cycle too. The
table sets A0's sign-off figures beside our estimate of A0's clock tree
stage, which takes its activity from the workload run on that stage's
netlist at zero delay, every pin counted (``make power-estimate``).

=======================  ==============  ==================
group (mW, TT)           A0 sign-off     A0 estimate at CTS
=======================  ==============  ==================
clock network            5.51            5.60
registers                4.05            4.04
other logic              2.83            2.65
standard cells           12.38           12.28
=======================  ==============  ==================

The sign-off figures are run 28's and the estimate is that of run 29's
clock tree database, which is the same build. By class, the estimate puts
5.34 mW in 948 clock buffers (946 BUFx24), 0.22 mW in 576 dummy loads that
the tree builder adds for balance, 0.04 mW in the 128 gates and 4.04 mW in
the 7,328 flops. The estimate misses 0.10 mW of the cells' sign-off power,
in the other logic, where extracted wire loads replace the placement's
estimate. We take that step as the calibration of the estimate and nothing
else.

Budget
~~~~~~

C0 recovers the power at its causes: a planned clock tree, clock gates on
every register bank that loads on an enable, and stage registers that load
only in the frame slot whose value is used. The budget is set on the
estimate's basis, since that is where C0 is judged before routing, and
keeps 1.4 mW under the goal for the step from the estimate to sign-off,
against 0.1 mW in A0.

=======================  ==============  ==========
group (mW, TT)           A0 estimate     C0 budget
=======================  ==============  ==========
clock network            5.60            3.0
registers                4.04            2.3
other logic              2.65            2.6
standard cells           12.28           7.9
=======================  ==============  ==========

The clock network's budget assumes buffers of a third of BUFx24's size and
no tree below a gate, registers assume that the 3,490 free-running flops
are gated and load in a quarter of the cycles, and the other logic is held
at A0's, since removing the hold muxes saves about what the extra gates'
enables cost. The first C0 clock tree (run 30) came in far below the
budget, at an estimate of 4.78 mW, so the margin is spent on the clock
targets and timing rather than on further power.

Clock tree
~~~~~~~~~~

The tree builder gets LVT buffers from BUFx4 to BUFx12 for the levels and a
BUFx16f at the root. Flops that share no gate are clustered 30 to a leaf
within 40 um, which keeps their clock pins within sign-off's 60 ps at TT.
Gates are clustered eight to a buffer within 50 um, and the buffers above
the gates are SLVT. The builder builds no tree below a gate. A gate drives
its flops through one leaf buffer, and a gate whose flops spread over more
than 40 um gets one buffer for each 40 um slice of them, since a single
buffer at the centre of a 66 um group read 72.3 ps at TT (run 30). A slice
that still spans more than 40 um across the cut is halved along its own long
side until each part lies within 40 um both ways (run 46: one slice of 52 by
46 um left its farthest flop at 73.6 ps at TT). A slice
holds at most 20 flops: global route read 30 to 36 flops behind one BUFx8
or BUFx12 at 45 to 64 ps at TT where placement read under 40, and a larger
buffer does not help where the wire is the load (record 34). The
whole tree stays on M4 to M6, as in A0, because a tree held to M5 and M6
detours round the bank stacks (runs 16 and 19).

Most flops now sit behind a gate, so the free-running part of the tree is
small, and the SRAMs cannot hang on a free-running leaf as in A0: there
they arrived up to 49.6 ps from the flop mean (run 30). Each SRAM clock pin
instead gets a buffer of its own, fed from the nearest net that drives
gates, and sized and placed so that it arrives with the gated flops. An
SRAM more than 20 um from that gate gets two: a BUFx4 or BUFx6f beside the
gate, which keeps the wire off the gate-level net, and a BUFx8 or BUFx12
beside the pin, which drives the 25 fF pin alone. One buffer beside the
gate left up to 94.4 ps at the pin at TT (record 32). The
``clk`` port drives a BUFx6f about 12 um in, kept from repair, where A0's
first buffer stood up to run 44, so that the pin's load was A0's. Run 47's
A0 has its first buffer 27.4 um in, placed by the clock net repair, and its
pin reads 3.862 fF at SS against C0's 2.421 (a listed drop-in miss). A BUFx4 below it trims the
insertion. The scan chains are stitched by location alone before the tree,
because A0's stitching by gate group left 116 links over 50 um among C0's
many small gates, one of which loaded a leaf flop in the loop.

The gates and leaf buffers are RVT and LVT, and a gate that drives leaf
buffers far apart adds its own delay to theirs: on run 47's routed C0 the
scrub flags, behind an ICGx4 whose two leaf buffers stood 55 um apart,
came 121.5 ps after the earliest flop at SS, against the 100 ps skew
target. The routed ECO stage of C0 therefore first swaps to SLVT the gate
and leaf buffers of each flop that arrives more than 95 ps after the
earliest (``c0/eco_clock.tcl``), on its own extraction; a swap keeps pins
and outline, so it needs no new wires. On run 47's routed C0 it swapped six
cells, the gates of the scrub flags and the check entries and their four
leaf buffers, and sign-off's SPEF then gave 84.9 ps of skew (run 48).

Clock gating
~~~~~~~~~~~~

In C0 every register bank that loads on an enable is clocked through its own
``wfq_clock_gate``, not just the 128 leaf groups of A0. The gate's enable is
the bank's load condition, so the hold arm of the register's input mux goes
away and the register is written as ``q <= d`` on the gated clock. Where one
bank has several load conditions with different data, the enable is their
OR and the mux keeps only the data select. B0's function is unchanged,
including the root tie-break and the zero-length flag, which stay on the free
clock as B0 builds them.

The wrapper takes the number of flops it drives as the parameter ``FLOPS``
and picks the cell: ICGx2 up to 16 flops, ICGx4 up to 24 and ICGx5 up to 36.
A gate whose flops lie apart, beside several tag banks, has ``SPREAD`` set
and takes at least the ICGx4, which can drive a leaf buffer for each part;
the clock tree stage gives an ICGx2 one leaf buffer only.
From the TT tables of the kit's SEQ Liberty, with 20 ps of input slew and
about 0.3 fF of wire a flop, that gives about 57 ps at the clock pins for
ICGx2 at 16 flops, 45 ps for ICGx4 at 24 and 55 ps for ICGx5 at 36, against
sign-off's 60 ps. These are estimates. The clock tree stage gives the real
figure, and the tree builder may still put a buffer below a gate. No gate
drives fewer than eight flops. Every test enable is tied to ``scan_en``, so
every gate is open in shift, as the leaf gates of A0 are.

Gate groups
^^^^^^^^^^^

Fan-out is the flop count behind each gate in a flat Yosys netlist of the
patched sources (the eco/gates.tcl libraries with the design flattened).
Enable depth is the longest chain of cells from a flop or a port to the
gate's enable pin in the same netlist, which ABC maps for area, so the
flow's synthesis is usually shallower.

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 8 12

   * - Unit
     - Registers (flops)
     - Enable (source, depth)
     - Cell
     - Gates x fan-out
   * - intake
     - ``deq_head`` (27), ``evt_head`` (26)
     - a load from the tail or from the port, through the command issue
       and ``deq_valid`` or ``evt_valid``, 11 to 12
     - ICGx5
     - 2 x 26-27
   * - intake
     - ``deq_tail`` (27), ``evt_tail`` (26)
     - ``push & (count == 1)``, from the count flops and the port's valid,
       2 (a tail loaded on a push with a pop is never read)
     - ICGx5
     - 2 x 26-27
   * - intake
     - ``cfg_head``, ``cfg_tail`` (40 each, two halves)
     - heads as the other heads, with the reply push as pop, 11 to 12;
       tails ``push & (count == 1)``, 2
     - ICGx4
     - 4 x 20
   * - intake
     - ``order_source`` (12)
     - any push or the command issue, 11
     - ICGx2
     - 1 x 12
   * - tag update
     - ``read_flow``, ``read_kind``, ``read_length``, ``read_empty`` (29)
     - ``command_valid``, 10
     - ICGx5
     - 1 x 29
   * - tag update
     - ``weight_*`` stage (29)
     - ``read_valid`` flop, 1
     - ICGx5
     - 1 x 29
   * - tag update
     - ``product_low`` (22), ``product_high`` (22), ``product_flow``,
       ``product_kind``, ``product_empty`` (15)
     - ``weight_valid`` flop, 1
     - ICGx4, ICGx2
     - 3 x 15-22
   * - weight store
     - ``command_weight`` (16)
     - ``command_pending`` flop, 1
     - ICGx2
     - 1 x 16
   * - bank sequencer
     - ``sweep_address`` (8)
     - ``reset | sweeping``, 2
     - ICGx2
     - 1 x 8
   * - bank sequencer
     - ``winner_word`` (64, two halves)
     - winner frame and its row's read slot, flops, 3
     - ICGx5
     - 2 x 32
   * - bank sequencer
     - ``scrub_address``, ``scrub_write_address`` (16)
     - ``reset | scrub_check``, 2
     - ICGx2
     - 1 x 16
   * - bank sequencer
     - ``scrub_flags`` (16)
     - ``reset | scrub_check | frame[1]``, 3
     - ICGx4 (``SPREAD``: two flags a tag bank)
     - 1 x 16
   * - bank sequencer
     - ``fetch_*`` stage (27)
     - any bank with a queued update and a free context (superset of a
       read), flops, 4
     - ICGx5
     - 1 x 27
   * - bank sequencer
     - ``check_entry`` (32), ``check_other`` (32), rest of the check stage
       (27)
     - ``fetch_valid`` flop, 1
     - ICGx5
     - 3 x 27-32
   * - bank sequencer
     - per bank: queue head ``queue_entry`` (31)
     - update push to the bank, or two updates queued and a context free
       (superset of a pop from a full queue), flops, 3
     - ICGx5
     - 8 x 31
   * - bank sequencer
     - per bank: ``queue_tail`` (31)
     - update push to the bank, flops, 2 to 3
     - ICGx5
     - 8 x 31
   * - bank sequencer
     - per context: ``context_address``, ``context_half`` (9)
     - an update queued and the context the next free one (superset of the
       pop), 2
     - ICGx2
     - 16 x 9
   * - bank sequencer
     - per context: write data ``word_low``, ``word_high`` (64) and
       ``context_eligible`` (1)
     - ``check_valid`` and the check stage's bank and context, 2 to 3
     - ICGx5
     - 32 x 32-33
   * - bank sequencer
     - ``merge_group``, ``merge_index``, ``merge_tag`` (36)
     - any context ready to write (superset of a write), flops, 3
     - ICGx5
     - 1 x 36
   * - rescan
     - first half register, per level 2 node (27)
     - ``reset | frame[3] | frame[4]``, 2
     - ICGx5
     - 4 x 27
   * - rescan
     - ``held_*`` (29), ``row0_*`` (29), ``row1_*`` (29)
     - ``reset | frame[4]``, ``reset | frame[5]``, 2
     - ICGx5
     - 3 x 29
   * - selection
     - leaves (30 each, as in A0)
     - ``reset`` or a leaf write to the group, 5 to 6
     - ICGx5
     - 128 x 30
   * - selection
     - key offset copies, four copies a gate (8)
     - ``reset | frame[5]``, 2
     - ICGx2
     - 4 x 8
   * - selection
     - stage 1 register, per level 3 node (33)
     - ``reset | frame[0]``, 2
     - ICGx5
     - 16 x 33
   * - selection
     - merge pool, per slot (36)
     - push to the lowest free slot, flops, 2 to 4
     - ICGx5
     - 8 x 36
   * - selection
     - ``read_group``, ``read_index``, ``read_tag`` (36)
     - pick cycle with any slot in use (superset of a pick), 3
     - ICGx5
     - 1 x 36
   * - selection
     - ``compare_*`` (36), ``compare_leaf_*`` (30)
     - ``read_valid`` flop, 1
     - ICGx5
     - 2 x 30-36
   * - selection
     - ``write_back_*`` (36)
     - ``compare_valid`` flop, 1
     - ICGx5
     - 1 x 36
   * - grant
     - ``time_v`` (30)
     - ``reset | grant_valid``, 2
     - ICGx5
     - 1 x 30
   * - grant
     - ``time_vmax`` (30), ``key_base`` (2, merged with ``time_vmax[23:22]``
       by synthesis)
     - ``reset | vmax_pending``, 2, with the hold arm kept for V behind
       Vmax
     - ICGx5
     - 1 x 30
   * - grant
     - grant queue, per entry two halves (21 each)
     - pop, or the new grant into the entry's slot, 2 to 3 (``gnt_ready``
       one gate from the enable)
     - ICGx4
     - 8 x 21
   * - grant
     - reply queue, per entry two halves (23 each)
     - pop, or the reply into the entry's slot, 8 (reply push from the
       configuration decode)
     - ICGx4
     - 8 x 23
   * - grant
     - ``dropped_events``, ``dropped_responses``, ``refused_packets`` (16
       each)
     - ``reset`` or the counted event, 3, 3 and 8
     - ICGx2
     - 3 x 16
   * - grant
     - ``grant_count`` (32)
     - ``reset | grant_counted``, 2
     - ICGx5
     - 1 x 32

Four enables are a superset of the load condition: the fetch stage, the
context address, the merge request and the merge read stage. The exact
condition is an arbiter's grant or a compare of group numbers, ten or more
cells deep, while each value is read only after the grant that it stands for.
These registers now also load in cycles where nothing reads them. The stage
registers of the selection tree and of the rescan loaded in every cycle in
B0. They now load only in the frame slot whose value the next stage uses, so
the tree's levels 4 to 6 also switch once a frame. Vmax keeps its mux because
the exact condition needs the 30-bit compare of V and Vmax, which is too deep
for an enable, and the saturating counters keep their limit in the data for
the same reason. The grant and reply queues find a new entry's slot among
the entries before the shift, which is exact because every entry loads on a
shift, and keeps the ready port one gate from the enable.

With ideal clocks and no wires, OpenSTA at SS on the flow's synthesis of the
patched sources gives the gates' enables at least 388.0 ps of setup slack
(``deq_head``'s gate, from ``deq_valid`` at its 520 ps input delay). The
deepest flop-to-enable cone, the tag update's read stage, has 560.9 ps, and
the worst register in the same run, in the rescan's first stage, has
142.4 ps (104.7 ps at the same place in A0's synthesis, timed alike). No
enable comes from the selection loop. ``win_take`` reaches the winner gate
from flops through three cells, and the stage registers use the frame flops.
The flow still has to confirm these figures with the gates' earlier clock
arrival and with wires.

Registers left on the free clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

316 flops of the RTL stay on ``clk``:

- The launch registers of the loop's cycle 3 (137): stage 2 (72 flops),
  the bypass registers (40) and the winner registers (25). They feed the
  root and the tag bank address, and behind a gate they clocked about
  20 ps after the SRAMs that capture that cycle, which cost the path its
  margin (design review D1). Stage 2 loads every cycle as in B0 and
  changes only after cycle 2, and the bypass and winner registers keep
  B0's load muxes on ``frame[0]`` and ``win_take``.

- ``wfq_sync`` (2). The reset synchronizer must clock while the reset is
  held.
- Valid and handshake bits that load every cycle or nearly so (66):
  ``evt_ready_q``, ``deq_ready_q``, ``cfg_ready_q``, the buffer counts and
  ``order_count``, ``cfg_issued``, the three valid bits of the tag update,
  ``config_waited``, ``config_done``, ``config_write_phase`` and
  ``command_pending``, ``frame``, ``running``, ``sweeping``,
  ``winner_frame``, the scrub phase bits, ``fetch_valid``, ``check_valid``,
  ``outstanding``, ``merge_valid``, ``had_winner``, ``win_strobe``,
  ``pool_valid``, ``merge_full``, ``read_valid``, ``compare_valid``,
  ``merge_write``, ``vmax_pending``, the queues' filled bits,
  ``grant_counted`` and ``replies_reserved``.
- The per-bank queue and context state (96): ``queue_count``,
  ``reserved``, ``busy``, ``ready`` and ``carry``, twelve flops a bank whose
  loads change every few cycles under load.
- The round-robin pointers ``read_last``, ``write_last`` and
  ``pick_pointer`` (9). They load on an arbiter's grant, which is too deep
  for an enable, and a superset would corrupt them. Each is three flops.
- ``command_bank`` and ``command_lane`` in the weight store (4). They load
  with ``command_valid`` like the tag update's read stage but are below
  eight flops. B0's flat synthesis merged them with bits of ``read_flow``,
  which now sit on a gated clock, so they no longer merge.
- ``tie_half`` and the zero-length flag (2), single flops kept as B0 builds
  them.

Reset handling
^^^^^^^^^^^^^^

``rst_n`` passes the two-flop synchronizer, and every register with a reset
takes the synchronous ``reset``. A synchronous reset needs a clock edge, so
every gate that drives such a register has ``reset`` in its enable: the
sweep and scrub addresses, the scrub flags, the rescan and stage valid bits,
the key offset copies, V, Vmax and the key base, and the counters. Registers
without a reset keep none. Where one shares a gate with a reset register
(``scrub_write_address``, ``prev_flow``, the stage keys and indices), it also
loads during reset, and its value is used only once a valid bit or flag set
after reset says so.

Every other gate's enable comes from registers that are reset or qualified
by one, so no enable is unknown after reset. The four-state reset check
(``scripts/xcheck.sh`` with ``sim/xcheck_tb.v``) passed on the flow's
synthesized netlist of the patched sources, with every control output known
in all 692 cycles checked from reset cycle 5 on. It has not been run on a
netlist with scan flops.

Results
^^^^^^^

All figures below are from the patched copy made by ``make c0-rtl`` and are
set beside B0's sources treated alike.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
     - C0
   * - Flops, eco/gates.tcl (hierarchy kept)
     - 7,232
     - 7,232
   * - Cells, eco/gates.tcl
     - 62,932
     - 58,596
   * - Flops, flat netlist
     - 7,202
     - 7,206
   * - Flops behind a gate, flat netlist
     - 3,840
     - 7,077
   * - Clock gates
     - 128
     - 251
   * - Workload, ``bench_grants_per_us``
     - 141.72
     - 141.72
   * - One bank, ``bench_one_bank_grants_per_us``
     - 121.85
     - 121.85

The flat netlist counts come from the same libraries as eco/gates.tcl with
the design flattened. The bench figures come from ``signoff run
signoff/wfq_slice_c0.toml --only design,bench`` on each copy, every run
ending in BENCH PASS. On C0 the same command with mutants and coverage
passed, with 589 of 589 lines and 262 of 262 branches covered, 30 of 30
mutants and 20 of 20 control mutants caught. The flow's synthesis of C0
gives 60,297 cells, 15,797.9 um2 and 7,206 flops, against 62,356 cells,
15,865.4 um2 and 7,200 flops in A0's. The sign-off command's gate-level
simulation passed every bench run on that synthesized netlist from all four
starts. Run 31 took that patch (7556870) to GDS and ran the final netlist's
simulations and timing (record 31).

The table is the first patch's. The present patch takes the 137 launch
registers of cycle 3 off their gates and gives the tail gates their
count-based enables (design review D1 and D5), and it gates the second
context and queue entry of each tag bank (design review B1). It has 278
gates (29 ICGx2, 22 ICGx4 and 227 ICGx5) and 7,782 flops behind them in
the flat netlist of run 43. Its bench passes at A0's rates, with 30 of 30
and 19 of 20 mutants caught and 599 of 599 lines and 271 of 271 branches
covered (run 43). The control mutant that survives holds the merge read
stage's compare of its group with the winner's at 0, so that a merge of
the winner's group is not dropped. At the ports it only reorders flows
younger than 128 cycles, which the interface leaves free, so no run of the
testbench catches it; ``make test-merge-bench`` does, from the tag bank
pins.

Drop-in
~~~~~~~

C0 replaces A0 or B0 at the top level with no change there. It keeps A0's
outline (217.998 by 167.670 um), every pin's name, place, layer and size,
the port budgets, the M8 and M9 supply straps and every third M7 track free.
The macros stay where A0 has them. Spare cells stay at 2 to 3% of the cell
area within 20 um of any point, for C0's own later changes. With the hold
muxes gone C0's synthesis takes 45.3% of A0's core rather than 46%, so its
floorplan accepts 40 to 47% and its layout check 40 to 46.5%, where the
floor catches a synthesis that lost logic.

The top level balances its tree against the insertion delay in the block's
timing models and drives the ``clk`` pin, so those must not move either.
C0's insertion, early and late, stays within 10 ps of A0's at every corner,
and its ``clk`` capacitance within 0.5 fF.

======  ==================  =================  ==================
corner  A0 early (ps)       A0 late (ps)       A0 ``clk`` (fF)
======  ==================  =================  ==================
SS      225.9               332.0              2.36
TT      175.3               264.9              2.46
FF      147.0               227.2              2.61
======  ==================  =================  ==================

``make check-dropin`` compares a revision's abstract and timing models with
A0's committed ones: the outline, every pin and supply strap exact to the
database unit, the M7 reservation, and per corner the ``clk`` capacitance
and the insertion delay. Where C0 misses a figure, the difference is listed
and the integration notes tell the top level to rebalance its tree.

Constraints and build
~~~~~~~~~~~~~~~~~~~~~

C0 builds the tie-break in the RTL, so its flow constraints drop the root's
100 ps reserve and the ``key_equal`` limit, and the root is timed at the
period like every other path. Sign-off uses A0's functional and shift
constraints unchanged.

C0's RTL is B0's with a patch of its own (``c0/rtl.patch``), which make
applies to a copy after B0's patches. Its flow settings and constraints live
under ``c0/``, and every file that A0 and B0 read keeps its content. Its
bench is B0's, unchanged.

Gate checks
~~~~~~~~~~~

A gate enable held open changes power and no output, so B0's bench cannot
see it. The gates are therefore checked by a simulation of our own, because
the sign-off bench cannot carry such checks: its design check refuses a
``bind`` in a bench file, and its mutant runs drop assertions.
``make c0-gate-checks`` builds C0's RTL with B0's bench, the SRAM models and
``c0/gate_checks.sv`` in Verilator and runs every bench entry at 1.176 ns.
The checker binds one group of assertions to each gate in the table above.
At each falling clock edge it checks that the gated clock is high only in a
cycle where the gate's registers load (or ``scan_en`` is high), that it is
never low in a cycle that loads them, and that the registers behind it keep
their value while the gate is shut. A run passes only when it ends with
BENCH PASS and no assertion has failed, and a build error, missing file,
crash or time-out is a failure. ``make test-c0-gate-checks`` shows the bench
alone passing a copy with Vmax's gate held open while the checks fail it,
and fails a gate that shuts on a load and a register clocked past its gate,
each with its own message.
