Wallisite-WFQ integration
=========================

``wfq_slice`` is a hardened block of the switch traffic manager, one for each
of the 256 egress ports. It is 217.998 by 167.670 um in ASAP7, runs at
850 MHz, and talks to the queue manager of its port over five valid/ready
interfaces on the west edge. The top level sees it through an abstract, a
timing model for each corner and its supply straps on M8 and M9, and routes
its descriptor bus over it on every third M7 track.

Three revisions ship. B0 is a metal-only respin of A0 with two changes,
made from spare cells, and C0 is a new stepping with B0's function and
clock gates on every register bank. Release 1.2 (commit 20f39cd) signs off
all three with the release bars: run 38 was ``make signoff`` from a fresh
clone, which gave SIGNOFF PASS at A0 and B0, and run 39 finished C0 in the
same checkout after the memory limit had stopped C0's route in run 38
(record 38). Their layouts equal release 1.1's, and A0's repeats run 24's
in every figure that both recorded. Unless a line says otherwise, the
figures here are from those runs, from run 24's or run 26's routed block,
and from ``make views`` run on them.

Main carries a repair of the bank sequencer (design review B1), which
changes the RTL of every revision. All three are laid out again from it:
A0 and B0 in run 47 and C0 in run 48 (record 47). Run 49, a clean
``make signoff`` of 618e6bf, repeated those layouts and gave SIGNOFF PASS
with the release bars at every level (record 49). ``views/a0/``,
``views/b0/`` and ``views/c0/`` hold those layouts' timing models; no
abstract changed. Figures below are release 1.2's unless they name run 44,
47, 48 or 49; the drop-in figures of the repaired layouts are in the next
paragraphs.

On the repaired layouts the drop-in check compares B0 and C0 with A0 (runs
47 and 49). B0's abstract, pins, straps, ``clk`` capacitance and insertion
equal A0's, and its port arcs move more than 10 ps on 46, 30 and 28 of 688
arcs at SS, TT and FF, all on the dequeue interface (``deq_data[12]`` setup
+112.4 ps at SS). C0's abstract, pins, straps and M7 reservation equal
A0's. Its ``clk`` pin reads 2.421 fF at SS against A0's 3.862: A0 drives
the pin through a buffer 27.4 um in, which the clock net repair placed,
while C0's BUFx6f stands 12.2 um in, where A0's stood up to run 44. Its
insertion is 11.5 ps earlier (early) and 29.4 ps later (late) than A0's at
SS, and its port arcs move more than 10 ps on 594, 536 and 403 of 688 arcs
(``deq_data[12]`` setup +125.2 ps at SS). A top level that takes B0 or C0
in A0's place times its paths to them again with their own views, and
balances its tree again against C0's insertion.

Hand-off views
--------------

``make views`` writes the views of a routed revision into
``build/views/REVISION/``. The abstract and the timing models of each
revision are kept in the repository under ``views/a0/`` and ``views/b0/``,
and sign-off checks that they equal the ones just built (``[[rebuilt]]``
in ``signoff/wfq_slice.toml`` and ``signoff/wfq_slice_b0.toml``). The rest
is built, not committed.

=============================  ===================================================  ==========
file                           contents                                             size (A0)
=============================  ===================================================  ==========
``wfq_slice.gds``              the layout, as the flow streamed it                  93.6 MB
``wfq_slice.lef``              abstract: pins, supply straps, obstructions          100 kB
``wfq_slice_SS.lib``,          timing model in functional mode at SS (0.63 V,       199 kB each
``_TT.lib``, ``_FF.lib``       100 C), TT and FF
``wfq_slice.v``                gate netlist, with the scan chains                   8.0 MB
``wfq_slice_SS.spef``,         parasitics of the routed block                       109 MB each
``_TT.spef``, ``_FF.spef``
``wfq_slice_MODE_CORNER.sdc``  standalone constraints for ``func`` and ``shift``    3 kB each
                               at each corner
