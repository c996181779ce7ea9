First clock tree
================

The first try of ``make cts`` stopped in its repair hook on a method that
``dbITerm`` does not have, and the second stopped at the floorplan, where
the pin script still placed 16 scan chains after the ports had grown to 18.
The third, at fab8736, built the tree, hung the SRAM clock pins on leaf nets of the register tree and
read the SDC again with ``clock_tree_built`` set and ``scan_en`` released.
Repair then started from this:

::

    [INFO RSZ-0094] Found 7531 endpoints with setup violations.
       0* | ... | -40565.980 | -102059.9 | -272138400.0 | 7531 | u_bank_seq.g_bank\[4\].addres

The run was stopped. Rebuilding the tree in a scratch session and timing it
showed the cause:

::

     470.0  982.2 ^ input external delay
   34382.5 35364.7 ^ scan_en (in)
       0.0 35364.7 ^ u_select.leaf[42].u_clock_gate.u_icg/SE (ICGx2_ASAP7_75t_R)
                   -40884.3   slack (VIOLATED)

``scan_en`` drives the SE pin of 7,328 flops and 128 clock gates. The flow's
SDC held it at 0 by case analysis up to the tree, so ``repair_design`` never
buffered the net, and releasing it after the tree left a single BUFx2-driven
net with a 34 ns transition. The flow now reads its own SDC
(``constraints/wfq_slice_flow.sdc``), the functional one with ``scan_en``
free from the floorplan on, so the net is buffered in placement and the
shift paths get hold repair. Sign-off still holds ``scan_en`` by case
analysis in each mode.

The same scratch session showed the SRAM clock pins at up to 618 ps, 229 ps
after the earliest flop, when each was added to the nearest leaf net. Each
SRAM now gets a buffer of its own beside the macro, fed from the net above
that leaf. The tree before the SRAMs were connected read, by
``scripts/check_clock.tcl``:

::

    FAIL insertion: flops 446.0 to 600.1 ps, mean 482.2 ps over 7328 flops (limit 550)
    FAIL skew: 154.1 ps from u_select.stage1_key[96]$_DFF_P_/CLK to u_bank_seq.g_bank[6].carry[1]$_SDFFE_PP0P_/CLK (limit 100)
    PASS clock gates: 128 gates, ICGx2 or larger, at most 30 flops each

The tree builder puts the 128 leaf clock gates on a tree of their own (it
reports them as macro sinks, in clusters of four) and balances it coarsely
against the register tree, which is where most of the skew comes from.

Fourth try
----------

With the flow SDC that leaves ``scan_en`` free and the SRAM clock buffers
(commit 1b4c34e), ``make cts THREADS=8`` rebuilt the block from synthesis
and built the tree in 23 min. Repair after the tree:

::

    [INFO RSZ-0094] Found 33 endpoints with setup violations.
        0* | ... |  -27.911 | ... | u_select.stage1_index\[37\]$_DFF_P_/D
    final | ... |    0.051 | ... | u_select.stage1_key\[336\]$_DFF_P_/D
    [INFO RSZ-0046] Found 6003 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4113 hold buffers.

Setup was met again with 16 buffers, but hold repair took 17 minutes and
4,113 buffers (cells 62,487 to 72,616, +3.6% area), nearly all on scan
paths (``QN`` to the next flop's ``SI``), at the fast corner with the flow's
20 ps hold margin. The chains are stitched by location across gated and
free-running clock branches, so neighbouring flops often sit 100 ps or more
apart in clock arrival. The clock check on this database:

::

    FAIL insertion: flops 453.7 to 637.7 ps, mean 483.0 ps over 7328 flops (limit 550)
    FAIL skew: 184.0 ps from u_select.offset_copy[5].value[1]$_SDFFE_PN0P_/CLK to spare_55_sdfh_1/CLK (limit 100)
    FAIL SRAM clocks: 10 SRAM clock pins, farthest from the mean flop arrival g_tag_bank[4].u_tag_bank.u_macro/clk by 169.6 ps (limit 60)
    PASS clock gates: 128 gates, ICGx2 or larger, at most 30 flops each

These three misses are left for closure: the tree's skew (gated against free
branches), the SRAM buffers' feed point, and chain order by clock branch to
cut the hold buffers.
