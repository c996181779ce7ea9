Root constraint carried to global route
=======================================

The database of run 07 (content of f0c856f) was carried on with
``make final BUILD=build/flow_exp THREADS=6`` beside the first full pass.
The clock tree took 19 min 44 s and placed 3,583 hold buffers (4,113 in run
05). Global routing ended without overflow:

::

    Total          4261662        678912           15.93%             0 /  0 /  0
    global route report_wns: wns max -1.50
    global route report_tns: tns max -3.04
    Design area 17939 um^2 51% utilization.

``flow/report_place.tcl`` on the global-routed database (SS, parasitics
estimated from placement, propagated clocks):

::

    Cells 73031 (taps and macros not counted), SLVT 9818 (13.4%)
    Clock core_clk: WNS -34.0 ps, TNS -568.0 ps, 45 failing setup endpoints, worst hold 3.7 ps
    Through u_select/u_root (2 cells and nets): worst slack 124.7 ps

The root keeps its 100 ps after the clock tree. Detailed routing of this
database was started and then stopped after 16 minutes, because with the
first full pass routing beside it the machine had 3 GB of its 47 GB left
(25.8 and 17.8 GB for the two routers). It is to be routed once the first
pass has finished.