=============================  ===================================================  ==========

The kit has one set of extraction rules, so the three parasitics files are
the same extraction. They equal the recorded sign-off run's own extraction
of run 24 apart from the date line (compared with diff).

Ports and budgets
-----------------

The interface document (Wallisite-WFQ interface, sections Ports to Grants)
defines the ports, packets and handshakes. Every port is timed against
``clk``, and the budgets count from the clock edge as the block's registers
see it (the mean arrival of ``clk`` at them). An input budget is the latest
time after that edge at which the input arrives at the pin. An output budget
is the part of the cycle that the outside takes after the pin, so in
``func`` an output is valid at most 586 ps (1,176 - 590) after the edge.
Minimum budgets are 0, so an input must be held until that same edge, and an
output changes no earlier than it. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every port carries 5 fF, as in the constraints.

=====================  =================================  ===  =========  ==========
interface              ports                              dir  func (ps)  shift (ps)
=====================  =================================  ===  =========  ==========
events                 ``evt_valid``, ``evt_data[63:0]``  in   470        4,000
                       ``evt_ready``                      out  590        4,000
configuration packets  ``cfg_valid``, ``cfg_data[63:0]``  in   470        4,000
                       ``cfg_ready``                      out  590        4,000
dequeue responses      ``deq_valid``, ``deq_data[31:0]``  in   520        4,000
                       ``deq_ready``                      out  590        4,000
grants                 ``gnt_valid``, ``gnt_data[63:0]``  out  590        4,000
                       ``gnt_ready``                      in   520        4,000
configuration replies  ``rpl_valid``, ``rpl_data[63:0]``  out  590        4,000
                       ``rpl_ready``                      in   520        4,000
scan                   ``scan_en``, ``scan_in[17:0]``     in   470        4,000
                       ``scan_out[17:0]``                 out  590        4,000
reset                  ``rst_n``                          in   see Reset  see Reset
=====================  =================================  ===  =========  ==========

Every path from an input to an output passes a register, and the timing
models have no combinational arc. The grant bits 63 to 42 and the reply bits
47 to 32, 51 and 50 are tied to 0. The event bits 63 to 26, the response
bits 31 to 27 and the configuration bits 51 to 32 and 15 to 12 are not read.

The committed constraints (``constraints/wfq_slice_func.sdc`` and
``_shift.sdc``) compute the budgets from the clock tree of the layout they are
read with, by naming a register clock pin near the mean arrival. The
standalone constraints of the views give the same budgets as numbers against
the clock at the ``clk`` pin, one file for each corner. An input's maximum
delay there is its budget plus the late arrival at that register, its
minimum is the early arrival, and an output's delays are its budget less the
same arrivals. For example, at SS in ``func`` the events' 470 ps becomes
802.30 ps and an output's 590 ps becomes 257.70 ps.

``make port-checks PORT_REVISION=a0`` (or ``b0``, ``c0``) compares the two
sets of constraints on a revision's views. For each mode and corner, in a
session with that corner alone, the routed block is timed with the
committed constraints and with the standalone ones, and every port's worst
setup and hold slack must agree within 0.01 ps. On run 29's A0 and B0 every
mode and corner agreed within 0.0054 ps (A0's largest difference at
``cfg_valid`` in ``shift`` at SS, B0's at ``rpl_data[26]``). Of the 336
ports, 108 have no timed path under either set in ``func``: the unread and
tied data bits, and ``scan_en``. B0's standalone constraints name a
different reference register, so its numbers are 0.65 ps off A0's, and the
table below is A0's. On run 34's C0 every mode and corner agreed within
0.0044 ps, and no path joins a port and an SRAM.

Up to release 1.1 the shift constraints held ``scan_en`` on the port. The
timer carried that to every clock gate's test enable and, with the kit's
cell views, disabled the gate's clock arc, so in shift the flops behind
gates had no clock and 28 of the 36 scan inputs and outputs of A0 and B0 (31
of C0) had no timed path. From release 1.2 the constraints hold the scan
flops' ``SE`` pins instead, and ``make scan-timing PORT_REVISION=a0`` (or
``b0``, ``c0``) shows every register clocked and every chain link and scan
port timed in both modes at every corner. A top-level scan timing run should
hold ``scan_en`` the same way, on the flops' ``SE`` pins, or it sees the
gated flops unclocked.

