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
     - The testbench's ``one_bank`` run measures three mixes in one bank
       and fails each below its own target: backlogged flows with
       single-packet flows, backlogged flows alone (at least 141 grants/us)
       and single-packet flows alone (above 74.4). ``make rate-bench``
       measures backlogged flows while the scrub rewrites the bank. Result:
       141.72, 141.72 and 94.39 grants/us, and 121.7 during each scrub pass
       (run 43, design review B1).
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
     - ``take_half0`` leaves the root through a kept buffer, so every
       winner mux reads it (B5; the floorplan stage rebuilt the select terms
       until then), and the flow's constraints hold ``key_equal`` to
       555 ps (B11).
     - Records 17 and 20. Result: one select net at placement; the single
       gate is equivalent on a grafted block. Not yet routed.

C0 stepping
-----------

The C0 section of the plan was reviewed before the C0 work by one reviewer
who had the requirements, the plan with its C0 section, A0's release
figures and C0's limits. Findings C1 to C5 came from that review and were
fixed in the plan. The release review of 1.0 raised RR1 to RR4, which C0
takes up. A second reviewer, who had no part in C0, then worked cases
against the specification's C0 section, with C0's RTL and its first clock
tree (run 30) at hand, and raised D1 to D6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, result
   * - C1
     - Over the tag banks M1 to M4 are blocked, so M6 is the only horizontal
       layer there. A trunk held to M5 and M6 was routed 184.7 um for
       66.5 um of pin distance between two bank stacks, 45.0 ps instead of
       14.8, and skew reached 122.9 ps at global route (run 16).
     - serious
     - C0's whole tree stays on M4 to M6, as A0's.
     - ``make c0-check-clock`` with sign-off's SS parasitics. The layout
       check holds every net below the top routing layer but does not hold
       the clock nets to M4 to M6, so that part has no check of its own yet.
       Result: run 31 gave 79.3 ps of skew (A0 92.1 ps), and run 34, with
       the reworked tree, 89.6 ps and the SRAM clocks within 18.7 ps of the
       flop mean; sign-off's clock check passed in run 34.
   * - C2
     - 30 ``SDFHx1`` clock pins are about 14.7 fF. An ICGx2 gives 53.3 ps
       at 11.5 fF and 103.5 ps at 23 fF at TT, so about 67 ps on the pins
       and 80 ps with leaf wire, against sign-off's 60 ps. A0 passed only
       because each gate drove two or three BUFx24.
     - serious
     - Leaf clusters are sized to 60 ps at TT. A gate drives at most about
       20 flops with their wire, and a larger group gets a larger gate or
       one leaf buffer below it.
     - Sign-off's clock check on C0, and the clock tree stage's slew report
       at TT. Result: failed in run 31, 33 pins over 60 ps (see D4). Run 34
       passed sign-off's clock check: leaf buffers drive at most 20 flops,
       and global route read 54.4 ps at worst at TT (record 34).
   * - C3
     - A new tree moves the insertion delay that the top level balances
       against. A C0 clocked 40 ps later than A0's models say sends
       ``gnt_valid`` out at 564.5 ps instead of 524.5 ps, and the receiver
       loses 40 ps.
     - serious
     - C0's insertion stays within 10 ps of A0's at every corner, early and
       late, and its ``clk`` capacitance within 0.5 fF, trimmed at the root.
       A miss is listed, and the integration notes tell the top level to
       rebalance its tree.
     - The drop-in check of C0's LEF and Liberty against A0's committed
       views. Result: run 31 passed every LEF item and failed the ``clk``
       pin (+3.1 to +3.4 fF) and the insertion (24 to 30 ps early). Run 34
       passes every LEF item, the ``clk`` pin at every corner (+0.02 fF)
       and the insertion at SS, and fails the late insertion at TT
       (-23.8 ps) and FF (-29.1 ps); listed, see D3.
   * - C4
     - OpenSTA counts a clock pin without annotated activity at two
       transitions a cycle. Activity named from the RTL names no tree
       buffer or clock pin, so A0's 933 buffers would all count as toggling
       (about 10.1 mW against the 4.97 mW that sign-off measured), and more
       gating would not move the estimate.
     - serious
     - The estimate at the clock tree stage takes its activity from the
       workload run on that stage's netlist at zero delay, every pin
       counted. A0's sign-off figures calibrate only the step from
       estimated to extracted parasitics.
     - A0's estimate at its clock tree stage beside its sign-off figures, by
       group, in the baseline record. Result: A0's estimate is 0.10 mW and
       C0's 0.14 mW under sign-off (records 29 and 31).
   * - C5
     - A0 to GDS takes 3 h 40 min with a 27.7 GB detailed route. With C0
       one after the other, ``make signoff`` takes about 9 h. Side by side,
       both reach detailed routing about an hour in and need 55 GB of 48 GB.
     - serious
     - C0's stages before routing run beside A0's, and the two detailed
       routes one after the other unless the route cost falls far enough.
       Where the three levels do not fit a session, the A0 and B0 target and
       the C0 target each run clean from a fresh clone of one commit.
     - The release run's record, with the elapsed time and peak memory of
       each stage. Result: release 1.1 ran as the two targets, runs 35 (C0,
       1 h 28 min, 25.4 GB) and 36 (A0 and B0, 2 h 8 min, 26.4 GB), the
       second started so that the detailed routes did not overlap (record
       35). A C0 route trial beside the A0 and B0 lists was stopped by the
       memory limit at 19.9 GB. The route cost did not fall, so ``make
       signoff`` still runs the two detailed routes one after the other.
   * - RR1
     - A0's tree builder got no buffer list, so all 933 clock buffers are
       BUFx24, driving 11 to 13 fF each, and take 4.97 mW. The skew margin
       is thin (92.1 of 100 ps in run 28, 69.0 in run 22) and so are the
       SRAM clocks (53.7 of 60 ps).
     - serious
     - C0's tree has a buffer list and leaf clusters planned from the loads,
       on M4 to M6. The causes of the skew and SRAM clock margins are traced
       in C0's run record.
     - C0's clock tree stage and sign-off's clock checks. Result: C0's
       tree passed sign-off's clock checks in run 34 with 540 clock buffers,
       501 of them BUFx8, at 1.414 mW. Causes read on the global route of
       A0's run 29 (``make c0-clock-report``): A0's latest flop at every
       corner is a spare flop, ``spare_55_sdfh_1``, at the end of a long
       leaf, which sets its skew (92.4 ps at SS), and its SRAM buffers hang
       beside free-running leaves chosen by distance, not by arrival, which
       left them 53.6 ps from the flop mean. In C0 each SRAM buffer is
       placed and sized by its arrival (record 32), and run 34 read 18.7 ps.
       The skew margin did not grow as much: 89.6 ps in run 34, from a
       free-running sweep address flop to a gated bank flag.
   * - RR2
     - Global route uses 16.6% of the resources (M2 28.9%), yet detailed
       route takes over 2 hours and about 26 GB, and its first pass ends
       with 20,874 violations, 6,828 of them M2 end-of-line keep-out.
     - minor
     - The cells and pins under the first pass's markers are found and the
       cause is fixed in C0, with route time, memory and first-pass count
       before and after.
     - C0's detailed route against A0's (runs 28 and 29). Result: open. On
       this host A0's route took 58 min and C0's 34 min, at 26.3 and
       25.1 GB, with 20,874 and 19,814 violations after the first pass (runs
       29 and 31). Run 37 kept the first pass's 19,193 markers on C0:
       13,836 on M2, 27% on the followpin rails, mostly over logic cells
       and scan flops (SDFHx1 4,317, OA211x2 2,966), few over hold cells
       (120) or spares (333). One fix was tried, padding the masters that
       carry the most markers (I4, record 40); it was not adopted, so the
       route cost is unchanged.
   * - RR3
     - The worst hold, +4.5 ps at FF, is a scan link from a gated leaf
       subtree into an ungated bank word. C0 has more gates, so more such
       links.
     - minor
     - C0's chains were ordered by gate group in run 31. With C0's many
       small gates that left 116 links over 50 um, so from f724aca they are
       stitched by location before the tree and regrouped by leaf net after
       it. Each record states the worst hold and its path.
     - C0's sign-off hold slack. Result: +7.2 ps at FF in run 31, and
       +7.8 ps in run 34, a scan link from ``u_grant.reply_entry[3].high[9]``
       into ``spare_6_sdfh_1``, against A0's +4.5 ps.
   * - RR4
     - The standalone constraints' port slacks and the check that no port
       reaches an SRAM pin were run on run 13's block only.
     - minor
     - Both run on A0, B0 and C0 from their views, with the results in the
       integration notes.
     - ``make port-checks`` on each revision's views, with the results in
       the integration notes. Result: A0 and B0 pass on run 29's views
       (every port within 0.0054 ps, no port to SRAM path); C0 in run 34,
       see the integration notes.
   * - D1
     - The loop's cycle 3 runs from the stage 2 registers through the root,
       now with the tie-break, to the tag bank address. In C0 the launch
       registers sit behind a gate and a leaf buffer, about 20 ps later
       than A0's, while the SRAM clocks hang on the small free-running tree.
       After the clock tree the path had -48.3 ps at SS, against +108.4 ps
       in A0 at the same stage (run 30).
     - serious
     - Take the cycle-3 launch registers (stage 2, bypass and winner, about
       137 flops) off their gates, and hold each tag bank's clock to those
       registers rather than to the mean of the flops.
     - Setup at SS of the stage 2 to tag bank address paths at the clock
       tree stage and at sign-off. Result: open. Run 31's global route
       repaired the path to +0.6 ps, but sign-off read -27.3 ps on two
       endpoints from ``bypass_key`` (run 31). 22e7e42 takes the 137
       registers off their gates, and at the clock tree stage the path went
       from -33.7 to -0.6 ps. Run 34 routed it: sign-off's setup is
       +1.0 ps at SS, and the slack check passed.
   * - D2
     - The ``clk`` port drives a BUFx12f 35 um from the pin, where A0's
       drives a BUFx6f 12 um in. Timing models written at the clock tree
       stage give 13.7 fF against A0's 8.3 fF at SS, so the pin grows by
       several fF against the 0.5 fF allowed.
     - serious
     - C0's step after the tree sets the port buffer to A0's cell and
       place, and later repair leaves it alone.
     - ``make check-dropin`` on C0's views. Result: failed in run 31, 5.51
       against 2.36 fF at SS. Run 34 passes at every corner, 2.380 against
       2.360 fF at SS.
   * - D3
     - At the clock tree stage C0's insertion against A0's is +5.3 and
       +13.9 ps (early, late) at SS and -11.8 and -3.8 ps at FF. A root
       delay moves every corner the same way, so no trim meets 10 ps at
       both. The late figure is tag bank 6's clock, 49.6 ps after the flop
       mean, so the 60 ps SRAM target alone lets the late insertion move
       34 ps.
     - serious
     - Hold the SRAM clock pins and the earliest flops inside A0's window
       at every corner, and trim only the common offset at the root.
     - Timing models of the clock tree stage against A0's, then
       ``make check-dropin`` on the release views. Result: fails, listed.
       Run 34's SRAM clocks are within 18.7 ps of the flop mean, and its
       early insertion is within 10 ps at every corner (-1.9, -6.7 and
       -9.3 ps), but its late insertion is 6.8, 23.8 and 29.1 ps earlier
       than A0's at SS, TT and FF. A0's latest flop is a spare flop at the
       end of a long leaf, and C0's tree is about 20 ps narrower at TT, so
       no delay at the root brings both within 10 ps: a delay that closes
       FF's late figure puts SS's early one 17 ps late (record 34). The
       integration notes tell the top level to rebalance.
   * - D4
     - One leaf buffer at the centre of a spread gate group cannot drive
       66 um of leaf wire within 60 ps. The tag update's read stage, 29
       flops over 65.7 by 22.7 um behind a BUFx16f, reads 72.3 ps at TT,
       and 50 pins exceed 60 ps (run 30).
     - serious
     - Split a gate group wider than 40 um into one gate for each
       placement cluster, or keep its flops together in placement.
     - ``make c0-clock-report`` at TT with no pin over 60 ps, and sign-off's
       clock check. Result: failed in run 31, 82.7 ps worst at TT. Groups
       over 40 um are sliced, each slice with its own leaf buffer (record
       32), and run 34 passed sign-off's clock check.
   * - D5
     - The specification gave the enables' margins with ideal clocks
       (388.0 ps). With the built tree the intake tail gates have 55.6 to
       83.7 ps at SS, because their enable runs through the command issue
       cone and the gate clocks about 110 ps before the flops' mean.
     - minor
     - Give each tail gate the enable ``push & (count == 1)``, which takes
       the issue out of it, and state enable margins with propagated
       clocks.
     - Setup slack at each gate's enable at SS at the clock tree stage and
       global route, 50 ps or more, and sign-off's gating check. Result:
       22e7e42 gives the tail gates ``push & (count == 1)``, and their
       enable slack at the clock tree stage went from 55 to 625 ps. The head
       gates keep the issue cone (47 to 175 ps), since a head is live at
       counts 1 and 2.
   * - D6
     - The power figures in the specification rested on runs without a
       record, and the budget's other logic was a sign-off figure while its
       margin was meant for the step from the estimate to sign-off.
     - minor
     - Records 29 and 30, and the budget stated on the estimate's basis.
     - The runs table and each recorded run's estimate. Result: records 29
       and 30 written, and the budget is stated on the estimate's basis.

