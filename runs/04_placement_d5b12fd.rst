Placement with the cycle-3 compares side by side
================================================

``make place THREADS=8`` at commit 9e23057 (RTL of d5b12fd), from an empty
build folder, in 20 min 26 s. Figures from ``flow/report_place.tcl`` (SS,
parasitics estimated from placement, ideal clocks, scan flops and clock gates
in, 5% derate, 35 ps setup uncertainty):

=================================  ==================  ==================
item                               run 03 (0ef3171+)   this run (d5b12fd)
=================================  ==================  ==================
standard cells after synthesis     65,228              62,354 (with 10
                                                       macros)
cells after placement              65,089              62,272
SLVT share of cells                13.7%               15.4%
design area, utilisation           not recorded        16,777 um2, 48%
``func`` WNS / TNS                 -9.4 / -45.3 ps     +1.7 / 0 ps
``func`` worst hold (ideal clock)  +9.4 ps             +7.3 ps
``shift`` WNS                      +1,094 ps           +1,094 ps
through ``u_select/u_root``        +42.3 ps            +78.1 ps
into the winner registers          +176.6 ps           +244.9 ps
=================================  ==================  ==================

The worst setup path is now the reset input into the synchronizer's first
stage (+1.7 ps against its one-period maximum delay), followed by cycle 1 of
the loop (offset copy to the level-1 index, +7.1 ps).

The root gained 36 ps but still misses the 100 ps that the plan keeps for the
metal-only tie-break. Its worst path now starts at a level-2 index register,
runs through the bypass-against-half compare to the half select at 658 ps
(an OR2 driving 12 loads), then spends 355 ps muxing the winner's group and
fanning it out to the address pins of the eight tag banks:

::

     12   39.0  658.5 v _088876_/Y (OR2x2_ASAP7_75t_SL)
      2   99.1  757.6 v _088989_/Y (OA222x2_ASAP7_75t_R)
      1   78.4  836.0 v _088991_/Y (AO21x1_ASAP7_75t_R)
      8   57.5  893.5 v place6441/Y (BUFx2_ASAP7_75t_L)
      1   36.4  930.0 ^ _091799_/Y (OAI21x1_ASAP7_75t_R)
      1   61.8  991.8 ^ place6370/Y (BUFx2_ASAP7_75t_L)
         21.2 1012.9 ^ g_tag_bank[6].u_tag_bank.u_macro/addr_in[1] (fakeram_256x64)
                78.1   slack (MET)

The next RTL change moves the half select to the end of the bank address
path, so that the group mux and its fan-out no longer sit behind it.

Scan chains
-----------

``make check-layout`` on this run's database failed on the chains:

::

    FAIL scan chains: chain 0 has 459 flops; chain 1 has 458 flops; ...
    PASS spare area: 2188 spare cells (128 scan flops), 202.8 um2 of 8214.8 um2 = 2.47% (2 to 3%)

The block has 7,193 flops of its own and 128 spare scan flops, so 16 chains
are 458 long against the limit of 420. Commit e000bd7 widens ``scan_in`` and
``scan_out`` to 18 bits and stitches 18 chains of at most 407 flops. The same
check also found the driver of the root's key-equal net without supplies
(``FAIL supply connections: 2 supply pins open``), because it is dont_touch
and ``global_connect`` skips such cells. Its supplies are now joined by
``flow/supplies.tcl``.