=====  ======  ==================  =================
mode   corner  early arrival (ps)  late arrival (ps)
=====  ======  ==================  =================
func   SS      284.64              332.30
func   TT      218.45              251.94
func   FF      180.80              208.00
shift  SS      293.90              340.60
shift  TT      225.33              261.02
shift  FF      187.30              216.32
=====  ======  ==================  =================

Functional pins are on M4 along the west edge, facing the queue manager, and
the scan pins are on M5 along the south edge. The table is read from run
24's abstract.

=========================  ==========================
ports                      west edge, y (um)
=========================  ==========================
events                     128.93 to 163.70
configuration packets      93.70 to 128.42
dequeue responses          75.55 to 93.19
``clk``                    75.02
``rst_n``                  74.50
grants                     39.22 to 73.94
configuration replies      3.98 to 38.71
=========================  ==========================

Clock
-----

``clk`` is the only clock. In ``func`` it is ``core_clk`` at 1,176 ps, in
``shift`` it is ``shift_clk`` at 10 ns, both with 35 ps of setup and 8 ps of
hold uncertainty. Inside, the clock tree runs on M4 to M6 to 7,328 flops
and the ten SRAM clock pins (Wallisite-WFQ specification, section Clocks,
scan and power).

The timing models give the insertion delay of that tree from the ``clk``
pin, which the top level's tree must balance against, and the port arcs
from and to that pin. The table shows a few of their arcs at the
constraints' 5 fF, as ``make views`` prints them.

==========================  ======  ======  ======
arc (ps)                    SS      TT      FF
==========================  ======  ======  ======
clock insertion, early      225.9   175.3   147.0
clock insertion, late       332.0   264.9   227.2
``clk`` to ``gnt_valid``    524.5   388.3   308.9
``clk`` to ``rpl_valid``    521.4   389.5   313.7
``evt_valid`` setup         181.4   95.6    48.4
``evt_valid`` hold          125.1   116.1   111.8
``rpl_ready`` hold          146.0   120.8   108.3
``clk`` capacitance (fF)    2.36    2.46    2.61
==========================  ======  ======  ======

Each model was written in a session with only its own corner loaded, so
each corner has its own clock-to-output. They were written without a driving
cell on ``clk``, because the top level drives the pin with its own tree.
On run 13's block, with the constraints' ``BUFx2`` on ``clk``, every arc at
SS came out 16.5 ps later. ``write_timing_model`` leaves out the block's 5% on-chip variation
derates (the SS model came out the same with and without them), so the top
level's own derates apply to the arcs as to a cell's.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. It passes a two-flop
synchronizer (``wfq_sync``), and every register behind it has a synchronous
reset. Its path to the first stage is held to 1,176 ps without clock latency
and has no hold check. The interface document (section Reset) gives the
rules, and the table shows what the ports do.

==========================================  ===================================================
time                                        ports
==========================================  ===================================================
``rst_n`` falls                             reset takes effect 2 or 3 rising edges later, and
                                            the clock must run for at least 3 cycles while
                                            ``rst_n`` is low
reset, then the 256-cycle sweep             every ready and valid output is low, and nothing
                                            is accepted, whatever the inputs offer
first cycle with a ready high               a transfer can happen on that interface in that
                                            cycle
first grant                                 ``gnt_valid`` stays low until an event has been
                                            accepted and its flow selected
