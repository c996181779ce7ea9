Release 1.1 runs
================

The three levels do not fit one session as the flow stands (design review
C5), so release 1.1 ran as two targets, each from a fresh clone of bfe400f
with an empty HOME and an empty ``build/``, on 8 threads: run 35, ``make
c0-signoff``, and run 36, ``make signoff-a0b0``. Run 36 started when run
35's detailed route reached its third pass, so that A0's detailed route
began after C0's had ended.

Run 35: C0
----------

``make c0-signoff THREADS=8`` took 1 h 27 min 52 s with a peak of 25.4 GB,
and ended:

::

    SIGNOFF PASS wfq_slice_c0: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    c0: 8 passed, 1 failed (c0-dropin)

The sign-off run had the release bars (``--release``), and ``rebuilt`` and
``record`` passed: the views that the run built are byte-equal to the
committed ``views/c0`` of run 34, and its figures lie within 2% of run 34's
in ``runs/signoff.csv``. Its GDS shows no XOR difference from run 34's on
any of 44 layers (``scripts/gds_xor.py``), although run 34 had taken its
stages up to global route from another checkout. Every own check passed,
each failing form failed as it must, and the drop-in check failed on the
late insertion at TT and FF alone, as in run 34, which signoff/pending
lists.

Elapsed time and peak memory of each step, from the flow's logs:

=========================  ===========  ===========
step                       elapsed (s)  peak (GB)
=========================  ===========  ===========
synthesis                  137          0.8
floorplan                  87           1.0
global placement           224          1.8
resizing and legalizing    182          1.4
clock tree                 435          1.9
global route               361          2.8
detailed route             2,134        25.4
ECO, fill and final report about 400   3.0
C0 to GDS in all           3,961        25.4
views                      315
gate checks                504
sign-off and own checks    718
clock checks               89
=========================  ===========  ===========

The detailed route's passes left 19,193 violations after the first pass
and none after the eighth, as in run 34.

One weakness came to light here: C0's synthesis names 78 nets after a
function in the bank sequencer, with the absolute path of the patched
source in the name, so the netlist and database of two checkouts in
different folders differ in those names. The layout, the views and every
figure were the same.

Run 36: A0 and B0
-----------------

``make signoff-a0b0 THREADS=8`` took 2 h 8 min 27 s with a peak of
26.4 GB, and ended:

::

    == a0:
    SIGNOFF PASS wfq_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    == b0:
    SIGNOFF PASS wfq_slice_b0: 30 passed; not applicable: lock, antenna, levels, faults
    signoff: 4 passed, 0 failed

Both sign-off runs had the release bars, and every own script passed in
both lists (``a0: 10 passed, 0 failed``, ``b0: 8 passed, 0 failed``). Every
figure that sign-off prints equals run 29's (setup +7.2 and +7.18 ps, hold
+4.5 ps, power 70.911 and 70.904 mW, wire length 411,740 and 412,260 um),
and so release 1.0's. The detailed route's passes left 20,874, 2,506,
1,534, 24, 4, 4 and 0 violations. The GDS of both revisions show no XOR
difference from run 29's on any of 44 layers (run 28's GDS were no longer
at hand), and the views built are byte-equal to the committed ones
(``rebuilt`` 4 of 4 each).

=========================  ===========  ===========
step                       elapsed (s)  peak (GB)
=========================  ===========  ===========
A0 to GDS in all           5,541        26.4
of which detailed route    3,725        26.4
of which global route      463          2.8
A0 views                   333
A0 sign-off and own checks 723, then 51 for the clock checks
B0 bench and gate counts   235
B0 ECO and synthesis       1,328        7.0 (record 29)
B0 views                   311
B0 sign-off and own checks 526
=========================  ===========  ===========

Memory
------

The route cost trial (``make route-first-pass`` on C0's global route, 6
threads) was started when A0's GDS was written, beside the A0 and B0 lists.
At 50% of its first pass, at 19.9 GB, the kernel's out-of-memory killer
stopped it, and nothing else: the lists ran on and passed. So a detailed
route of C0 does not fit beside B0's ECO and A0's sign-off either.
