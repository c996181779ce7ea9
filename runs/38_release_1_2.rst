Record 38: release 1.2
======================

Release 1.2 changes no function, outline, limit or layout. It fixes how
shift mode is constrained, takes the checkout's folder out of C0's netlist
and makes the drop-in check judge the port arcs. The first three sections
were run on the routed databases of release 1.1 (runs 35 and 36), and the
last one is the release run itself.

Shift mode through the clock gates
----------------------------------

The shift constraints held ``scan_en`` at 1 on the port. That reaches every
clock gate's ``SE``, and with the kit's cell views OpenSTA then disables the
gate's unconditional clock arc. ``make scan-timing`` reads a routed block
with the kit's views at one corner, lists the disabled arcs of the first
gate, and counts the registers with a clock arrival, the scan inputs that
are timed for setup and hold, and the scan ports with a timed path. With
release 1.1's constraints on run 36's A0 at SS::

  disabled: u_select.leaf[0].u_clock_gate.u_icg CLK GCLK constant SE=1
  disabled: u_select.leaf[0].u_clock_gate.u_icg CLK GCLK when: !ENA*!SE constant SE=1
  registers: 3488 with a clock arrival, 3840 without
  chain links: 3331 timed for setup and hold, 3997 not
  scan ports: 8 with a timed path, 29 without
  FAIL scan timing shift SS: 3840 registers without a clock, 3997 chain links and 29 scan ports untimed, 1 gate clock arcs disabled

The new constraints put the case analysis on the scan flops' ``SE`` pins
and on no gate pin. The gates' test enables are then timed from
``scan_en`` like any input, and the hardware is described as it is: every
flop takes ``SI`` and every gate is open. The same block and corner::

  gate u_select.leaf[0].u_clock_gate.u_icg: 0 unconditional clock arcs disabled
  registers: 7328 with a clock arrival, 0 without
  chain links: 7328 timed for setup and hold, 0 not
  scan ports: 37 with a timed path, 0 without
  PASS scan timing shift SS: 0 registers without a clock, 0 chain links and 0 scan ports untimed, 0 gate clock arcs disabled

=====  =====  ===================  ===================  ==================
level  mode   registers clocked    chain links timed    scan ports timed
=====  =====  ===================  ===================  ==================
A0     func   7,328 of 7,328       7,328                36 of 36
A0     shift  3,488 before, 7,328  3,331 before, 7,328  8 before, 37 of 37
B0     func   7,328 of 7,328       7,328                36 of 36
B0     shift  3,488 before, 7,328  3,331 before, 7,328  8 before, 37 of 37
C0     func   7,334 of 7,334       7,334                36 of 36
C0     shift  394 before, 7,334    323 before, 7,334    5 before, 37 of 37
=====  =====  ===================  ===================  ==================

The counts are the same at SS, TT and FF. In ``func`` ``scan_en`` is held at
0 and left out of the ports, and the constraints did not change. The
registers counted are the scan flops (``SDFH*``), every register of the
block. The worst shift-mode paths with the kit's views after the fix:

=====  ======  =======================================  ====================================================================================
level  corner  worst setup                              worst hold
=====  ======  =======================================  ====================================================================================
A0     SS      745.2 ps, ``rst_n`` to the synchroniser  30.8 ps, ``u_grant.reply_entries[3]`` to ``u_select.leaf[101].valid``
A0     TT      860.1 ps, the same                       15.6 ps, ``u_select.leaf[110].index[1]`` to ``u_bank_seq.g_bank[4].queue_entry[21]``
A0     FF      920.9 ps, the same                       4.5 ps, the same link
B0     SS      745.8 ps, the same                       30.8 ps, as A0
B0     TT      860.1 ps, the same                       15.6 ps, as A0
B0     FF      920.9 ps, the same                       4.5 ps, as A0
C0     SS      768.3 ps, the same                       12.3 ps, ``spare_51_sdfh_2`` to ``u_select.leaf[21].tag[9]``
C0     TT      883.2 ps, the same                       9.7 ps, ``spare_17_sdfh_2`` to ``u_select.offset_copy[5].value[1]``
C0     FF      945.6 ps, the same                       7.8 ps, ``u_grant.reply_entry[3].high[9]`` to ``spare_6_sdfh_1``
=====  ======  =======================================  ====================================================================================

