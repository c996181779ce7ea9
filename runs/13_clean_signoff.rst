Sign-off build from a clean checkout
====================================

``make signoff THREADS=8`` ran in a fresh clone of commit b1f1673 (RTL
e000bd7) with an empty build folder and an empty HOME. It built the block
from synthesis to GDS, ran ``signoff run`` in both modes and every corner,
and ran the project's own checks, in 4 h 7 min:

::

    --- final passed (13650 s)
    SIGNOFF FAIL wfq_slice (not signed off): 25 passed; failed: routing, ir, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    --- layout passed (1153 s)
    --- clock passed (1153 s)
    --- test-clock passed (1153 s)
    --- test-layout passed (1153 s)
    --- test-m7 passed (1153 s)
    --- gate-sims passed (1153 s)
    --- b0 passed (1153 s)
    signoff: 8 passed, 1 failed (signoff)

The three failing checks failed only on rows of ``signoff/pending`` that no
longer had a fault under them, each with the tool's own line:

::

    fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row wfq_slice:routing:rules/Metal_Spacing/M4: remove the row
    fail pending/drop/VDD: nothing fails under the pending row wfq_slice:ir:drop/VDD: remove the row
    fail pending/slew/func/SS: nothing fails under the pending row wfq_slice:electrical:slew/func/SS: remove the row
    fail pending/slew/shift/SS: nothing fails under the pending row wfq_slice:electrical:slew/shift/SS: remove the row

Every design item passed. Those rows were removed, with the rows of the own
clock checks, which pass now, and the root row (see below).

Flow
----

=========================  ===========================================================
stage                      result
=========================  ===========================================================
clock tree                 tree of run 11; 7,548 hold buffers; setup +0.7 ps before
                           hold repair (flow's view)
global route               0 overflow; 685 more hold buffers; setup +0.2 ps (flow's
                           view); no antenna violation
detailed route             2 h 38 min, 27 GB; faults 20,870, 2,336, 1,368, 28, 2, 2,
                           then 0 after the seventh pass
routed block               390,247 um of wire, 718,882 vias, 17,909 um2 (51%)
=========================  ===========================================================

The stack gap of 0207cf4 removed the four M4 spacing faults of run 09, and
the router ended on its own at 0 faults, well before the 20-pass limit.

Sign-off figures
----------------

========================  ==============================================================
item                      result
========================  ==============================================================
setup, both modes         +14.2 ps (SS, extracted, 5% derate)
hold, both modes          +12.8 ps
slew                      0 pins over; worst ``_098402_/A`` 0.3188 ns against 0.32 (SS)
capacitance               0 pins over; worst 14.25 fF against 23.04 (SS)
IR drop, VDD              1.9274% (13.5 mV) at ``sram_clkbuf_4``, limit 2%
IR drop, VSS              1.2447% (8.7 mV) at tag bank 4
power                     70.9 mW at TT on the workload test; SRAMs from their
                          typical-only views and the budget
DRC, LVS, routing         passed; the DRC deck ran on 75 of the die's 374 windows, a sample that the tool draws
========================  ==============================================================

Paths that touch the SRAMs are estimates, since their timing views are
typical only. The drop and the slew each pass by a small margin.

Own checks on the routed block
------------------------------

Scan shift through all 18 chains and the four-state reset simulation passed
on the final netlist, and each failed on its bad input. The layout check
passed every item (SLVT 13.7%, spares 2.18% of cell area within 16.9 um,
the M7 reservation with 159 signal shapes clear of the reserved tracks).
The clock check passed, with wire parasitics estimated from placement:

::

    PASS insertion: flops 344.6 to 427.2 ps, mean 394.5 ps over 7328 flops (limit 550)
    PASS skew: 82.6 ps from u_select.leaf[32].tag[1]$_DFF_P_/CLK to u_select.leaf[110].tag[23]$_DFF_P_/CLK (limit 100)
    PASS SRAM clocks: 10 SRAM clock pins, farthest from the mean flop arrival g_weight_bank[0].u_weight_bank.u_macro/clk by 42.5 ps (limit 60)

The root of the selection tree, timed on the final database with sign-off's
SS parasitics (``WFQ_SPEF``) by ``flow/report_place.tcl``, keeps 116.0 ps
against the 100 ps that the B0 tie-break needs.

ECO stage
---------

The ECO stage (``make eco``, commit f1b95ca) came after this build. Run on
this routed block it found nothing to repair:

::

    [INFO FLW-0980] routed: setup WNS 13.1 ps, hold WNS 12.8 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0987] 0 cells swapped to another threshold flavor

Its first form still broke the layout, since it wrote the database after
extraction (run 12). The stage was fixed and taken off the path to GDS.

Recorded run
------------

With the stale rows gone, ``signoff run signoff/wfq_slice.toml --record``
ran again on this layout (the final database, GDS and netlist of the clean
build) and wrote ``runs/signoff.csv``:

::

    SIGNOFF PASS wfq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

That run took 25 min 42 s on a machine shared with the CI check. Its
figures are the build's: setup +14.2 ps, hold +12.8 ps, 70.9 mW, 390,247 um
of wire.