flows after a reset                         every flow is idle, so the queue manager sends no
                                            response for a grant transferred before the
                                            reset, and sends an event for every flow with a
                                            packet queued
queue manager reset                         a reset of the queue manager's scheduling state
                                            must assert ``rst_n`` as well
==========================================  ===================================================

In the four-state simulation of run 24's final netlist the readies rose 259
cycles after the release of ``rst_n``, and no ready or valid output was
unknown from the fifth cycle of reset on. Anything inside the block when
reset arrives is lost, including grants and replies not yet transferred.

Modes and scan
--------------

====================  =================  ======================  ================================
mode                  ``scan_en``        clock                   use
====================  =================  ======================  ================================
``func``              0                  ``core_clk``, 1,176 ps  normal operation
``shift``             1                  ``shift_clk``, 10 ns    loading and unloading the chains
====================  =================  ======================  ================================

``scan_en`` also holds every leaf clock gate open, so every flop shifts.
The shift constraints state this on the scan flops' ``SE`` pins and leave
the gates' test enables to be timed from the port, since a constant test
enable makes the timer disable the gate's clock arc.
There are 18 chains, from ``scan_in[i]`` to ``scan_out[i]``, with 8,218 scan
flops (``SDFHx1``) in all in A0 and B0 (run 44). A scan flop passes its data
on inverted (it has only QN), so a chain with an odd number of flops
inverts. The longest chain is over the plan's 420 flops, a miss that
``signoff/pending`` lists.

===========  ================  ========
chains       flops each        inverts
===========  ================  ========
0            458               no
1-16         457               yes
17           448               no
===========  ================  ========

A shift through every chain passed on run 44's final netlist. In ``func``
the scan outputs follow the last flop of each chain and carry nothing of
use.

Power
-----

The supply pins are the block's own straps on M8 and M9, which run over the
whole core. The top level joins them from its own grid.

=====  =====  ==========  ==========  ======================  ==========  =====  ==================
net    layer  direction   width (um)  first strap (um)        pitch (um)  count  extent (um)
=====  =====  ==========  ==========  ======================  ==========  =====  ==================
VSS    M9     vertical    1.6         x 6.36 to 7.96          21.6        10     y 2.151 to 165.519
VDD    M9     vertical    1.6         x 17.16 to 18.76        21.6        10     y 2.151 to 165.519
VSS    M8     horizontal  1.6         y 6.617 to 8.217        21.6        8      x 2.16 to 215.838
VDD    M8     horizontal  1.6         y 17.417 to 19.017      21.6        7      x 2.16 to 215.838
=====  =====  ==========  ==========  ======================  ==========  =====  ==================

Below them the grid has M1 and M2 rails under the rows, straps on M5 and M6
every 5.4 um, and a VDD and VSS pair of one-track M7 stripes every 3.84 um on
tracks that are not reserved. The SRAMs' M4 supply pins are joined from the
M5 straps.

The block used 70.91 mW at TT on the workload test, about 101 mA at 0.7 V.
Fed at its M9 straps, its static drop was 1.5041% of the supply on VDD
(10.5 mV, at tag bank 5) and 1.2441% on VSS (8.71 mV, at tag bank 4),
against its own limit of 2% on each rail. That 2% is the block's share alone. The drop of the top level's grid
and bumps down to the block's straps adds to it, so the top level must keep
its own drop to the block within the chip's limit less 2%.

M7 tracks for the top level
---------------------------

Every third M7 track over the block is left to the top level for the
descriptor bus. The block's M7 tracks are vertical, 0.032 um wide at a pitch
of 0.064 um, and start 0.016 um from the block's left edge. The top level's
tracks are at::

    x = x0 + 0.016 + 0.192 k um,  k = 0 to 1,135

where x0 is the block's left edge in the top level, over the block's full
height of 167.670 um. A wire on them must keep the M7 spacing of 0.032 um to
the abstract's M7 obstructions, which cover the other two tracks of each
three and leave a channel 0.096 um wide centred on each reserved track.

