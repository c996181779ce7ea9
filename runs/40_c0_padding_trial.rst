Record 40: placement padding for C0's route cost, not adopted
=============================================================

Record 37 put most of C0's first-pass markers on M2 over scan flops and a
few logic masters. Counted per um of cell width, ``OA211x2`` and
``AO221x1`` carried two to six times the block's 0.63 markers per um, and
``SDFHx1`` carried the most in all (4,317 on 7,334 flops). If the cause were
crowding between neighbours, one site of space on each side of those
masters would free their pin access.

The trial padded every Vt of ``SDFHx1``, ``OA211x2`` and ``AO221x1`` by one
site on each side, before every legalisation of C0's flow (after global
placement, detailed placement, the clock tree stage's three and global
route's three), since the padding lives only in the session that sets it::

  set_placement_padding -masters {SDFHx1_ASAP7_75t_* OA211x2_ASAP7_75t_* AO221x1_ASAP7_75t_*} -left 1 -right 1

It ran in a clone of 20f39cd with the settings in C0's hooks only:
``make c0-grt THREADS=4`` (04:29 to 05:02, beside run 38), then ``make
route-first-pass THREADS=8`` once runs 38 and 39 had ended (07:38 to
07:49). In the padded ``place.odb`` and ``grt.odb`` no padded cell has a
neighbour within one site, against 7,318 in run 35's ``place.odb``. The
netlist was run 35's.

=================================  ====================  =====================
first detailed route pass          record 37             padded
=================================  ====================  =====================
markers                            19,193                18,844 (-1.8%)
on the row edges                   5,189                 5,113
Lef58EolKeepOut M2                 6,567                 6,402
Short M2                           1,778                 1,697
over SDFHx1_L                      4,317                 4,009
over OA211x2_R                     2,966                 2,703
over AO221x1_SL and _R             557 and 147           679 and 178
pass peak (DRT-0267)               23,029 MB             23,164 MB
run, elapsed and largest resident  13 min 2 s, 23.58 GB  10 min 54 s, 23.72 GB
=================================  ====================  =====================

=======================  ===================  ====================
global route             run 35               padded
=======================  ===================  ====================
setup WS and TNS         +0.3 ps, 0           -1.0 ps, -1.0 ps
hold WS (margin 15 ps)   15.0 ps              15.0 ps
flop skew at SS, TT, FF  80.1, 59.2, 47.4 ps  123.2, 86.4, 65.2 ps
overflow                 0                    0
M2 usage                 26.75%               26.90%
=======================  ===================  ====================

The markers fell by 1.8% and the memory rose by 0.13 GB. Markers over the
padded masters fell by 7 to 9%, but those over ``AO221x1`` rose and those
over unpadded masters rose too, so most markers lie in each cell's own M2
pin access next to the followpin rails and not between neighbours. The
setup slack at global route fell to -1.0 ps (``u_select.win_flow[4]`` to
``u_bank_seq.merge_tag[4]``), and the flop skew rose, mostly through one
bank flop (``u_bank_seq.g_bank[6].carry[0]``) that the new tree clocks
26 ps before the next. The trial fails two of the three conditions for
adoption (markers and memory must both fall, timing at global route must
hold), so C0's settings are unchanged.

The record 37 markers came from run 34's global route and the timing
baseline is run 35's, the same flow and netlist. The full detailed route,
the ECO stage and sign-off were not run on the padded block. No second
cause was tried; the markers point to the cells' own pin access beside
the M2 rails, whose fix would change the power grid.
