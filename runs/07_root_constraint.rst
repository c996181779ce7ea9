Root slack from a flow constraint
=================================

The RTL forms of run 06 left the path after the root's half select at about
355 ps, since placement repairs only paths with negative slack. The flow
SDC now times every path through the half select (``take_half0``) against
1,076 ps, 100 ps short of the period, so that placement and repair work on
them as they would on a failing path:

::

    set_max_delay 1076 -through [get_nets u_select.u_root.take_half0]

The sign-off constraints do not have this line. ``make place THREADS=4`` on
the content of commit f0c856f (RTL e000bd7), in a build folder of its own,
in 22 min 52 s. Figures from ``flow/report_place.tcl`` with the functional
SDC:

=================================  ==================  ==================
item                               run 04              this run
=================================  ==================  ==================
cells after placement              62,272              62,532
SLVT share                         15.4%               15.3%
``func`` WNS / TNS                 +1.7 / 0 ps         +17.0 / 0 ps
``func`` worst hold (ideal clock)  +7.3 ps             +7.5 ps
through ``u_select/u_root``        +78.1 ps            +133.6 ps
into the winner registers          +244.9 ps           +251.3 ps
=================================  ==================  ==================

The root keeps its 100 ps at placement for 260 more cells. Whether it holds
after the clock tree and routing is measured by the same database carried on
to GDS (run 08).
