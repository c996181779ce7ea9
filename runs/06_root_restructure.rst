Root path restructure, not kept
===============================

Run 04 left the root 78.1 ps of slack against the 100 ps that the plan
keeps for the B0 tie-break. About 355 ps of the path lies after the half
select: the winner group's mux and its fan-out to the address pins of the
eight tag banks, some 90 um north of the root. We tried three RTL forms on
the RTL of e000bd7, each placed with ``make place`` in a build folder of its
own (SS, ideal clocks, figures from ``flow/report_place.tcl``):

==========================================  ======  =======  ======  ======  ======
form                                        root    winner   WNS     TNS     cells
                                            (ps)    regs     (ps)    (ps)
==========================================  ======  =======  ======  ======  ======
run 04 (as committed)                       78.1    244.9    +1.7    0       62,272
AO222 at each bank address bit              86.4    209.5    +27.6   0       64,515
as above, select and one-hot picks as       95.5    124.1    -6.3    -41.7   65,124
library cells
as above, stronger pick drivers             77.8    83.7     +27.0   0       65,319
==========================================  ======  =======  ======  ======  ======

The part after the select stayed at 353 to 356 ps in every form: it is wire
from the root at about (123, 54) um to pins at y = 125 to 165 um, with the
buffers that placement adds, and placement only repairs paths with negative
slack. The 56 AND-OR cells of the second form were all placed beside banks 0
to 3, so banks 4 to 7 still needed a buffer and 75 ps of wire. What moved the
root's slack was mostly when the select arrived (604, 639 and 660 ps in the
three runs), since synthesis builds the compares as ripple chains where it
sees slack. The first form also left ``take_half0`` unread, which would have
broken the B0 tie-break. A SAT proof in Yosys showed the second form equal to
the committed logic, and the bench (141.72 grants/us) and mutants (30/30,
19/20) passed on it.

The best form gained 17 ps, inside the run-to-run spread, for 2,850 more
cells and a worse WNS, so none was kept and the RTL stays as committed. The
root's 100 ps is left open, with these leads for closure: a placement region
that brings the cycle-3 root logic next to the bank band, or a flow
constraint on the paths through the root that makes repair work on them.
