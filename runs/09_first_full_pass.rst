First full pass: detailed route and GDS
=======================================

The global-routed database of run 05 (commit 1b4c34e, RTL e000bd7, stacked
tag banks abutted, no root constraint) was routed with ``make route
THREADS=8``. Detailed routing took 2 h 54 min and 24 GB, much of it beside
other runs. The router's own count of faults after each pass:

=========  ==========
pass       faults
=========  ==========
0          20,359
1          2,223
2          1,444
3          28
4          9
6          4
7 to 63    4
=========  ==========

Most of the first pass's faults were on M2 (end-of-line keep-outs and
shorts), and they were cleared within four passes. The last four stayed to
the 64th pass, one at each stack of tag banks:

::

    violation type: Metal Spacing
        srcs: inst:g_tag_bank\[7\].u_tag_bank.u_macro net:g_tag_bank\[6\].u_tag_bank.read_data\[0\]
        bbox = (199.0900, 123.5040) - (199.1140, 123.5520) on Layer M4

The upper bank's ``read_data[0]`` pin lies at its bottom edge, where the
lower bank abutted it. Commit 0207cf4 leaves 0.48 um between the banks of a
stack; that floorplan has not been routed yet. Antenna checks found no net
or pin in violation. The routed database and its DEF were written before
extraction (395,842 um of wire, 727,019 vias, 17,959 um2 and 51%).

Of the 56 passes spent on the last four faults, about 55 minutes could be
saved by ending detailed routing earlier when the count stops falling.
