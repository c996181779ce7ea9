Wallisite-WFQ design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case that
was worked by hand. The table keeps the case, its severity, what changed, and
the test or run that covers it, with its present result. Findings R14 to R17
came from a second reading of the plan and were built into the specification
from the start.

Bench runs are named as ``signoff run --only bench`` names them (for example
``test=same_group``). The result column says what the last recorded bench run
gave, and the runs record (``runs/``) names that run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, result
   * - R1
     - An update on the other half of the winner's word reads the row before
       the winner is chosen and writes after the next loop's reads. The
       rescan sees the winner still eligible and it is granted twice.
     - serious
     - The winner's in-flight write goes in slot 5 or 6 from the loop's own
       read and never waits. An update that read the word first sets the bit
       in its own write. The next rescan also masks the previous winner.
     - ``test=same_group``; the bench's double-grant assertion in every run.
       Result: passes (bench at e000bd7).
   * - R2
     - Row 1's last rescan levels, the final compare and the fan-out to 128
       leaves do not fit in cycle 6 (about 1,190 ps against 930 to 965 ps).
     - serious
     - Both row minima are registered beside the rescan tree. The final
       compare runs in the next cycle 1 into a bypass register near the root,
       and the leaf is written in cycle 2, outside the loop.
     - Placed timing at SS (runs record); exactness checked in every bench
       run. Result: placed WNS +1.7 ps, every loop path met (run 04).
   * - R3
     - A plain MSB-first magnitude compare is not the modular compare. With
       V = 0xFFFF00, A = 0xFFFFF0 and B = 0x000010, A is earlier but a
       magnitude compare picks B.
     - serious
     - Every tree compares keys rebased on the quarter of Vmax by a 2-bit
       subtract.
     - ``test=wrap`` and the long workload. Result: both pass (bench at
       e000bd7).
   * - R4
     - A flow in flight falls more than half the tag range behind V while
       maximum-increment flows are granted, and then waits millions of tag
       units.
     - serious
     - A response sets ``max(T, floor) + increment``. The floor is now
       ``Vmax - 2^21`` (see R15).
     - ``test=slow_response``. Result: passes (bench at e000bd7).
   * - R5
     - Truncated increments are 0 for small reciprocal weights, so some
       flows keep their tags and starve the rest. A reciprocal weight of 0
       gives 0 for every length.
     - serious
     - The increment is rounded up with a minimum of 1, and configuration
       refuses a reciprocal weight of 0.
     - ``test=small_weights``. Result: passes (bench at e000bd7).
   * - R6
     - A configuration read that heads a shared command stream while
       ``rpl_ready`` is low stalls dequeue responses and then all grants.
     - serious
     - Configuration has its own path and is accepted only with a reply place
       reserved.
     - ``test=reply_stall`` compares the grant rate with and without the
       stall. Result: passes, 141.72 grants/us with the stall (bench at
       e000bd7).
   * - R7
     - V moves backwards. A scrub that writes V, or a ``max`` with V on
       responses, gives an idle or returning flow a tag far above the dip.
     - serious
     - The scrub writes ``Vmax - 2^26``. Only events take ``max`` with V.
     - ``test=scrub_dip``. Result: passes (bench at e000bd7).
   * - R8
     - An event accepted before the same flow's empty response is dropped,
       and the flow is then stranded idle with a packet waiting.
     - serious
     - The interface forbids the event until the empty response has been
       accepted. A dropped event is counted.
     - Bench assertion on legal traffic in every run; ``test=event_rules``
       breaks the rule and reads the counter. Result: passes (bench at
       e000bd7).
   * - R9
     - Three plain 24-bit compare levels do not fit the 930 to 965 ps cycle
       in any threshold voltage, and SLVT on every node would be 41% of cells.
     - serious
     - Every level is an MSB-first carry-select compare-and-mux, the loop is
       LVT, and SLVT is kept to a counted share.
     - Trial synthesis and placement at SS; the layout check's SLVT share.
       Result: placed WNS +1.7 ps with 15.4% SLVT (run 04).
   * - R10
     - A one-cycle leaf merge needs a 128-to-1 read, a compare and a write
       (about 1,090 ps), and the first core was too small for the cells.
     - serious
     - A three-cycle merge through one shared read mux, and a core sized at
       0.12 um\ :sup:`2` a cell until the first synthesis.
     - First synthesis count and the utilisation of the first placed run.
       Result: 64,143 cells at the first synthesis, 46% at the floorplan
       and 48% after placement (runs 02 and 04).
   * - R11
     - With all active flows in one tag bank, a separate read for the
       winner's write takes four slots a grant (124 M grants/s, 83 M with
       single-packet flows).
     - minor
     - The winner's write reuses the loop's read, so a grant costs three
       slots, and updates wait in per-bank queues.
     - ``test=one_bank`` prints its grant rate. Result: passes at
       121.85 grants/us (bench at e000bd7).
   * - R12
     - An ICGx1 driving 30 leaf flops gives about 258 ps of clock slew at SS.
     - minor
     - The clock gate wrapper uses ICGx2.
     - Clock slew at the leaf flops in the first clock tree report. Result:
       not run yet.
   * - R13
     - The B0 root tie-break and zero-length flag need equality terms, spare
       flops on the right clock branch and reserved bits that synthesis
       would otherwise remove.
     - minor
     - The root keeps 100 ps of slack and its key-equal net, spare scan flops
       sit beside the root on the winner register's clock branch, and status
       bits 3 to 1 come from kept tie cells.
     - Root slack in every placed run; synthesis of the B0 patch. Result:
       133.6 ps after placement with the flow constraint of run 07 (78.1 ps
       in run 04); the B0 patch costs 8 cells for each change
       (``make eco-gates``).
   * - R14
     - Flows f and w share a group. f's response writes its row in slot 2,
       w wins in cycle 3, and a held merge of f waits while the rescan,
       which read the row after f's write, puts f into the bypass. f wins
       from the bypass, and the held merge later puts f's old tag back into
       the leaf, so f is granted twice.
     - serious
     - A merge whose row write came before a loop read of that row is
       dropped when the winner is known (Bank schedule, rule 3). Only merges
       whose writes came after the reads wait for the bypass write (rule 4).
     - ``test=same_group``. Result: passes (bench at e000bd7).
   * - R15
     - Late responses that win one after another each pull V back by up to
       2\ :sup:`22`, and the floor follows V down. After three, a backlogged
       flow lies more than 2\ :sup:`23` ahead of V, its key wraps and it is
       served before smaller tags.
     - serious
     - Vmax, the highest V reached, gives the key base, the response floor
       ``Vmax - 2^21`` and the scrub threshold.
     - ``test=wrap``. Result: passes (bench at e000bd7).
   * - R16
     - The scrub skipped flows in flight, so a response late by 2\ :sup:`29`
       or more of tag movement reads its old tag as ahead of V and the flow
       is served last.
     - serious
     - The scrub moves every entry that is not eligible, in flight included,
       when it lies more than 2\ :sup:`27` behind Vmax.
     - ``test=slow_response``. Result: passes (bench at e000bd7).
   * - R17
     - The length carried by an empty response was not defined, so a queue
       manager sending length 0 with the empty bit would set the later
       stepping's zero-length flag in normal traffic.
     - minor
     - The interface requires a nonzero length on every response, the empty
       ones included, and the scheduler ignores it there.
     - ``test=event_rules`` sends empty responses with length 1. Result:
       passes (bench at e000bd7).
   * - R18
     - The flow held ``scan_en`` at 0 up to the clock tree, so its net to
       7,456 scan and clock gate enables was never buffered. Released after
       the tree, it had a 34 ns transition and every path failed by 40 ns.
     - serious
     - The flow's own SDC leaves ``scan_en`` free from the floorplan on.
       Sign-off still holds it in each mode.
     - Run 05. Result: the next tree met setup after repair.
   * - R19
     - Placement repairs only failing paths, so the root's 100 ps margin
       for the B0 tie-break was not kept (78.1 ps), and RTL forms of the
       root moved it by at most 17 ps.
     - minor
     - The flow SDC times paths through the half select 100 ps short.
     - Runs 06 to 08. Result: 133.6 ps after placement, 124.7 ps after
       global route.
   * - R20
     - Stacked tag banks abutted, and the router left an M4 spacing fault
       at each stack between the upper bank's ``read_data[0]`` wire and the
       lower bank.
     - minor
     - 0.48 um between the banks of a stack.
     - Detailed routing of the first full pass. Result: no marker in the
       sign-off build (run 13).
   * - R21
     - The 100 ps that the flow keeps through ``take_half0`` does not hold
       the B0 tie-break. Flat synthesis folded the root mux and the bypass
       merge into one three-way mux per flow bit, so gating ``take_half0``
       alone is not the tie-break, and ``key_equal`` has no load in A0, so
       nothing times it. The ECO on run 13's block missed setup at the root
       by 179 ps.
     - serious
     - The floorplan stage rebuilds the root's select terms from
       ``take_half0`` after synthesis, and the flow's constraints hold
       ``key_equal`` to 640 ps. The RTL stays frozen.
     - Records 17 and 20. Result: one select net at placement; the single
       gate is equivalent on a grafted block. Not yet routed.