Release 1.2
-----------

The hand-off at 9c9a9fe was read as a chip team's integration engineer
would read it, and I1 to I3 came from that reading. I4 is RR2 taken up
again, and I5 came from release 1.2's own run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, result
   * - I1
     - The shift constraints held ``scan_en`` at 1 on the port, which also
       reaches every clock gate's ``SE``. With the kit's cell views OpenSTA
       then disables the gate's ``CLK`` to ``GCLK`` arc (``constant
       SE=1``), so every flop behind a gate has no clock arrival in shift:
       3,840 of 7,328 in A0 and B0, 6,940 of 7,334 in C0. Their chain
       links and 28 (A0, B0) or 31 (C0) of the 36 scan inputs and outputs
       had no timed path, and a chip's scan timing would see them
       unconstrained.
     - serious
     - The case analysis sits on the scan flops' ``SE`` pins, and no gate
       pin is held, so the gates' clock arcs stay live and their test
       enables are timed from ``scan_en``. The hardware is the same: in
       shift every flop takes ``SI`` and every gate is open.
     - ``make scan-timing`` (registers clocked, chain links and scan ports
       timed, no gate arc disabled, per mode and corner) with its failing
       form on a copy that holds the port. Result: on the routed databases
       of runs 35 and 36 every register, chain link and scan port is timed
       in both modes at SS, TT and FF (before: the counts above). The
       sign-off command had timed the gated flops already, since its own
       copy of the kit's sequential views keeps the gate's arc live: its
       ``clock/shift`` item read "0 register clock pins have no clock" in
       run 36, and its shift-mode slacks are the same before and after the
       fix. Only its count of timed endpoints grew, by the gates' test
       enables (A0 31,270 to 31,398, C0 31,530 to 31,776).
   * - I2
     - C0's netlist names six buses after a function in the bank sequencer,
       with the absolute path of the patched source in the name (78 nets in
       the database), so the netlist and database differ between checkouts
       in different folders, and a hand-off netlist names a build folder.
     - minor
     - C0's synthesis reads its patched sources by their path from the
       checkout, where yosys runs (``c0/flow.mk``), so names and source
       attributes carry ``build/c0/tree/rtl``. A0 and B0 keep their flow.
     - Two C0 syntheses in folders of different path length. Result: their
       netlists, constraints and databases are byte-equal, and equal to run
       35's netlist once its folder is taken out of the names, and the
       global placement of the new netlist equals run 35's. A0's and B0's
       netlists name no folder in any net or cell; their synthesized
       netlists carry it in source attributes only, and their routed
       netlists and GDS not at all.
   * - I3
     - The drop-in check judged the clock insertion, which one spare flop of
       A0 sets, and only listed the port arcs, which are what a top level
       times: ``gnt_valid`` leaves C0 about 90 ps later than A0's models say.
     - serious
     - A port arc item judges every setup, hold and clock-to-output table of
       a revision's models against A0's at every corner, within 10 ps, each
       read at A0's index points.
     - ``make check-dropin`` and its failing form (``gnt_valid`` 11 ps later
       at TT). Result: C0 fails on 540, 425 and 437 of 688 arcs at SS, TT
       and FF (``cfg_data[61]`` setup +141.9 ps at SS), and B0 on 43, 32 and
       30, all on the dequeue interface (``deq_data[12]`` setup +119.2 ps at
       SS), where the zero-length flag adds logic. Both are listed in
       signoff/pending, and the integration notes say what a top level must
       redo.
   * - I4
     - C0's first detailed route pass leaves 19,193 markers, 13,836 of them
       on M2, over scan flops and a few logic masters (``OA211x2``,
       ``AO221x1`` at two to six times the block's markers per um of cell
       width), and the route needs about 25 GB, so two routes do not fit
       the machine side by side.
     - minor
     - Trial: one site of placement padding on each side of every
       ``SDFHx1``, ``OA211x2`` and ``AO221x1`` before every legalisation of
       C0's flow, adopted only if the first pass's markers and memory both
       fall and timing at global route holds.
     - ``make route-first-pass`` on the padded C0 (record 40). Result: not
       adopted. Markers 18,844 (-1.8%), memory 23.7 GB (+0.13 GB), setup
       at global route -1.0 ps (+0.3 ps before). Markers over unpadded
       masters rose as well, so most lie in the cells' own M2 pin access
       beside the rails. No second cause was tried.
   * - I5
     - ``make signoff`` ran C0's detailed route beside A0's sign-off and
       B0's ECO. In run 38 the machine's 48 GB filled (47.8 GB used) and
       the kernel killed the route at 20.2 GB.
     - serious
     - C0's route runs alone, after A0's route and before the three lists
       (7361168).
     - Run 38's A0 and B0 and run 39's C0 (``make c0-signoff`` in the same
       checkout) gave release 1.2's SIGNOFF PASS. Result: the new order has
       not run in full.

