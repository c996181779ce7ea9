C0's clock tree rework
======================

Run 31 left C0 with clock pins over 60 ps, SRAM clocks at the limit, a
``clk`` pin 3 fF heavier than A0's and a placed path slowed by a scan link.
Trials 1 to 4 reworked the tree at the clock tree and global route stages
in ``build/c0/flow`` (``make c0-grt THREADS=4``, ``make c0-clock-report``),
and run 32 took the result, with the RTL of 22e7e42, from a fresh clone of
7c2bece.

Causes and fixes
----------------

* Placed WNS -69.7 ps (run 30): A0's stitching by gate group left 116 scan
  links over 50 um among C0's many small gates, and a leaf flop in the loop
  drove a scan input 98 um away. C0 now stitches by location before the
  tree and regroups by leaf after it: 2 links over 50 um, placed WNS
  -13.9 ps.
* Clock pins over 60 ps: a gate group spread over 66 um behind one buffer.
  Groups over 40 um are split into slices with a BUFx8 each.
* SRAM clocks: the free-running tree now has only about 280 sinks, so the
  SRAMs hung on one branch net. Each SRAM now gets its own buffer from the
  nearest gate-level net, sized and placed by its arrival.
* ``clk`` pin: repair had put a BUFx12f 35 um in on the port net. It is now
  a BUFx6f_SL at A0's place, kept from repair.
* Trial 1 also showed a gate left by the tree builder on a branch net,
  50 ps early, which is now moved to the gate level.

Trials
------

Clock figures from ``c0/clock_report.tcl``, WNS from ``c0/report_place.tcl``
with the functional constraints, both at SS with the stage's parasitics.

=====  =====  ============  ==============  ========  ===============  ==========  ========
trial  stage  pins > 60 ps  SRAM offset     skew SS   WNS, TNS SS      hold FF     overflow
                at TT       SS/TT/FF (ps)   (ps)      (ps)             (ps)
=====  =====  ============  ==============  ========  ===============  ==========  ========
30     tree   50            49.6/43.6/40.3  69.7      -48.3, -319.9
1      tree   0             11.2/5.7/4.1    145.2     -23.6, -172.3    -2.2
3      tree   6 (SRAMs)     8.5/14.1/17.7   87.4      -27.4, -197.5    -5.0
3      grt    43            9.5/11.0/15.2   107.9     -21.7, -62.9     +15.0       0
4      grt    13            27.4/15.9/18.5  84.5      -13.8, -91.1                 0
=====  =====  ============  ==============  ========  ===============  ==========  ========

A0's global route of run 29 read 0 pins over 60 ps, 53.6 ps of SRAM
offset, 92.4 ps of skew and -0.4 ps by the same scripts. Trial 3's
estimate at global route was 4.794 mW in the cells. Trial 4 ran on a
working copy of the RTL patch that 22e7e42 then committed; its SRAM
buffers (BUFx8 to BUFx16f, chosen for 50 ps at the 25 fF pin) are in
08227f3, which run 32 does not have.

Trial 3's worst hold was a scan link, ``u_select.slot[0].index[4]`` to
``slot[0].tag[11]``, at +15.0 ps with global route parasitics.

Insertion
---------

The BUFx4 trim added 43 ps at SS and 19 ps at FF, while the gap to A0 is
about the same at every corner. Against A0's global route, trial 4 was
+14/+7 ps (early, late) at SS, +2/-15 at TT and -4/-18 at FF. A cell delay
at the root cannot close that at all three corners, because C0's tree has
less wire delay than A0's BUFx24 tree, and wire does not scale with the
corner. Swapping the gates from RVT to SLVT moved the mean insertion by
15.9, 9.4 and 5.3 ps at SS, TT and FF (cell swaps on run 30's tree), so
it buys only about 5 ps of balance. Until a delay that does not scale with
the corner is found, the integration notes tell the top level to
rebalance.

Run 32
------

Run 32 is ``make c0-final THREADS=8`` in a fresh clone of 7c2bece: the RTL
of 22e7e42 (cycle 3's launch registers back on the free clock, 246 gates)
and the tree of f724aca, without 08227f3's SRAM buffers. It was judged at
global route and stopped in detailed routing.

Global route had no overflow and its repair left setup at +0.04 ps and
hold at +15.0 ps by the flow's own figures. ``make c0-clock-report`` on the
global route read:

::

    SS: Skew at the flops: 125.6 ps
    SS: Insertion at the flops: earliest 335.4 ps (u_bank_seq.sweep_address[6]$_SDFF_PN0_/CLK), latest 461.0 ps (u_select.offset_copy[12].value[0]$_DFF_P_/CLK), mean 379.6 ps over 7334
    SS: SRAM offset: worst 8.9 ps over 10 pins (limit 60)
    TT: Clock pin slew: worst 98.7 ps at g_weight_bank[0].u_weight_bank.u_macro/clk, 46 of 7344 pins over 60 ps
    TT: Skew at the flops: 81.0 ps

The SRAM clocks now arrive with the flops (8.9 ps at SS, against 49.6 ps in
run 30), but skew at SS is 125.6 ps, from one key offset copy clocked at
461.0 ps, and the SRAM pins still read up to 98.7 ps of slew at TT, which
08227f3's larger SRAM buffers address. Both would fail sign-off, so the
detailed route was stopped to free the machine. The estimate at global
route (``make power-estimate`` on its database) gives 4.926 mW in the
cells (clock 1.640, registers 1.213, other logic 2.073) and 63.142 mW in
all, so moving 137 flops back to the free clock cost about 0.1 mW.

The late flop's clock path, read from run 32's global route database:
``clk_port_buffer`` (BUFx6f_SL at 12.2 um) to the BUFx4 trim, the SLVT
trunk, leaf buffer ``clkbuf_leaf_27_clk``, the ICGx2 of
``u_select.offset_gate[3]`` at (79.3, 31.1), and one BUFx8 leaf buffer at
(64.5, 34.8) that drives the copy's flops at (37.3, 30.0). The key offset
copies exist to be spread among the leaves, so a gate over four copies
drives flops 40 um and more apart from one buffer, and its flops come
last. Taking the 32 copy flops off their gates (they load once a frame)
or giving each copy its own leaf buffer is the next step, with 08227f3's
SRAM buffers.

Run 33
------

Run 33 is ``make c0-grt THREADS=6`` in a fresh clone of 4cba49c, which
has 08227f3's SRAM buffers and 22e7e42's RTL, judged at global route. It
repeated trial 4: no overflow, setup +1.0 ps and hold +15.0 ps by the
flow's figures, and ``make c0-clock-report``:

::

    SS: Skew at the flops: 84.5 ps
    SS: SRAM offset: worst 27.4 ps over 10 pins (limit 60)
    TT: Clock pin slew: worst 94.4 ps at g_weight_bank[0].u_weight_bank.u_macro/clk, 13 of 7344 pins over 60 ps
    TT: Insertion at the flops: earliest 245.7 ps, latest 307.7 ps, mean 279.1 ps

With one leaf buffer for each ICGx2 the key offset copies no longer come
last (the latest flop is a bank queue entry at 420.9 ps at SS), and skew
is inside sign-off's 100 ps. The SRAM pins still read up to 94.4 ps of
slew at TT, so the SRAM buffer needs a second stage before C0 is routed
again.