The worst setup in shift is the reset's bound of one core clock period
(``set_max_delay`` 1,176 ps); every register path has most of the 10 ns
shift period to spare. No new violation was found at any level, so nothing
was repaired and nothing is listed.

The sign-off command had already timed the gated flops. It reads its own
copy of the kit's sequential views, in which the gate's conditional clock
arc has no ``when``, and with that copy only the arcs with a ``when`` are
disabled. Its ``constrained`` check of run 36 read
``clock/shift: 0 register clock pins have no clock`` and
``endpoints/shift: 0 endpoints are unconstrained``, and ``signoff run
--only slack,clocks,sdc,constrained,exceptions,record`` with the new
constraints on the databases of runs 35 and 36 gave every shift-mode slack
to the last digit of before. Only the count of timed endpoints grew, by
the gates' test enables: A0 31,270 to 31,398, B0 31,274 to 31,402, C0
31,530 to 31,776, within the record's 2%. The project's own timing runs,
which read the kit's views (``port-checks``, the placed timing reports and
``scan-timing``), were the ones that saw the gated flops unclocked.

``make test-scan-timing`` runs the check on a copy of the shift constraints
that holds the port again and requires the failure above.

C0's netlist without the checkout's folder
------------------------------------------

Yosys names a function's result wire after the file it read, and C0's
synthesis read the patched copy by its absolute path, so six buses in the
bank sequencer were named like
``u_bank_seq.encode$func$/var/cache/wfq_r35/build/c0/tree/rtl/wfq_bank_seq.v:307$14004.$result``.
C0's synthesis now reads the copy by its path from the checkout
(``c0/flow.mk``), where yosys runs. Two syntheses in clones at folders of
different path length, 4 threads each, took 143 s each and gave
byte-equal ``synth.v``, ``synth.sdc`` and ``synth.odb``. With the folder
taken out of run 35's netlist, it equals the new one, and the global
placement of the new netlist equals run 35's (DEF compared). A0's and B0's
netlists have no such names. Their synthesized netlists carry the folder in
source attributes, and their routed netlists and GDS carry it nowhere.

The drop-in check's port arcs
-----------------------------

The new item reads every setup, hold and clock-to-output table of a
revision's models at A0's index points and judges the largest difference
against 10 ps. ``make test-check-dropin`` adds a copy with ``gnt_valid``'s
rising clock-to-output 11 ps later at TT::

  FAIL TT port arcs: 688 arcs judged at the reference index points, limit 10 ps, 1 beyond it; the worst gnt_valid from clk rising_edge cell_rise, 397.3 ps against 386.3 (+11.0) at 2.88 fF load

On the committed views of release 1.1:

=====  ======  ============  =====================================================
level  corner  beyond 10 ps  worst
=====  ======  ============  =====================================================
B0     SS      43 of 688     ``deq_data[12]`` setup 78.2 ps against -41.1 (+119.2)
B0     TT      32 of 688     ``deq_data[12]`` setup 26.1 ps against -59.2 (+85.3)
B0     FF      30 of 688     ``deq_data[12]`` setup -1.4 ps against -67.9 (+66.5)
C0     SS      540 of 688    ``cfg_data[61]`` setup 221.5 ps against 79.5 (+141.9)
C0     TT      425 of 688    ``cfg_data[61]`` setup 122.7 ps against 25.2 (+97.5)
C0     FF      437 of 688    ``cfg_data[61]`` setup 70.2 ps against -3.7 (+73.9)
=====  ======  ============  =====================================================

B0's misses are all on ``deq_data`` and ``deq_ready``, where the
zero-length flag adds logic. C0's cover every port group. The line's own
worst for C0 is ``gnt_valid``'s clock-to-output read at A0's largest load
(+233.1 ps at SS), which lies beyond C0's index and is extrapolated; inside
C0's loads it is about +90 ps. Both misses are listed in signoff/pending,
and the integration notes say what a top level must redo.

The release run
---------------