The block must be placed in R0 or MX for these tracks to lie on the usual
0.064 um grid, with x0 a multiple of 0.064 um when the top level's tracks
also start at 0.016 um. Mirrored in x (MY or R180), the tracks fall at
x0 + 217.982 - 0.192 k um, which is off that grid.

Inside the block no wire or via of ours is on these tracks (the layout
check of run 24 passed with 138 signal shapes and 112 supply shapes on M7
clear of them). ``make check-lef`` holds the abstract to the same tracks. On run 24's
abstract it passed, and the stock abstracts fail it, since
``write_abstract_lef`` covers all of M7 with one obstruction with or without
``-bloat_occupied_layers``.

Figures from typical-only SRAM views
------------------------------------

The SRAMs (``fakeram_256x64`` and ``fakeram_256x128``) have a typical view
only, which serves every corner with 10% derates instead of 5%. The figures
that rest on it are estimates:

* setup and hold slack of the paths that start or end at an SRAM, among
  them the loop's row reads, so that run 24's worst slacks over the block
  (+7.2 ps setup and +4.5 ps hold) are estimates too,
* the power of 70.91 mW and the static drop, where the SRAMs count with
  their budgets of 3 mW a tag bank and 5 mW a weight bank,
* the SRAM clock arrivals of the clock tree check.