Bank sequencer repair
---------------------

B1 came from testing at the ports against the specification, B2 from the
shortest reset that the interface allows, B3 and B4 from reading the checks
against what the documents claim for them, and B5 to B11 from the layout
runs of the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, result
   * - B1
     - A tag bank had one read-modify-write context, busy from its read to
       its write three or more cycles later, and a one-entry queue, so a
       bank completed one read-modify-write a frame. A grant of a
       single-packet flow needs two (its empty response and its event), so
       single-packet flows in one bank got one grant every second frame
       (70.86 grants/us, below the 74.4 M frames/s of line rate), and
       backlogged flows in one bank had no slot left for the scrub.
     - serious
     - Two contexts and a two-entry queue in each bank. A queued update
       waits while the other context works on its word, a ready context
       writes before a new read starts, and the scrub is locked out of both
       contexts' words. C0's patch carries the same change with its
       registers behind gates.
     - The testbench's ``one_bank`` run. Result on the RTL: single-packet
       flows alone 70.86 to 94.39 grants/us, backlogged flows alone 141.53
       to 141.72, the mixed pool 121.85 to 141.72; ``make rate-bench``
       106.5 to 121.7 during a scrub pass (run 43). A0 30 of 30 and 20 of
       20 mutants caught, 571 of 571 lines and 296 of 296 branches covered.
   * - B2
     - C0's stage-2 hold check fired on legal input: after a reset of three
       rising edges, at about half the frame offsets after a grant, and at
       once in shift. Stage 1's gate passes the edge at which the reset
       ends and stage 2 takes that value one edge later, and in shift the
       gates stay open through ``scan_en``. Nothing wrong reached the
       ports.
     - minor
     - Stage 2's loads also count the cycle after a reset and every cycle
       with ``scan_en`` high. No other hold check reads a gated register
       in every cycle.
     - ``make c0-gate-checks`` on the testbench's ``reset`` run, which ends
       with twelve resets of three edges and a 200-cycle shift. Result:
       the run failed at ``held_without_load`` before the fix and passes
       after it, 12 of 12 runs, and all six failing forms still fail.
   * - B3
     - The ``one_bank`` run failed only at 74.4 grants/us or less on a pool
       of backlogged and single-packet flows together, which passes for any
       rate between the two claims of the specification.
     - minor
     - The run now also measures each kind alone after a reset, each
       against its own target, and the README lists both targets.
     - Result: see B1.
   * - B4
     - The placed timing report raised its error on an unconstrained
       endpoint or unclocked register only in the functional mode, so a
       regression of the shift constraints passed CI.
     - minor
     - The report fails in both modes. Its failing form is shift
       constraints that hold ``scan_en`` at the port, which leaves every
       flop behind a clock gate unclocked.
     - ``make test-check-sdc`` and ``make c0-test-check-sdc``. Result: see
       run 44.
   * - B5
     - The floorplan rebuilt the selection root's winner-mux terms from the
       structure that synthesis had given run 16's netlist, so that
       ``take_half0`` was their one select for B0's tie-break. The repaired
       RTL's synthesis built the muxes from the compares directly, left
       ``take_half0`` without loads, and the floorplan stopped (FLW-0906,
       run 42).
     - serious
     - ``take_half0`` leaves the root through a kept ``BUFx4``, which
       synthesis cannot see through, so every winner mux reads it; the
       floorplan checks that buffer instead of rebuilding.
     - The floorplan's check and B0's equivalence with its RTL. Result: the
       synthesis of run 43 drives 6 cells from ``take_half0``; B0 see run
       44.
   * - B6
     - The repair adds 890 register bits, and the outline is frozen with the
       die at its limit (36,551.7 of 36,600 um2).
     - minor
     - None possible at the frozen outline. The synthesized utilization,
       48.6% in A0 and 47.9% in C0 against the 46% target, stands in
       signoff/pending, and the floorplan holds a synthesis within a point
       of those figures.
     - ``make check-layout`` reports the listed miss, and fails on any
       other utilization, with a planted pending file as its failing form.
       Result: see run 44.
   * - B7
     - B0's ECO route on run 44's A0 kept one M2 short for four rounds: a
       held scan net of A0 ran on M2 over the only access point of the
       spare NOR's output, which A0 left unused. The ECO's net shorted to
       it, then around the round's obstruction to the next held net, and
       back (FLW-1032).
     - serious
     - Where a round's fault lies within 1 um of an earlier round's on the
       same changed net, its held neighbours are routed again in the next
       round and the obstructions over it are dropped. Clock and supply
       nets are never routed again.
     - The ECO's own checker and sign-off's routing and drc checks. Result:
       on run 44's A0 the ECO ended clean after 3 rounds with 3 held nets
       routed again (run 45); run 46 was cut off during B0's fourth
       round; on run 47's A0 the route took five of its now six rounds,
       with 6 held nets routed again, and B0 gave SIGNOFF PASS with the
       release bars (record 47).
   * - B8
     - The flow constraints gave the SRAM clock pins an uncertainty of
       18 ps for hold alone. A pin's uncertainty takes the place of the
       clock's for both checks, so the flow timed every SRAM input without
       the clock's 35 ps of setup uncertainty: run 44's routed C0 met setup
       in the flow's ECO stage (+0.4 ps) and missed it at sign-off
       (-24.4 ps, stage-2 index to tag bank 7's address). A0's flow
       constraints have the same line.
     - serious
     - The flow constraints of A0 and C0 give the pins 35 ps of setup as
       well.
     - Sign-off's setup check on the routed block. Result: the ECO stage
       on run 44's routed C0 then read -24.4 ps as sign-off did, and its
       swaps took it to +0.4 ps (run 45); run 46's A0 and C0 passed
       sign-off's slack check.
   * - B9
     - The 16 scrub flags, two beside each tag bank and spread over 70 by
       45 um, sat behind one ICGx2, and the tree stage gives an ICGx2 one
       leaf buffer: 76.1 ps of clock slew at TT against sign-off's 60
       (run 44).
     - minor
     - The gate wrapper's ``SPREAD`` parameter takes at least the ICGx4 for
       such a group, which the tree stage gives a leaf buffer for each part
       of 40 um or less.
     - Sign-off's clock slew check. Result: two BUFx8 leaf buffers, 33.9 ps
       at the flags on placement parasitics after the tree (run 45); on
       run 46's routed C0 no scrub flag was over the limit (one other pin
       was, see B13).
   * - B10
     - Run 44's routed C0 kept a hold miss of 2.0 ps at SS on the link from
       a spare scan flop to the next flop of its chain, and the routed ECO
       stage only mended setup.
     - minor
     - The ECO stage swaps the driver of a data pin under 0 hold slack one
       flavor slower, and keeps the swap only if hold rises and the worst
       setup slack holds.
     - Sign-off's hold check. Result: on run 44's routed C0 the stage took
       the link from -2.0 to +11.8 ps with setup kept at +0.4 ps (run 45);
       run 46's C0 passed sign-off's hold check after the stage's 31
       swaps.
   * - B11
     - B0 on run 44's A0 missed setup by 20.9 ps at SS through the
       tie-break into tag bank 0's address (run 45). The repaired bank
       sequencer's cone behind ``take_half0`` reaches the tag banks'
       addresses, and the flow's limit on ``key_equal`` (605 ps after the
       launch edge) was set for a shorter cone: ``key_equal`` came at
       610 ps, and zero slack asked 589.
     - serious
     - The limit on ``key_equal`` is 555 ps, which needs a new A0 layout.
       A metal-only change cannot win 20.9 ps on two gate levels of x1
       spares.
     - B0's sign-off. Result: ``key_equal`` read 555.26 ps after the
       tree on run 46's A0; run 47's B0 met setup at +3.3 ps at SS, A0's
       own worst path.
   * - B12
     - Run 46's A0 missed sign-off's slew limit on one placement buffer's
       net, 54 loads over 34 um driven from one end: 328.2 ps at FF and
       323.4 at SS against 320. The second slew repair after global route
       had left it within the limit at a margin of 10%, and the routed wire
       read more than that above the estimate.
     - serious
     - The second slew repair after global route keeps 20% below each
       limit.
     - Sign-off's electrical check on A0, B0 and C0. Result: the repair
       split 31 nets in A0 and 33 in C0; the worst slew was 304 ps in A0
       and B0 (run 47) and 311 ps in C0 (run 48).
   * - B13
     - The tree stage cut a wide group of gated flops along its long side
       only, so a slice kept the group's whole extent across the cut. On
       run 46's C0 one slice of the check stage's flops spanned 52 by
       46 um, and its farthest flop read 73.6 ps of clock slew at TT
       against 60.
     - minor
     - A slice wider than 40 um either way is halved along its own long
       side until each part lies within 40 um both ways.
     - Sign-off's clock slew check on C0. Result: passed on run 47's C0;
       52.4 ps at TT at most on run 48's.
   * - B14
     - Run 47's routed C0 missed the 100 ps skew target: the scrub flags
       came 121.5 ps after the earliest flop at SS, behind an RVT ICGx4
       whose two leaf buffers stood 55 um apart, and the check entries up
       to 102.1 ps behind their ICGx5.
     - serious
     - C0's routed ECO stage swaps to SLVT the gate and leaf buffers of
       each flop more than 95 ps after the earliest, before its setup and
       hold swaps (``c0/eco_clock.tcl``).
     - ``make c0-check-clock`` on sign-off's SPEF. Result: six swaps,
       84.9 ps, and C0's sign-off passed with setup +0.7 ps (run 48).
   * - B15
     - Run 47's A0 drives its ``clk`` pin through a buffer 27.4 um in,
       placed by the clock net repair, where earlier layouts had it about
       12 um in: the pin reads 3.862 fF at SS against 2.463 in run 44's
       views, and C0's port buffer, kept 12.2 um in, no longer matches it.
     - minor
     - None in this layout: placing A0's first buffer needs a new A0. The
       drop-in miss stands in signoff/pending, and the integration notes
       give the pin's figures.
     - ``make check-dropin DROPIN_REVISION=c0``. Result: 2.421 against
       3.862 fF (run 48).
