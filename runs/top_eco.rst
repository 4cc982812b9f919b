Top routed ECO
==============

``make top-eco`` (``flow/top/eco.tcl``, flow variant ``eco``) edits a copy of
route 3's final database and routes what changed; the flow's final report and
GDS follow. Its final database is the top that the sign-off configuration
reads (``top_variant = "eco"``). This record is of ECO 3, the first to finish,
made with ``flow/top/eco.tcl`` of commit 9ebd6b5.

Why
---

*Top sign-off run 1* on route 3 failed, besides items that need no layout
change, on:

* hold in shift mode: the ring domain's tree is about 206 ps shorter than the
  fusion domain's at the fast corner once scan_clk clocks both, so the ring
  ports and the fusion-to-ring scan hops miss (-135.6 ps at SS on
  ``ring_out_addr[4]``), and on scan hops in func (-9.4 ps);
* slew on the test and reset nets (505 ps at the ring clock mux's AO21
  against 320 ps), which the flow never repaired because its SDC holds
  ``test_mode`` by case analysis;
* three routing violations where the core's M7 straps stop at the PLL halo;
* DRC M6.W.2 (M6 taller than 640 nm) on the PLL grid's via stacks;
* clock slew at the typical corner on 43 ring-domain register clock pins (up
  to 96 ps against 60 ps);
* crossings: the scan stitch ended chain 15's ring segment on the first stage
  of ``LOCK``'s status synchronizer, which then also fed a lockup latch;

and the stitch had put the four reset synchronizer flops on the chains,
where the specification keeps them off.

What it does
------------

It loads route 3 with the shift-mode constraints, times the clock gates as
open (OpenSTA passes no edge through a gate whose SE is held high), and
reads route 3's extracted SPEF at both corners. Before any edit it read the
906 ring flops at 240.9 ps and the 1,861 fusion flops at 446.8 ps of early
scan_clk arrival at the fast corner, and hold in shift at -186.9 ps WNS,
-5,619 ps TNS. Then, on ECO 3:

#. Scan: each reset synchronizer flop is bridged out of its chain (its scan
   successor takes its scan predecessor's net, and its SI takes its own D
   net)::

      Off the chain: u_fuse_reset_sync/reset_meta$_DFF_P_; bc_x_par$_DFF_P_/SI takes net3400
      Off the chain: u_fuse_reset_sync/reset_stable$_DFF_P_; u_addr_gen/a5_rd_addr\[24\]$_DFF_P_/SI takes u_addr_gen/_00590_
      Off the chain: u_ring_reset_sync/reset_meta$_DFF_P_; u_ring_reset_sync/reset_stable$_DFF_P_/SI takes u_ring_node/_0170_
      Off the chain: u_ring_reset_sync/reset_stable$_DFF_P_; u_ring_node/ring_out_addr\[6\]$_DFF_P_/SI takes u_ring_node/_0170_
      Chain 15: u_ring_node/_0154_ -> sync_meta[3] -> sync_stable[3] -> scan_lockup_15

#. Clock: each buffer that drives only clock pins of registers and lockup
   latches, where one read over 50 ps at the slow corner, moves to the middle
   of its registers with the tree's dummy loads on its net. The tree builder
   had left them 60 to 85 um away::

      Moved leaf buffer clkbuf_3_7__f_clk_ring_root_regs from (4.4, 433.4) to (83.7, 416.3), the middle of its 10 registers, with 0 dummy loads
      Moved leaf buffer clkbuf_3_2__f_clk_ring_root_regs from (142.3, 413.6) to (121.8, 336.7), the middle of its 13 registers, with 1 dummy loads
      Moved leaf buffer clkbuf_3_1__f_clk_ring_root_regs from (158.5, 413.4) to (94.6, 413.9), the middle of its 13 registers, with 0 dummy loads
      Moved leaf buffer clkbuf_3_0__f_clk_ring_root_regs from (99.9, 413.4) to (103.1, 344.3), the middle of its 9 registers, with 1 dummy loads
      Moved leaf buffer wire2278 from (57.7, 484.1) to (79.8, 540.3), the middle of its 8 registers, with 0 dummy loads

#. Power: each of the PLL grid's four M5-M7 via stacks, 29.5 um tall, is
   replaced by 24 stacks of six cut rows at a 1.2 um pitch, each with one
   M6 rectangle over both vias' M6 enclosures (454 nm tall, so that M6
   neither bends nor breaks M6.W.2 or M6.W.3).
#. Shift-mode clock: 23 BUFx2 stages of 9.8 ps on scan_clk's input of the
   ring clock mux, which only test mode uses: ring flops at 443.5 ps,
   fusion flops at 446.2 ps (fast corner, early).
#. Shift-mode hold repair with the flow's 10 ps margin: 98 buffers, on scan
   hops; worst hold then +10.0 ps on the extraction, with no wires yet on the
   new nets.
#. ``repair_design`` with ``test_mode`` and ``scan_en`` free for one step:
   3 cells resized, 14 buffers in 11 nets.
#. Legalization of the new, resized and moved cells only. 145 cells changed;
   every net of the 2,308 cells within 1 um of them is routed again with the
   changed nets and the three nets at the PLL halo: 3,808 nets lost their
   wires.
