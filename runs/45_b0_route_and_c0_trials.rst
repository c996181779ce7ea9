Record 45: B0's ECO route and C0's closure, tried on run 44's databases
=======================================================================

Run 45 is a set of trials on the databases that run 44 left, before the
clean run 46. Each names the commit whose scripts it ran.

B0's ECO route (2b006ff)
------------------------

In run 44's round logs, the short that stayed for four rounds sat at the
output of ``spare_4_nor2_4``, the spare NOR that the zero-length flag's net
``eco.zero_length.7`` drives from. Its only access point lies at (15.309,
107.271), and A0's held scan net ``spare_4_sdfh_2_scan`` runs on M2 along
y = 107.271 from x = 14.625 to 15.345, over it: A0 left the NOR unused, so
its router was free to cross the pin. Each round put an obstruction over the
fault and held the scan net, so the ECO's net found no other way in and
shorted to the next held net (``net10744``, the spare flops' scan enable)
and then to the scan net again.

With 2b006ff, a fault that comes back within 1 um on the same changed net
routes its held neighbours again and drops the obstructions over it.
``make eco-b0 THREADS=8`` in run 44's clone, on run 44's A0::

  [INFO FLW-1040] round 3: the fault at (15.381, 107.415) came back; held net spare_4_sdfh_2_scan is routed again
  [INFO FLW-1030] round 3: the checker found 0 faults on the ECO's nets in 3 areas
  [INFO FLW-1034] 55 changed nets routed in 3 rounds (3 held nets routed again), the checker clean on them
  PASS tie_turn: 11 spare cells, budget 30
  PASS zero_length: 20 spare cells, budget 30

It took 17 min 15 s, at most 15.5 GB. ``scripts/signoff.sh b0`` with
``SIGNOFF_FLAGS=`` then ran B0's list on that layout:

- sign-off: SIGNOFF FAIL, 27 checks passed, ``slack``, ``rebuilt`` and
  ``record`` failed. Routing, drc, lvs, equiv, rtl, frozen, gatesim and
  clocks passed. Setup missed by 20.9 ps at SS in ``func``, from
  ``u_select.stage2_key[9]`` through the tie-break to tag bank 0's
  ``addr_in[5]`` (5 endpoints, 55.5 ps in all); hold +4.0 ps.
- layer XOR against A0: no difference below M1.
- spare count and spare list pass, with their failing forms.
- scan trace and shift: 18 chains, longest 458 (the listed miss), pass.
- LEF and scan timing pass.
- drop-in against A0: abstract, pins, straps and insertion equal; port
  arcs beyond 10 ps on 52 of 688 at SS, 30 at TT and 30 at FF, all on the
  dequeue interface (``deq_data[16]`` setup +106.8 ps at SS), where the
  zero-length flag reads the packet length.

Why B0 misses setup. On the same paths in A0 at sign-off (run 44's SS
parasitics), the worst path through ``take_half0`` has 120.9 ps of slack,
more than the flow's reserve of 100 ps. B0's path leaves that path where
``key_equal`` comes in: ``key_equal`` arrives 610 ps after the launch edge
(the flow's limit is 605), the tie-break's spare AO21 and inverter take
61 ps, and the inverter's slower edge (54.7 ps against 19.5) makes the
rest of the cone to the SRAM address 14 ps slower (438 ps). At zero slack
``key_equal`` would have to arrive by 589 ps. The limit of 605 ps was set
when the cone behind ``take_half0`` was shorter: with the repaired RTL it
reaches the tag banks' addresses. No metal-only change reaches 20.9 ps
here (the tie-break is two gate levels of x1 spares), so the mend is in
A0's flow constraints: a tighter limit on ``key_equal``, which needs a new
A0 layout.

C0's routed ECO stage (e9601d0)
-------------------------------

``flow/eco.tcl`` with e9601d0's C0 flow constraints, on a copy of run 44's
routed C0 (``route.odb``), THREADS=4::

  [INFO FLW-0980] routed: setup WNS -24.4 ps, hold WNS -2.0 ps, 3 slew and 0 capacitance violations
  [INFO FLW-0988] hold at u_tag_update.read_empty$_SDFF_PN0_/SI: -2.0 to 11.8 ps by spare_9_sdfh_2 in SDFHx1_ASAP7_75t_R
  [INFO FLW-0987] 15 cells swapped to another threshold flavor
  [INFO FLW-0980] after the swaps: setup WNS 0.4 ps, hold WNS 5.0 ps, 0 slew and 0 capacitance violations

With the setup uncertainty on the SRAM clock pins, the stage reads the
-24.4 ps that sign-off read, where run 44's stage read -6.4. A standalone
timing session with sign-off's SS libraries and SPEF on run 44's C0
reproduced sign-off's -24.43 ps, and the same session gave the hold swap
-2.0 to +27.8 ps at SS alone. These swaps were not carried into a layout:
C0 is laid out again in run 46.

C0 to its clock tree (e9601d0)
------------------------------

``make c0-cts THREADS=8`` in the main checkout's build: synthesis, and the
floorplan at 47.9%. At global placement setup was -17.6 ps (60 endpoints,
TNS -351.9 ps), worst hold +8.0 ps. After the tree, on placement
parasitics, the scrub flags' ICGx4 drives two BUFx8 leaf buffers, and the
flags' clock pins see 33.9 ps at most (8 flops) and 26.9 ps (8 flops),
against 76.1 ps at TT behind run 44's ICGx2 after routing.
