Root reserve less the clock uncertainty, to global route
========================================================

The flow constraints time every path through the root's half select
(``take_half0``) against a path delay limit, so that the root keeps 100 ps
of setup slack for the B0 tie-break. The limit was 1,076 ps, the period
less 100 ps. A ``set_max_delay`` takes no clock uncertainty, where the
clock's own setup check takes 35 ps, so the flow met its limit and left
sign-off only about 65 ps. Run 22's global route database shows it, with the
worst path through the root at +0.4 ps against the flow's limit and +65.4 ps
against the functional constraints (from ``stage2_index[5]`` through the
rebuilt bypass term to tag bank 6's address). Run 18's routed block had
86.3 ps.

The limit is now 1,041 ps, the period less the uncertainty and the reserve,
and the limit on ``key_equal``'s driver moves by the same 35 ps, from 640 to
605 ps (commit 1e1ce58).

Run 23 is ``make grt THREADS=4`` in a copy of the working tree at 460be32
with that one file changed; it redid the stages from the floorplan. Run 22
is the clean build of 460be32 on 8 threads, read at its global route. A copy
of 460be32 on 4 threads gave exactly run 22's global route figures, so the
thread count does not enter this comparison. Figures are at SS from
``flow/report_place.tcl`` with the functional constraints (placement
parasitics and ideal clocks after placement, global route parasitics after
global route), and from the same script with the flow's constraints for the
two limits. The clock figures use the method of ``make check-clock`` with
global route parasitics.

===========================================  ================  ================
figure                                       run 22            run 23
===========================================  ================  ================
placement: cells                             62,632            62,516
placement: WNS, TNS                          -21.5, -175.5 ps  -8.4, -27.4 ps
placement: through ``u_select/u_root``       +81.8 ps          +91.5 ps
hold cells after the tree, at global route   1,318, 79         1,389, 83
global route: cells                          65,801            65,810
global route: WNS, TNS                       -4.5, -12.2 ps    -0.4, -0.7 ps
global route: through ``u_select/u_root``    +65.4 ps          +114.1 ps
global route: into the winner registers      +224.7 ps         +242.2 ps
global route: worst hold                     +39.0 ps          +36.9 ps
flow limit through ``take_half0``            +0.4 ps (1,076)   +14.1 ps (1,041)
flow limit on ``key_equal``                  +12.2 ps (640)    +6.7 ps (605)
skew                                         62.3 ps           92.4 ps
SRAM clock farthest from the flop mean       29.0 ps           53.6 ps
latest flop, mean insertion                  393.2, 371.5 ps   414.2, 370.6 ps
===========================================  ================  ================

The root gains 48.7 ps at global route for 9 more cells, and the worst
setup path improves too. The clock tree of run 23 is another tree, built on
another placement: its skew at global route is 30 ps worse, with a spare
scan flop (``spare_55_sdfh_1``) the latest sink, and the SRAM clock is
within 6.4 ps of its 60 ps target. Both are estimates from global route.
On run 13's tree, global route read 13 ps more skew than the routed tree
did with sign-off's SPEF (record 19).

The global route stage of run 23 was run once more with the second slew
repair of record 22 (``flow/post_global_route.tcl``). On this layout it
found nothing to mend:

::

    [INFO FLW-0990] after the second slew repair: 0 pins over their slew limit

and the figures above stayed as they were (65,810 cells, WNS -0.4 ps, root
+114.1 ps). That stage took 36 min 55 s on 4 threads, 23 min of it in pin
access beside run 22's sign-off.

What was not run: detailed routing and sign-off of run 23. The next clean
build carries the change.