#. Detailed routing with fences on M7 over the 13 strap ends at the halo's
   edges, fill, and ``5_route.odb`` for the flow's final report and GDS.

Trials that were left out
-------------------------

Development runs (``FLOW_VARIANT=ecodev``, the script cut before detailed
routing) tried two other ways of timing the new nets, since the extraction
has no wires for them:

* The placement estimate first and the extraction read over it: OpenROAD
  stopped at the first ``insert_buffer`` with ``[ERROR EST-0104]
  inconsistent parasitics state``.
* The global route's estimate of every net: it read the fusion flops at
  488.3 ps and the ring flops at 252.5 ps at the fast corner, 41 and 12 ps
  later than the extraction, and ``insert_buffer`` then crashed in the
  legalizer (``dpl::Opendp::pointOffMacro``) unless a ``detailed_placement``
  ran first. With the chain balanced on the extraction, that estimate read
  hold at -61.0 ps (``u_ring_node/ring_out_addr[0]`` SI, slow corner) and
  94 endpoints below zero after repair.

A 20 ps hold margin took 1,637 buffers on route 3 against 98 at 10 ps, since
most scan hops hold between 10 and 20 ps; that run was stopped before
routing and the flow's margin kept.

ECO 1 stopped 7 minutes into detailed routing with DRT-1231 on a pin that
no edit touched, which is why the neighbours' nets are routed again. ECO 2
(without the scan, clock-buffer and via edits) had 1,522 violations after
its second pass when the session that ran it ended; it left no database.

Result
------

ECO 3 routed clean: 7,574 violations after the first pass, 1,526, 1,358,
155, 45, 17 and 8 after the next six, then the router's stubborn-tile
passes, and 0 in the end; 2 h 06 min with 8 threads, 20.6 GB at its peak.
219.3 mm of wire and 209,690 vias. The flow's final report then read setup
+5.36 ps in func on its own extraction.

Its netlist named each delay-chain buffer and the net that it drives
alike, and Verilator stopped on the first netlist written from it (``Found
definition of 'u_ring_clock_mux/eco_ring_scan_delay_184363' as a CELL but
expected a variable``). ``make top-eco-names`` (``flow/top/eco_names.tcl``)
renamed those 23 nets with the suffix ``_net`` in ECO 3's ``5_route.odb`` and
ran the final report and GDS again; *Top sign-off run 2* read that
database.

On it:

* ``make top-check-layout``: PASS; no cell in the PLL halo, no signal wire
  below M7 over it, slice utilization 53.98%, SLVT 17.3% in the slice and
  14.9% of the top's own 18,660 cells.
* ``make scan-top``: PASS; 41,295 flops, 41,291 on 16 chains and the four
  reset synchronizer flops off them, as allowed; chain 15 is 2,565 flops.
  ``make scan-top-random`` and ``scan-fanout-top``: PASS.
* ``make exceptions``: PASS, and ``make exceptions-bad`` fails as it must.
* *Top sign-off run 2*: routing, LVS, DRC, crossings and clock slew clean;
  hold misses by up to 24.9 ps at FF on one scan hop behind a moved leaf
  buffer, and slew and capacitance fail on three HB1xp67 buffers of
  ``repair_design``, which ran without the flow's dont-use list and saw no
  wires on its new nets.

``flow/top/eco.tcl`` sets no dont-use list, so its ``repair_design`` took
HB1xp67 and its hold repair took 98 HB4xp67, both barred by the flow's
``*xp*`` pattern. That is a defect of the script as run; it is left as it
is, since the database that it made is the one recorded, and the second ECO
sets the list.

Second ECO
----------

``make top-eco-fix`` (``flow/top/eco_fix.tcl`` of commit 31c19a7, whose
header comment was corrected in e27f602 from four to six slew pins; flow
variant ``eco_fix``) starts from ECO 3's renamed final database and reads ECO 3's own extraction,
which gives the same hold and slew figures as sign-off run 2 (hold -24.93
ps, ``wire4472/Y`` 854 ps). With the flow's dont-use list set, it gives each
of the 12 HB1xp67 a BUFx4f, repairs slew and capacitance with the case
values lifted (1 more buffer), repairs hold in func mode with the flow's
10 ps margin (37 endpoints below it, 48 buffers), legalizes the 61 changed
cells and routes the 1,875 nets of the changed cells and their neighbours
again.

The second ECO routed clean: 3,571 violations after the first pass, 690,
626, 57, 17, 16, 13 and 13 after the next seven, and 0 after the
stubborn-tile pass; 1 h 52 min with 8 threads, 20.9 GB at its peak. The
flow's final report read setup +6.03 ps in func on its own extraction. Its
new buffers are named by the repairs (``hold*``, ``net*``), so no net shares
a cell's name, and the stage writes the final views directly.

On it, *Top sign-off run 3* ends in ``SIGNOFF OPEN``: 25 checks pass,
slack and electrical among them in both modes at every corner, and only
the four pending rows fail.
``make exceptions``, ``top-check-layout``, ``scan-top``, ``scan-top-random``
and ``scan-fanout-top`` pass on its netlist. The capture run (about 93
minutes) was not repeated on it; it passed on ECO 3, whose chains the
second ECO changes only by hold buffers on scan hops, which the shift runs
cover.