Run 38 is ``make signoff THREADS=8`` in a fresh clone of 20f39cd with an
empty HOME and an empty ``build/``, started at 04:19:47 and ended after
2 h 10 min 22 s. A0's flow to GDS took 87 min beside C0's stages to global
route; A0's detailed route took 56 min 57 s at 26.3 GB. Then the three
lists started. A0's and B0's ended as below, with both GDS free of any XOR
difference from run 36's on all 44 layers (``scripts/gds_xor.py``, 0 XOR
polygons each)::

  == a0:
  SIGNOFF PASS wfq_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  a0: 10 passed, 0 failed
  == b0:
  SIGNOFF PASS wfq_slice_b0: 30 passed; not applicable: lock, antenna, levels, faults
  b0: 9 passed, 1 failed (b0-dropin)

Every sign-off figure of A0 and B0 equals run 36's but the count of timed
endpoints (31,398 and 31,402), which grew by the gates' test enables. The
new steps passed at both: ``scan-timing`` (every register clocked, every
chain link and scan port timed, in both modes at SS, TT and FF, and the
failing form) and ``port-checks``, which in shift now leaves 107 ports
without a timed path, the unread and tied data bits, against 135 before.
B0's drop-in fails on its port arcs alone, as listed.

C0's list started its detailed route at the same time, beside A0's
sign-off, A0's views and gate simulations, and B0's ECO. Ten minutes in,
the machine's memory was full (47.8 GB used at 05:56:31, the route at
20.2 GB, B0's ECO check at 6.9 GB and its edit at 2.2 GB, the sign-off
command's own process at 3.5 GB, and views and simulations at about 1 GB
each), and the kernel killed the route::

  Out of memory: Killed process 26273 (openroad.bin) total-vm:20737392kB, anon-rss:20150020kB
  Command terminated by signal 9
  Elapsed time: 10:51.85[h:]min:sec. CPU time: user 3186.34 sys 360.66 (544%). Peak memory: 20237068KB.
  c0: 0 passed, 1 failed (c0-build)

=============================  =====================  ===========
stage (run 38)                 elapsed                peak memory
=============================  =====================  ===========
A0 synthesis                   2 min 23 s             0.8 GB
A0 floorplan                   1 min 39 s             1.1 GB
A0 global placement            3 min 54 s             1.8 GB
A0 detailed placement          3 min 29 s             1.3 GB
A0 clock tree                  3 min 54 s             1.9 GB
A0 global route                7 min 50 s             2.8 GB
A0 detailed route              56 min 57 s            26.3 GB
A0 fill, final report and GDS  4 min 49 s             3.2 GB
C0 synthesis to global route   25 min 17 s            2.8 GB
A0 list                        22 min 54 s            see above
B0 list                        43 min 9 s             see above
C0 detailed route              killed at 10 min 52 s  20.2 GB
=============================  =====================  ===========

The committed order therefore does not fit the machine: C0's route needs
about 25 GB and the A0 and B0 lists about 20 GB more at their peak.
7361168 runs C0's route alone, after A0's and before the lists, which adds
about half an hour; that order has not run in full yet. Release 1.2 was
finished as in 1.1, by two targets of one commit: run 38's A0 and B0
lists, and run 39, ``make c0-signoff`` in run 38's checkout once run 38
had ended, which redid C0 from its detailed route on the global route that
run 38 had built.

Run 39 started at 06:30:28 and took 1 h 7 min 9 s at a peak of 25.3 GB,
which was C0's detailed route, alone on the machine::

  SIGNOFF PASS wfq_slice_c0: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  c0: 9 passed, 1 failed (c0-dropin)

Every one of C0's 100 sign-off figures equals run 35's but the count of
timed endpoints (31,530 to 31,776) and the bench's own run time, and its
GDS shows no XOR difference from run 35's on any of the 44 layers. The
views it built equal the committed ones (``rebuilt``). ``scan-timing`` and
``port-checks`` passed as on A0. The drop-in fails on the late insertion
at TT and FF (23.8 and 29.1 ps early, as in runs 34 and 35) and on the port
arcs at every corner, both listed.

``signoff run --only constrained --record`` on each level in run 38's
checkout then wrote the new counts of timed endpoints to
``runs/signoff.csv``. CI passed 15 of 15 steps at 20f39cd in 9 min 41 s
from a fresh clone with an empty HOME, beside run 38's flows.

Not run: ``make signoff`` in the order of 7361168, with C0's route alone.

