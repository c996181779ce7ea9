C0's first clock tree
=====================

Run 30 took C0's RTL (commit 7556870: 251 clock gates, 7,077 of the 7,206
flops behind one) through ``make c0-cts THREADS=4`` with the first planned
tree: LVT buffers BUFx4 to BUFx12 for the levels and BUFx16f at the root,
leaves of 30 flops within 40 um, gates clustered eight within 50 um, no
tree below a gate, and one leaf buffer at the centre of a gate's flops
where they see more than 70 ps at SS. ``make c0-clock-report`` read the
tree at the three corners with placement parasitics, beside A0's clock tree
database of run 29.

==========================================  ======================  ======================
figure                                      A0 (run 29)             C0 (run 30)
==========================================  ======================  ======================
synthesis cells, flops, gates               62,356, 7,200, 128      60,297, 7,206, 251
utilization after the clock tree            49.5%                   48.1%
placed WNS, TNS at SS (ps)                  -8.4, -27.4             -69.7, -895.3
after the clock tree at SS (ps)             -10.9, -255.3           -48.3, -319.9
clock buffers                               948 (946 BUFx24)        307 (273 BUFx8)
dummy loads                                 576                     57
clock-pin slew at TT, worst, pins > 60 ps   27.0 ps, 0              72.3 ps, 50
skew at SS, TT, FF (ps)                     69.2, 57.4, 51.4        69.7, 51.7, 45.3
insertion at SS, earliest to latest (ps)    310.0 to 379.2          312.6 to 382.3
insertion at TT (ps)                        233.8 to 291.2          228.7 to 280.4
insertion at FF (ps)                        191.3 to 242.7          179.4 to 224.7
worst SRAM offset at SS, TT, FF (ps)        26.3, 23.3, 22.2        49.6, 43.6, 40.3
``clk`` port net at TT (fF)                 3.1 to 3.4              8.4 to 8.9
hold buffers added at the clock tree        1,389                   567
==========================================  ======================  ======================

``make power-estimate`` on the clock tree database, with the workload run
on its netlist:

=======================  ==========  ==========
group (mW)               A0          C0
=======================  ==========  ==========
clock network            5.598       1.598
registers                4.039       1.100
other logic              2.645       2.079
standard cells           12.282      4.778
=======================  ==========  ==========

By class C0 has 307 clock buffers at 1.332 mW, 57 dummy loads 0.127, 251
gates 0.139, 7,334 flops 1.100 and other logic 2.065 mW. So the estimate is
far inside the goal of 9.3 mW, and the clock targets and timing now decide
the tree.

What the run left open:

* 50 clock pins over 60 ps at TT, in six gate groups whose flops are
  spread wide (the worst, 72.3 ps, on ``u_tag_update.read_flow`` behind a
  BUFx16f leaf buffer).
* The free-running tree is now small (283 sinks), so all eight tag banks
  hang their clock stubs on one branch net, and tag bank 1 arrives 30 ps
  early at SS, which makes the worst setup path after the tree. A0's SRAM
  offset grew from 26 ps at this stage to 53.7 ps at sign-off, so 49.6 ps
  is at risk.
* C0's insertion is within 3 ps of A0's at SS but 5 to 11 ps earlier at TT
  and 12 to 18 ps earlier at FF, and its ``clk`` net is 5.5 fF heavier,
  because the buffer on the port net sits 35 um in and was upsized.
* The placed WNS is -69.7 ps in selection cycle 1: the leaf flop
  ``u_select.leaf[1].tag[18]`` drives 21.1 fF with 269 ps of slew, because
  its output also feeds the scan input of ``u_bank_seq.scrub_flags[8]``
  100 um away (A0's worst leaf output drives 14.4 fF).

Stage times at 4 threads (elapsed, peak memory): synthesis 2 min 13 s and
0.8 GB, floorplan 1 min 37 s and 1.1 GB, global placement 4 min 4 s and
1.8 GB, placement 3 min 34 s and 1.4 GB, clock tree 4 min 24 s and 1.9 GB.