The port budgets and the port arcs of the timing models do not rest on
them. No path runs from an input to an SRAM pin or from an SRAM to an
output, constrained or not. ``make port-checks`` searches the views'
netlist for one in ``func`` at SS, and found none on run 29's A0 and B0
(185 inputs, 151 outputs and the ten SRAMs' 868 input and 768 output pins).

A0 and B0
---------

B0 keeps every layer below M1, the placement and the clock tree of A0, and
builds its two changes from spare cells. It has the same ports, pins and
budgets. The differences are in behaviour.

==========================  ========================================  =================================================
item                        A0                                        B0
==========================  ========================================  =================================================
equal tags at the root      flows 0 to 2047 (half 0) win              the halves take turns, half 0 first after
                                                                      reset, and the turn passes after every grant
                                                                      that a tie between the halves decided
status register 0, bit 1    reserved, reads 0                         zero-length flag, set by a dequeue response
                                                                      with length 0 (accepted or dropped), cleared by
                                                                      reset only
status register 0, bits     reserved, read 0                          reserved, read 0
3 and 2
added flops                 none                                      the turn and the flag, from spare scan flops
==========================  ========================================  =================================================

The turn and the flag reset like every other register, so in the first
cycle after reset B0's ports behave as A0's. In run 26 B0's setup and hold
slack at sign-off equal A0's (+7.18 and +4.50 ps), and the root keeps
64.9 ps with the tie-break in its path (139.3 ps in A0, ``make
eco-b0-timing``, the flow's extraction). Its abstract is A0's line for
line but for the revision in its first line (compared with diff). Its
timing models are committed under ``views/b0/``. The flag's logic sits on
the response's length field, so the dequeue interface's arcs moved: the
drop-in check's port arc item (release 1.2) finds 43 of 688 arcs more than
10 ps from A0's at SS, 32 at TT and 30 at FF, all on ``deq_data`` and
``deq_ready``, the worst ``deq_data[12]`` setup at 78.2 ps against A0's
-41.1 ps at SS (+119.2 ps) and ``deq_ready`` clock to output +24.8 ps. A
top level that takes B0 in A0's place must time the dequeue interface
again with B0's models. Every other port is within 10 ps.

C0
--

C0 has B0's behaviour at the ports and registers, and nothing beyond B0's
changes differs there. Its registers load on clock gates, which are open in
shift through ``scan_en`` as A0's leaf gates are, so scan and the reset
sequence are A0's. It is rebuilt on all layers with ``make c0-final`` (run
31: 1 h 5 min to GDS on 8 threads), its views with ``make c0-views`` into
``build/views/c0``, and ``make check-dropin`` compares them with A0's.

C0 is signed off (run 34, ``SIGNOFF PASS wfq_slice_c0`` with the views
committed) and its LEF and timing models are committed under ``views/c0``.
Its abstract matches A0's in the outline, every pin, the supply straps and
the M7 reservation, its ``clk`` pin is within 0.02 fF of A0's at every
corner, and ``make port-checks PORT_REVISION=c0`` found every port within
0.0044 ps of the committed constraints and no path between a port and an
SRAM. The insertion is within 10 ps of A0's at SS, and early at every
corner, but the late insertion is 23.8 ps earlier at TT and 29.1 ps at FF:

======  ====================  ====================  ==================
corner  insertion early (ps)  insertion late (ps)   ``clk`` (fF)
======  ====================  ====================  ==================
SS      224.0 (A0 225.9)      325.2 (A0 332.0)      2.380 (A0 2.360)
TT      168.5 (A0 175.3)      241.1 (A0 264.9)      2.476 (A0 2.457)
FF      137.7 (A0 147.0)      198.1 (A0 227.2)      2.626 (A0 2.606)
======  ====================  ====================  ==================

A0's late insertion is set by one spare flop at the end of a long leaf,
and C0's tree is about 20 ps narrower, so no delay at C0's root brings
both figures within 10 ps at every corner (record 34). A top level
balanced against A0's models and given C0 must therefore balance its tree
again against C0's models at TT and FF. With A0's balance, C0's latest
registers are clocked up to 29.1 ps earlier than the top expects, which
takes up to that much from setup into C0 and from hold at the top's
registers that C0's outputs feed.

The port arcs moved more. The drop-in check's port arc item (release 1.2)
reads every setup, hold and clock-to-output table of C0's models at A0's
index points and finds most of them more than 10 ps from A0's:

======  =================  =================================================  ============================================
corner  arcs beyond 10 ps  largest input constraint                           largest output change inside C0's loads
======  =================  =================================================  ============================================
SS      540 of 688         ``cfg_data[61]`` setup 221.5 ps (A0 79.5, +141.9)  ``gnt_data[30]`` 402.6 ps (A0 513.7, -111.0)
TT      425 of 688         ``cfg_data[61]`` setup 122.7 ps (A0 25.2, +97.5)   ``gnt_data[30]`` 425.2 ps (A0 505.0, -79.9)
FF      437 of 688         ``cfg_data[61]`` setup 70.2 ps (A0 -3.7, +73.9)    ``gnt_data[7]`` 272.6 ps (A0 339.4, -66.7)
======  =================  =================================================  ============================================

``gnt_valid`` is indexed up to 92.16 fF in C0's models and to 184.32 fF in
A0's, and read at A0's largest load it leaves 233.1 ps later at SS; at
loads that both models cover the difference is about 90 ps. C0's logic
behind the ports and its tree are new, so its arcs are its own. C0 meets
the specification's port budgets at sign-off in both modes at every
corner, as A0 does. A top level that takes C0 in A0's place must
therefore redo both: time its paths to and from C0 again with C0's models,
which fits wherever the top gives C0 the specification's budgets and
fails where it used A0's slack beyond them, and balance its tree again
against C0's insertion at TT and FF.

Spare cells
-----------

A0 has 64 spare groups, one beside the root of the selection tree, and no
point where cells can stand is more than 16.8 um from a group. The 2,193
spares take 203.2 um2, 2.28% of the cell area (run 24, ``make
check-layout``). Their inputs are tied low by one ``TIELOx1`` in each
group, and the scan flops are on clock leaves and scan chains like any
other flop.

==========  =====  ==========  ===========  ===============
cell        A0     tie-break   zero-length  left after B0
==========  =====  ==========  ===========  ===============
INVx1       413    5           3            405
BUFx2       413    0           0            413
NAND2x1     413    1           6            406
NOR2x1      413    1           9            403
AO21x1      413    3           1            409
SDFHx1      128    1           1            126
all         2,193  11          20           2,162
==========  =====  ==========  ===========  ===============

The columns are B0 built on run 26's A0 (``build/eco/b0/spares.txt``,
written by ``scripts/spare_list.tcl`` from both databases; run 24's B0
took the same cells). The tie-break
took its 11 cells from the root group, their corners within 1.3 um of the
place the ECO built it around, and the flag its 20 from groups 3 and 4. Every group keeps a TIELOx1 and
at least one SDFHx1. Group 4, beside the response pins, keeps no NOR2x1,
one NAND2x1, 4 INVx1, 6 AO21x1 and 7 BUFx2; the root group keeps 4
AO21x1, 7 BUFx2, 2 INVx1, 6 NAND2x1, 6 NOR2x1 and one SDFHx1; group 3
keeps 5 NOR2x1; every other group keeps 6 or 7 of each gate.

