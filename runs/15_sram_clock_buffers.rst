SRAM clock buffers beside their branch buffer
=============================================

Run 13's routed tree had 107.5 ps of skew once it was timed with sign-off's
extracted parasitics (82.6 ps estimated from placement). One leaf buffer,
``clkbuf_leaf_79_clk_regs``, hung 57 um from its branch buffer, and the
global route of that branch net reached it by a path of about 140 um that
ran north to the SRAM clock buffers along the top edge. Without its 20
flops the skew would have been 82.5 ps. Each SRAM clock buffer stood beside
its SRAM's clock pin and hung a 40 to 54 um stub on a branch net that also
feeds leaf buffers, so commit 8cd3f0f stood each of them beside its branch
buffer instead and let the SRAM's own net carry the distance.

Run 15 was ``make signoff THREADS=8`` in a fresh clone of commit 183602d
with an empty HOME. It passed the tree stage (1,392 hold endpoints, 1,516
delay cells by the repair's count) and failed its purpose at global route,
where hold repair could not mend tag bank 3:

::

    [INFO RSZ-0046] Found 477 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -183.351 | -12806.781 | g_tag_bank[3].u_tag_bank.u_macro/wd_in[19]
        final |      34 |       0 |            0 |    +0.4% | -84.203 | -471.995 | g_tag_bank[3].u_tag_bank.u_macro/ce_in
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Timed at FF with the global route's parasitics (flow constraints), the
bank's clock net took the blame. ``sram_clkbuf_3`` stood 38.7 um from the
bank's clock pin, and the net came out at 49 fF with 171 ps of wire and a
387 ps slew at the pin:

::

      48.9    9.3   22.9  275.4 ^ sram_clkbuf_3/Y (BUFx24_ASAP7_75t_L)
            387.2  171.2  446.7 ^ g_tag_bank[3].u_tag_bank.u_macro/clk (fakeram_256x64)

The other SRAM clocks arrived 250 to 323 ps against a flop mean of 224 ps,
so tag bank 3 alone was 220 ps late. We stopped the run at the start of
detailed routing, with 2,232 hold cells in its global-route database.

Commit 24f3d7c puts the buffers back beside the SRAM clock pins, 3 to 5 um
away, where their arrivals at the tree stage lie within 30 ps of the flop
mean (FF, placement parasitics). The branch-net detour of run 13 has no fix
of its own in this build, and run 16 shows whether it recurs. What was not
checked: why the global route needed 49 fF for a 39 um net. The pin sits on
M4 at the bank's edge and the clock nets are held to M5 and M6, which is
the likely cause, but the route was not drawn.
