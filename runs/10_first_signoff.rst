First sign-off run
==================

``signoff run signoff/wfq_slice.toml`` on the routed block of run 09 (flow
of 1b4c34e, RTL e000bd7, the configuration of commit 8662f51 with patience
3), after ``do-finish`` and ``do-gds`` had written the final database, the
netlist and a 96 MB GDS with the cells as instances. It took 23 min 20 s.

::

    SIGNOFF FAIL wfq_slice (not signed off): 23 passed; failed: structure, crossings, routing, ir, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Failures by class
-----------------

=============  =====  ==========================================================
check          count  what failed
=============  =====  ==========================================================
structure      2      40 constant outputs and 67 unread inputs not listed
crossings      1      the shift-mode reset entry matched nothing
routing        4      M4 spacing at each stack of tag banks (run 09)
ir             1      VDD drop 2.0129% against 2%, 14.1 mV at ``sram_clkbuf_4``
                      (178.0, 165.5 um)
electrical     2      one pin over the slew limit in each mode at SS,
                      ``_098263_/B`` at 0.3236 ns against 0.32
record         1      no row yet in ``runs/signoff.csv``
=============  =====  ==========================================================

The structure and crossing failures were configuration: the bits are those
that the interface defines as 0 or ignored, now listed under ``[[allow]]``,
and shift mode is not searched for crossings, so its reset entry went. A
run of those two checks on the same database passes (commit after
8662f51). The routing faults have a floorplan fix (0207cf4) that is not
routed yet. The drop and slew misses are for an ECO on the routed database.

What passed
-----------

Timing in both modes at SS, TT and FF with extracted parasitics: every
slack item passed. The worst of each kind:

::

    setup/func/SS        +0.009766 ns  g_tag_bank[4].u_tag_bank.u_macro/rd_out[24] to u_rescan.first_index[4]$_DFF_P_/D
    output_setup/func/SS +0.26103 ns   u_sync.release_sync$_DFF_P_/QN to gnt_valid
    hold/func/SS         +0.025889 ns  u_grant.reply_entries[20]$_DFFE_PP_/QN to u_select.leaf[99].tag[10]$_DFF_P_/SI
    hold/func/FF         +0.004307 ns  u_select.win_flow[9]$_SDFFE_PN0P_/QN to g_tag_bank[6].u_tag_bank.u_macro/addr_in[5]
    setup/shift/SS       +0.70756 ns   rst_n to u_sync.release_meta$_DFF_P_/D
    hold/shift/FF        +0.004307 ns  u_select.win_flow[9]$_SDFFE_PN0P_/QN to g_tag_bank[6].u_tag_bank.u_macro/addr_in[5]

Paths that touch the SRAMs are estimates, since their timing views are
typical only. Also passed: lock, placement, size, design, grid, coverage,
bench, macros, equiv, parasitics, corners, gatesim (24 runs), lvs (metal
traced to the pins; ASAP7 has no LVS deck), power (71.1 mW, an estimate for
the same reason), mutants, rtl, exceptions, constrained, clocks, sdc, drc
(75 of 374 windows, 28,534 markers in the 16 rules that stock blocks break
too), goals. The root was not measured in this run, which predates the root
constraint of run 07.

The project's own checks on the same database:

::

    PASS trace: 18 chains hold all 7328 scan flops, the longest 409
    PASS xcheck: control outputs known in all 692 cycles checked from reset cycle 5 on, 1 grants, 1 replies
    PASS routing layers: signals on M7 at most (MAX_ROUTING_LAYER M7, 71662 routed nets), supply pins on M8 and M9
    PASS M7 reservation: 1136 reserved tracks obstructed over the die height, 112 M7 supply shapes and 133 M7 signal shapes clear of them
    PASS spare area: 2193 spare cells (128 scan flops), 203.2 um2 of 9398.1 um2 = 2.16% (2 to 3%)
    PASS SLVT share: 9854 of 73292 cells = 13.4% (limit 35%)
    FAIL insertion: flops 453.7 to 637.7 ps, mean 483.0 ps over 7328 flops (limit 550)
    FAIL skew: 184.0 ps from u_select.offset_copy[5].value[1]$_SDFFE_PN0P_/CLK to spare_55_sdfh_1/CLK (limit 100)
    FAIL SRAM clocks: 10 SRAM clock pins, farthest from the mean flop arrival g_tag_bank[4].u_tag_bank.u_macro/clk by 169.6 ps (limit 60)

Every scan chain shifted in the final netlist with its hold buffers, and
every other layout target of the layout check passed (outline, pins,
macros, keep-outs, chains, spare spacing 16.8 um). The M7 item's check of
signal shapes was added after this run; it fails on a wire planted on a
reserved track (make test-check-m7).

Second run, recorded
--------------------

The same layout with the configuration fixes, run with ``--record`` to write
``runs/signoff.csv`` (22 min 1 s):

::

    SIGNOFF FAIL wfq_slice (not signed off): 25 passed; failed: routing, ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three failures are those listed in ``signoff/pending``. The pending
list was written while this run was going, so the run judged without it.