Rebuilding each revision
------------------------

==========  ======================================================  =====================================================
revision    layout                                                  views
==========  ======================================================  =====================================================
A0          ``make final``, or ``make signoff`` for every           ``make views``, into ``build/views/a0``
            revision, from a clean checkout (run 38: 1 h 27 min
            to GDS on 8 threads beside C0's stages to global
            route, 2 h 10 min for A0 and B0 in all)
B0          ``make eco-b0`` on A0's routed database (27 min with    ``make views VIEWS_REVISION=b0 VIEWS_DB=...
            B0's synthesis, run 38)                                 VIEWS_NETLIST=... VIEWS_GDS=...``, into
                                                                    ``build/views/b0``
C0          ``make c0-final``, or ``make c0-signoff`` with its      ``make c0-views``, into ``build/views/c0``
            sign-off and own checks (run 39: 1 h 7 min from the
            global route, 25 min before it in run 38)
==========  ======================================================  =====================================================

``make views`` starts no build of the block. It reads the revision's routed
database, netlist and GDS as they are, and redoes a view only when their
content or a view script changes. Inside run 24's build it took about 15
minutes, one view at a time; on run 13's block three runs gave the same
files. ``make check-lef``
checks the abstract against the database, and ``make test-check-lef`` shows
that check failing on an abstract with an obstruction planted on a reserved
track.

Make targets
------------

