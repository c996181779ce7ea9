Route cost: C0's first detailed route pass
==========================================

The route cost finding (design review RR2) asks which cells and pins the
detailed router's first-pass violations sit on. Run 37 is ``make
route-first-pass THREADS=8`` on C0's global route of 9a361a7 (trial 6,
byte-equal to run 34's), with ``FLOW_CONFIG=c0/config.mk``: the flow's own
detailed route stopped after its first pass (``-droute_end_iter 0``), so
that its final report holds that pass's markers, and ``make
route-markers`` (``scripts/route_markers.tcl``) counts them by type and
layer, by the cells under each marker's centre, and on the row edges where
the followpin rails run. Its failing form (``make test-route-markers``)
fails on a report with a line that it cannot read.

The pass took 9 min 52 s and 23.0 GB, the whole run 13 min 2 s and
23.6 GB, and gave 19,193 markers, as the first pass of runs 34 and 35 did.
An earlier try, beside run 36's A0 and B0 lists, was stopped by the
memory limit at 19.9 GB (record 35). ``runs/37_c0_first_pass_markers.txt``
is the script's full output; in short:

* 6,567 are M2 end-of-line keep-outs, 3,844 M2 and 2,214 M3 rechecks,
  1,778 M2 shorts and 1,174 M2 end-of-line spacings; by layer 13,836 are on
  M2, 4,253 on M3 and 750 on M4.
* 5,189 (27%) lie within 0.05 um of a row edge, on the followpin rails.
* Under the markers' centres (a marker over two cells counts for both):
  12,557 logic cells, 4,206 functional flops (the flop's master, SDFHx1,
  4,317 with the spare flops), 333 spare cells, 120 hold cells, 73 clock
  gates, 25 clock buffers, and 2,288 markers over fill alone.
* By master, SDFHx1 (4,317 markers on 7,334 flops) and OA211x2 in RVT
  (2,966) lead; run 34 has 3,905 RVT OA211x2, so it draws about 0.76
  markers a cell, against 0.59 for the flops.

So the first pass's violations sit on the scan flops' and the OA211x2
cells' M2 pin access and on the rails, not on the hold cells or spares.
No fix has been tried yet: the next step is the pin access of SDFHx1 and
OA211x2 on M2 (for example keeping OA211x2 out of synthesis, or spacing
flops with placement padding), judged by this count, the route time and
memory against run 34's 29 min 29 s and 24.8 GB.