Every stage and check is a make target, and a stage is redone only when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it does
   * - ``place``, ``cts``, ``grt``, ``route``, ``final``
     - the flow stage by stage to GDS; each stage is redone only when the
       content of its inputs changes
   * - ``eco``
     - threshold swaps on the routed block for setup and slew, chosen with
       extracted parasitics; they need no new wires. On the way to GDS since
       record 22. In run 24 it made one swap, from -2.7 to +5.7 ps with its
       own extraction, and sign-off of that block read +7.2 ps (record 24)
   * - ``check-clock``, ``test-check-clock``
     - clock tree targets on the routed tree, timed with sign-off's SS SPEF
       of that database (the placement estimate is printed beside them), and
       the check failing on an SRAM clock pin taken off the tree and on a
       missing SPEF
   * - ``test-floorplan``
     - the floorplan stopping on a synthesis more than a point off the
       48.6% utilization that ``signoff/pending`` lists at the frozen
       outline
   * - ``test-check-m7``
     - the layout check failing on a signal wire planted on a reserved M7
       track of a routed database
   * - ``scan-sim``, ``xcheck`` and their ``test-`` forms
     - scan shift through every chain and a four-state reset simulation of a
       netlist (``NETLIST_DB``)
   * - ``views``, ``check-lef``, ``test-check-lef``
     - hand-off views of a revision into ``build/views/REVISION`` (GDS, LEF,
       Liberty at SS/TT/FF, netlist, SPEF, standalone SDC), and the
       abstract's check of the reserved M7 tracks with its failing form
   * - ``eco-rtl``, ``eco-bench``, ``eco-gates``
     - the B0 patch applied to a copy, its bench, and its gate count per
       change
   * - ``eco-b0``, ``eco-b0-synth``, ``eco-b0-timing``, ``eco-xor``, ``eco-
       design`` and the ``test-`` forms
     - the B0 metal-only ECO on the routed A0 database, its resynthesized
       netlist, its timing, the layer XOR against A0 and its sign-off design
       file (see eco/README.rst)
   * - ``signoff``
     - A0 rebuilt to GDS beside C0's stages to global route, then three lists
       side by side: A0's views, ``signoff run --release`` in every mode and
       corner and every own check of the routed block; the B0 bench and gate
       counts, the B0 ECO on the routed A0, its views, ``signoff run
       --release`` on ``signoff/wfq_slice_b0.toml`` and B0's own checks; and
       C0's detailed route, which starts after A0's, its views, sign-off and
       own checks. Each list also runs ``scan-timing`` and ``port-checks`` on
       its revision
   * - ``picture``
     - the layout picture of a stage's database (``STAGE=place`` or
       ``final``)
   * - ``c0-rtl``, ``c0-design``
     - C0's patch on a copy with B0's patches, and its sign-off design file
   * - ``c0-synth`` to ``c0-cts``, ``c0-route``, ``c0-eco``, ``c0-final``
     - C0's flow stage by stage to GDS in ``build/c0/flow``, with C0's
       settings from ``c0/``
   * - ``c0-clock-report``, ``power-estimate``, ``c0-power-estimate``
     - clock figures of a tree at SS, TT and FF with placement parasitics,
       and the power of a stage's database with the workload run on its own
       netlist
   * - ``c0-gate-checks``, ``test-c0-gate-checks``, ``c0-function``
     - C0's gate enable checks in our own simulation and their failing forms,
       and the command's function checks on C0
   * - ``rate-bench``
     - grant rates of backlogged flows in one tag bank, with and without the
       scrub rewriting it, on the RTL
   * - ``merge-bench``, ``test-merge-bench``
     - leaf merges of the winner's group against its rescan, on A0's and C0's
       RTL, and its failing form, copies that never drop such a merge
   * - ``c0-views``, ``c0-check-clock``, ``c0-check-layout``, ``c0-sims``,
       ``c0-lef`` and the ``test-`` forms
     - C0's views and own checks of its routed block
   * - ``check-dropin``, ``test-check-dropin``
     - a revision's abstract and timing models against A0's committed ones
       (outline, pins, supply straps, M7, ``clk`` capacitance, insertion,
       and every port arc within 10 ps), with its failing forms
   * - ``port-checks``, ``test-port-checks``
     - per mode and corner, each port's slack under the standalone
       constraints of a revision's views against the committed ones, and no
       path between a port and an SRAM
   * - ``c0-signoff``
     - C0 alone to GDS, its views, ``signoff run --release`` on
       ``signoff/wfq_slice_c0.toml`` and C0's own checks (run 35: 1 h 28 min
       from a clean checkout)
   * - ``signoff-a0b0``
     - A0 to GDS and the B0 ECO, without C0: the A0 and B0 lists of ``make
       signoff`` (run 36: 2 h 8 min)
   * - ``route-first-pass``, ``route-markers``, ``test-route-markers``
     - the flow's detailed route of a globally routed database stopped after
       its first pass, and the cells, rails and layers under its markers (run
       37 on C0: 19,193 markers in 13 min, 23.6 GB)
   * - ``scan-timing``, ``test-scan-timing``
     - per mode and corner, with the kit's cell views, every register
       clocked, every chain link and scan port timed and no clock gate's arc
       disabled, on a revision's routed block (``PORT_REVISION``), and the
       check failing on shift constraints that hold the ``scan_en`` port
