Runs
====

Each row is a flow run that decided something, failed ones too, with its
record. Timing is setup at the slow corner (SS, 0.63 V, 100 C) with scan
flops, clock gates, 5% OCV and 30 ps setup uncertainty, on estimated wires
and ideal clocks unless the stage says otherwise. Hold is before any hold
repair. A dash means the stage did not produce the figure. Figures that rest
on the typical-only SRAM view or on a slice's abstract are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 10 10 10 10 8 12

   * - Run
     - Stage reached
     - Level
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - slice 1
     - placement
     - cvf_slice
     - -9.8
     - -9.8
     - 11.8
     - -
     - -
     - 4,583
   * - slice 2
     - placement
     - cvf_slice
     - -29.4
     - -94.9
     - 11.9
     - -
     - -
     - 4,604
   * - slice 3
     - placement
     - cvf_slice
     - +1.3
     - 0
     - 12.1
     - -
     - -
     - 4,280
   * - slice 4
     - placement
     - cvf_slice
     - +2.5
     - 0
     - 11.8
     - -
     - -
     - 4,069
   * - slice 5
     - placement (trial global route)
     - cvf_slice
     - +2.0
     - 0
     - 11.9
     - 0
     - -
     - 4,068
   * - top 1 to 5
     - placement
     - cvf_top
     - -37.6
     - -46.5
     - -
     - -
     - -
     - -
   * - top 6
     - placement
     - cvf_top
     - -1,394.7
     - -
     - -
     - -
     - -
     - -
   * - top 7
     - placement
     - cvf_top
     - -159.5
     - -590.6
     - -
     - -
     - -
     - 2,031
   * - top 8
     - placement
     - cvf_top
     - -48.8
     - -393.9
     - -
     - -
     - -
     - 2,032
   * - top 9
     - placement
     - cvf_top
     - -21.9
     - -318.3
     - -
     - -
     - -
     - 2,032
   * - top 12
     - placement, slice after its ECO
     - cvf_top
     - -21.9
     - -318.3
     - -
     - -
     - -
     - 2,032
   * - slice 6
     - routed, whole sign-off run
     - cvf_slice
     - +4.6
     - 0
     - -0.28
     - 0
     - 0
     - 4,505
   * - slice ECO
     - routed, whole sign-off run
     - cvf_slice
     - +4.6
     - 0
     - +4.9
     - 0
     - 0
     - 4,505
   * - top 10
     - placement (slices 0 to 3 half a pitch lower)
     - cvf_top
     - -204.6
     - -
     - -
     - -
     - -
     - -
   * - top tree 3
     - clock tree on run 9
     - cvf_top
     - -167.5
     - -61,764
     - +9.8
     - -
     - -
     - -
   * - top tree 4
     - global route on run 10, stopped
     - cvf_top
     - -218.8
     - -79,639
     - +10.0
     - 3,234
     - -
     - -
   * - top 13
     - placement, widened die, top scan chains
     - cvf_top
     - -85.6
     - -998.1
     - -
     - -
     - -
     - 2,295 (cells)
   * - top 14
     - placement, chains from fusion into ring flops
     - cvf_top
     - -87.8
     - -148.4
     - -
     - -
     - -
     - 2,296 (cells)
   * - top tree 5
     - clock tree on run 13, scan_en free
     - cvf_top
     - -526.7
     - -463,664
     - +5.7
     - -
     - -
     - -
   * - top tree 6
     - clock tree on run 14
     - cvf_top
     - -38.8
     - -43.5
     - +9.1
     - -
     - -
     - -
   * - top tree 7
     - clock tree on run 14, scan_out 200 ps outside
     - cvf_top
     - +0.1
     - 0
     - +9.1
     - -
     - -
     - 159,827 (design)
   * - top grt 3
     - global route on tree 7
     - cvf_top
     - -23.7
     - -116.1
     - +10.0
     - 0
     - -
     - -
   * - top route 1
     - detailed route on grt 3, database lost to a rerun
     - cvf_top
     - -
     - -
     - -
     - 0
     - 24 (router)
     - -
   * - top 15
     - placement, proposed power grid (own build folder)
     - cvf_top
     - +0.6
     - 0
     - -
     - -
     - -
     - -
   * - top tree 8
     - clock tree on run 15
     - cvf_top
     - +1.4
     - 0
     - +9.9
     - -
     - -
     - -
   * - top grt 4
     - global route on tree 8, failed
     - cvf_top
     - -
     - -
     - -
     - 1
     - -
     - -
   * - top route 2
     - detailed route on grt 3 repeated, stopped on its violations
     - cvf_top
     - -
     - -
     - -
     - 0
     - 24 (router)
     - -
   * - top 16
     - placement, PLL pin clearance, proposed power grid with the PLL grid's halo
     - cvf_top
     - +0.6
     - 0
     - -
     - -
     - -
     - -
   * - top tree 9
     - clock tree on run 16
     - cvf_top
     - +1.4
     - 0
     - +9.9
     - -
     - -
     - -
   * - top grt 5
     - global route on tree 9
     - cvf_top
     - -2.7
     - -5.1
     - +10.0
     - 0
     - -
     - -
   * - top route 3
     - detailed route on grt 5, fill, final report and GDS
     - cvf_top
     - +4.2
     - 0
     - -
     - 0
     - 3 (router)
     - -
   * - top sign-off 1
     - whole sign-off run on route 3 (``cvf_top.base``), SIGNOFF FAIL
     - cvf_top
     - +4.2 (slow)
     - -
     - -9.4 (func), -135.6 (shift ports)
     - -
     - 2 DRC rules, 2 shorts
     - -
   * - top ECO 1
     - shift-mode ECO on route 3, stopped by DRT-1231
     - cvf_top
     - -
     - -
     - -
     - -
     - -
     - -
   * - top ECO 2
     - shift-mode ECO on route 3 with the neighbours' nets rerouted; ended
       with its session after 2 routing passes (1,522 violations)
     - cvf_top
     - -
     - -
     - -
     - -
     - 1,522 (router)
     - -
   * - top ECO 3
     - routed ECO on route 3 (scan, leaf clock buffers, PLL via stacks,
       shift-mode clock and hold), renamed nets, final report and GDS
     - cvf_top
     - +5.4 (flow)
     - 0
     - +10.0 (shift, before routing)
     - -
     - 0 (router)
     - -
   * - top sign-off 2
     - whole sign-off run on ECO 3 (``cvf_top.full``), SIGNOFF FAIL, 21 pass
     - cvf_top
     - +15.9 (slow)
     - -
     - -3.7 (func SS), -24.9 (FF, one scan hop)
     - -
     - 0 DRC markers judged, 0 shorts
     - 2,632
   * - top ECO 4
     - second routed ECO on ECO 3 (``eco_fix``): dont-use list, BUFx4f for
       HB1xp67, slew and func hold repair; final report and GDS
     - cvf_top
     - +6.0 (flow)
     - 0
     - +10.1 (func, before routing)
     - -
     - 0 (router)
     - -
   * - top sign-off 3
     - whole sign-off run on ECO 4 (``cvf_top.full``), SIGNOFF OPEN, 25 pass,
       only the 4 pending rows fail
     - cvf_top
     - +16.0 (slow)
     - -
     - +5.4 (func SS), +6.6 (shift FF)
     - -
     - 0 DRC markers judged, 0 shorts
     - 2,637
   * - slice route 2
     - rebuild for the forwarded clocks' budgets (600 ps, -50 ps lanes):
       routed and ECO; eight history lanes short of hold
     - cvf_slice
     - +6.2 (ECO)
     - 0
     - -8.8 (after ECO)
     - 0
     - 0 (router)
     - 10,181 (design)
   * - slice route 3
     - rebuild with 470/570 ps, -40 ps lanes: routed, ECO (five threshold
       swaps), views
     - cvf_slice
     - -12.4 (final, before ECO)
     - -27.4
     - +3.4 (final)
     - 0
     - 0 (router)
     - 10,181 (design)
   * - slice route 4
     - rebuild for the chain outputs' budget (600 ps): the same netlist
       and views as route 3; sign-off run 3 ``SIGNOFF PASS cvf_slice``
     - cvf_slice
     - +5.6 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0 (router)
     - 4,492.8 (cells)
   * - top trial 1
     - new top on the previous slice's views, to the tree; hold repair
       stopped at RSZ-0060 on the lanes of the old slice
     - cvf_top
     - -
     - -
     - -
     - -
     - -
     - -
   * - top trial 2
     - new top on slice route 2's views, to global route; chain input to
       slice 7 -30.7 ps, forwarded clocks' root buffers balanced as sinks
     - cvf_top
     - +0.4 (global route)
     - 0
     - +8.2 (global route)
     - 0
     - -
     - -
   * - top rebuild, tree 3
     - rebuilt top on slice route 3's views: placement, tree with the slices
       balanced 5.6 ps ahead to 9.1 ps after the top's registers
     - cvf_top
     - +0.1 (after repair)
     - -
     - -4.2 (one ring scan hop)
     - -
     - -
     - 159,775 (design)
   * - top rebuild, global route 3
     - global route with repair on its parasitics
     - cvf_top
     - +0.04
     - 0
     - repaired (314 buffers)
     - 0
     - -
     - 159,961 (design)
   * - top rebuild, route
     - detailed route, 64 passes, 2 h 04 min; then the mend stage on the
       3 violations at the PLL halo's edge
     - cvf_top
     - -
     - -
     - -
     - -
     - 3 (router)
     - -
   * - top rebuild 2, tree
     - rebuild on slice route 4's views with the PLL halo's straps run
       through its strips (2fb19b5)
     - cvf_top
     - +0.14 (after repair)
     - -
     - -4.2 (one ring scan hop)
     - -
     - -
     - -
   * - top rebuild 2, global route
     - global route with repair on its parasitics
     - cvf_top
     - -2.9
     - -10.1
     - repaired (355 buffers)
     - 0
     - -
     - 159,963 (design)
   * - top rebuild 2, route and final
     - detailed route in 1 h 59 min; mend found nothing; final report
     - cvf_top
     - -0.15 (final)
     - -0.15
     - -13.7 (final, ``fused_*``)
     - 0
     - 0 (router)
     - -
   * - top rebuild 2, ECO
     - routed ECO (66 cells, 179 nets), stopped after 32 minutes
     - cvf_top
     - -
     - -
     - -
     - -
     - 680 after its first pass
     - -
   * - top sign-off on rebuild 2
     - whole run before the ECO (``cvf_top.base2``), SIGNOFF FAIL, 23 pass
     - cvf_top
     - +12.5 (func SS)
     - -
     - -191.9 (shift SS port hold)
     - -
     - DRC, LVS and routing clean
     - 2,606.1 (cells)
   * - top rebuild 3, placement
     - from synthesis with ``test_mode`` repeated (38ba95e)
     - cvf_top
     - +4.7
     - 0
     - -
     - -
     - -
     - -
   * - top rebuild 3, tree
     - leaves split, slices balanced at both corners, shift balance
     - cvf_top
     - +0.37 (after repair)
     - 0
     - +7.35
     - -
     - -
     - -
   * - top rebuild 3, global route
     - repair on its parasitics, port-fed hold hook (c198d7b)
     - cvf_top
     - -20.4
     - -818.3
     - +4.78
     - 0
     - -
     - -
   * - top rebuild 3, route and final
     - detailed route in 1 h 46 min; mend found nothing; final report
     - cvf_top
     - -27.4 (final)
     - -47.8
     - -12.6 (final, ``fused_*``)
     - 0
     - 0 (router)
     - -
   * - top sign-off on rebuild 3
     - whole run before the ECO (``cvf_top.rebuild3``), SIGNOFF FAIL, 26 pass
     - cvf_top
     - -27.4 (func SS)
     - -
     - -22.2 (output hold, FF)
     - -
     - DRC, LVS and routing clean
     - 2,636.8 (cells)
   * - top rebuild 3, ECO
     - routed ECO on sign-off's parasitics (8d6c18e): 41 cells, clock
       trims by threshold swap; detailed route 1 h 44 min
     - cvf_top
     - +6.9 (final)
     - 0
     - 0 (final)
     - -
     - 0 (router)
     - -
   * - top sign-off on rebuild 3's ECO
     - whole run (``cvf_top.rebuild3_eco``), SIGNOFF FAIL on slack alone,
       27 pass, ``ir`` open
     - cvf_top
     - +8.3 (func SS)
     - -
     - -5.5 (output hold, FF)
     - -
     - DRC, LVS and routing clean
     - 2,639.7 (cells)
   * - top rebuild 3, second ECO round with buffers
     - ECO on sign-off's parasitics of the first round (67e7928): 10
       buffers; detailed route did not converge (677 violations from the
       fifteenth pass on), stopped when the machine ran out of memory
     - cvf_top
     - +6.9 (input)
     - -
     - +3.7 (input)
     - -
     - 677 (router)
     - -
   * - top rebuild 3, second ECO round of swaps
     - ECO of threshold swaps alone (8d13d1d): 9 swaps, no wire changed
     - cvf_top
     - +6.9
     - 0
     - +4.3
     - -
     - -
     - -
   * - top sign-off on rebuild 3's swap round
     - whole run (``cvf_top.rebuild3_eco2``), SIGNOFF OPEN: 28 pass, only
       the ``ir`` row open (``tool:``)
     - cvf_top
     - +8.3 (func SS)
     - -
     - +0.5 (shift FF), +4.3 (func FF)
     - -
     - DRC, LVS and routing clean
     - 2,639.7 (cells)
   * - top rebuild 4, tree and global route
     - leg repeaters and threshold trim (0b7b23b) on rebuild 3's placement;
       three earlier starts stopped on a dropped branch's errors
     - cvf_top
     - -24.1 (global route)
     - -
     - +9.0 (global route)
     - 0 (5.85%)
     - -
     - -
   * - top rebuild 4, route and final
     - routed in 1 h 41 min; flat timing FAIL (every slice ahead of the
       top's registers at SS)
     - cvf_top
     - -27.6 (final)
     - -27.6
     - -8.0 (final)
     - 0
     - 0 (router)
     - -
   * - slice route 5
     - budgets derived again, history lanes padded in SLVT (slice2):
       ECO slew repair left -24.9 ps; not signed off
     - cvf_slice
     - -7.6 (final), -24.9 (ECO)
     - -93.6 (ECO)
     - +3.1 (final)
     - 0
     - 0 (router)
     - -
   * - slice route 6
     - slice route 5 with the slew margin at global route (slice3): ECO of
       threshold swaps; sign-off run 4 ``SIGNOFF PASS cvf_slice``, and run 5
       on the 604 ps history budget, ``SIGNOFF PASS cvf_slice``
     - cvf_slice
     - +7.9 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 (router)
     - 4,510.1 (cells)
   * - top rebuild 5, tree and global route
     - balance offset of 20 ps on slice route 5's views
     - cvf_top
     - +0.7 (global route)
     - 0
     - -0.6 (global route)
     - 0 (5.84%)
     - -
     - -
   * - top rebuild 6, tree and global route
     - balance on the lane budgets, lanes kept from global route's repair,
       on slice route 6's views
     - cvf_top
     - +2.1 (global route)
     - 0
     - -2.0 (global route)
     - 0 (5.84%)
     - -
     - -
   * - top rebuild 6, route and swap rounds
     - detailed route, first ECO with buffers (stopped, 669 violations),
       three rounds of threshold swaps; flat timing passes on the third
     - cvf_top
     - +10.15 (final); +10.2 (flat, top)
     - 0
     - +0.39 (round 1 session); shift -4.5 (sign-off, round 2); func +0.3,
       shift +0.5 (sign-off, round 3)
     - -
     - 0 (router)
     - -
   * - clean build of 297ec9b, slice
     - ``make signoff`` from a clean checkout: slice from synthesis on the
       604 ps budget; routed ECO stopped (RSZ-0074)
     - cvf_slice
     - -8.87 (final)
     - -
     - -3.64 (final)
     - -
     - -
     - -
   * - clean build of 297ec9b, slice ECO with ``scan_en`` held
     - routed ECO of 57487a0 on that build's slice (``ecot2``); whole slice
       sign-off FAIL on ``output_hold/func/FF``
     - cvf_slice
     - +0.52 (sign-off)
     - -
     - -2.9 (sign-off, ``fused_data[9]``)
     - -
     - 356 (router), 0 (sign-off)
     - 4,486.0
   * - clean build of 297ec9b, slice ECO in two rounds
     - round of swaps alone (``ecot3``) against that sign-off run; whole
       slice sign-off PASS
     - cvf_slice
     - +0.56 (sign-off)
     - 0
     - +4.5 (sign-off)
     - -
     - 0 (sign-off)
     - 4,486.0
   * - clean builds of 57487a0 and 2151d89
     - stopped in the slice: the first for the ECO's output hold, the
       second for the chain's partial runs
     - cvf_slice
     - -
     - -
     - -
     - -
     - -
     - -
   * - clean build of 1997cb1
     - ``make signoff`` from 06:09 UTC; slice final netlist equal to the
       297ec9b build's; slice sign-off PASS at 09:29 UTC; in the top's
       flow at 09:35 UTC
     - both
     - +0.56 (slice sign-off)
     - 0
     - +4.5 (slice sign-off)
     - -
     - 0 (slice sign-off)
     - 4,486.0 (slice)
   * - development top 7, rounds 2 and 3
     - swap rounds and partial sign-off runs (``dev7.eco2_t``,
       ``dev7.eco3_t``, ``dev7.eco3b_t``), flat runs; func hold closed,
       shift hold -2.7 ps at ``scan_in[1]``, lane budgets at FF -5.0 ps
     - top
     - +24.7 (sign-off, SS)
     - 0
     - -2.7 (sign-off, shift FF)
     - -
     - -
     - -
   * - release build, top from 628c857
     - detailed route, 0 violations in 3 h 17 min; first swap round and
       its partial sign-off run; stopped in the second round's make, which
       re-ran the first; ``make signoff`` again from 16:09 UTC
     - top
     - +25.7 (sign-off, round 1)
     - 0
     - -2.0 (sign-off, func FF, round 1)
     - 0
     - 0 (router)
     - -
   * - release build, 90115aa and later
     - slice signed off (``SIGNOFF PASS``, setup +0.56, hold +4.5); top
       global route, stopped in detailed route to take the lane pads; the
       top again from placement at 8a0c82e: global route (setup +1.22,
       hold +6.99, 0 overflow), detailed route 0 violations in 1 h 29 min
       on 14 threads, final stage
     - both
     - +38.86 (top, final, flow's extraction)
     - 0
     - -15.20 (top, final, flow's extraction)
     - 0
     - 0 (router)
     - -
   * - release build, first swap round at a4db9ab
     - round with the input delays as sign-off counts them: 10 swaps;
       partial sign-off run 30 of 30 slack items; second round stopped
       (lane margins counted the west offset twice)
     - top
     - +3.07 (sign-off, SS)
     - 0
     - +1.19 (sign-off, func FF)
     - -
     - -
     - -
   * - release build, ``make top-rounds`` at 744ca21
     - three swap rounds (13, 9 and 3 changes), partial sign-off and flat
       runs between them, whole sign-off run: ``SIGNOFF FAIL cvf_top``,
       26 passed; clocks (slew at TT), sdc (west input delays, pending),
       record failed; ir open. Flat timing passes
     - top
     - +17.98 (sign-off, SS)
     - 0
     - +1.19 (sign-off, func FF)
     - 0
     - 0 (sign-off routing, DRC)
     - 2,631.9
   * - top rebuilt from its tree stage at e0b0f56
     - tree stage (12 leaves split), global route (0 overflow, hold
       -23.85 on slice 7's lanes), detailed route 0 violations in 1 h 23
       min, three swap rounds (4, 82 and 0 swaps), whole sign-off run at
       73251f7: ``SIGNOFF OPEN cvf_top``, 27 passed; ir and sdc open on
       pending rows; clock-pin slew 37.8 ps at TT. Flat timing passes
     - top
     - +26.81 (sign-off, SS)
     - 0
     - +0.60 (sign-off, func and shift FF)
     - 0
     - 0 (sign-off routing, DRC)
     - 2,650.7
   * - lane pads trial on the release build's placement (``build/top8``)
     - global route
     - top
     - +1.22
     - 0
     - +6.99
     - 0
     - -
     - -
   * - bench phases of the commit and reset faults
     - RTL (Verilator), before and after c62eb5d
     - top
     - -
     - -
     - -
     - -
     - -
     - -

The records are *Slice placement* (slice runs 1 to 5), *Top placement* (top
runs 1 to 9, 12 to 14), *Slice routing* (slice 6), *Slice ECO*, *Top clock tree and
routing* (top 10, the tree, global route and route runs), *Top power grid*
(top 15, tree 8, global route 4; the grid of top 16 on), *Top static IR drop
with split slice pins*, *Scan simulation*, *Flat timing*, *Layout checks of
the top* and *Weight precision trial*. Top 16, tree 9, global route 5,
route 3 and ECOs 1 and 2 are in *Top clock tree and routing*, ECOs 3 and 4
in *Top routed ECO*, the top's sign-off runs in *Top sign-off run 1* (with
run 2 after it), and the proof behind the LOCK exception in *Proof of the
LOCK hold exception*. Slice routes 2 and 3 are in *Slice rebuild for the
forwarded clocks*, the top trials in *Top rebuild*, and the clean builds
in *Release runs*. Top rebuilds 4 and 5 are in *Top rebuild 4: repeated clock
legs and trimmed delay buffers* and *Top rebuild 5: the balance offset, on
the slice padded in SLVT*, rebuild 6 in *Top rebuild 6: the slices balanced
on their lane budgets*, slice routes 5 and 6 and sign-off run 4 in *Slice rebuild on the
derived budgets*. The clean build of 90115aa is in *Release build at
90115aa*, the pads trial in *Lane pads at the tree stage, tried on the
release build's placement*, the top rebuilt on the mended leaf split in
*Top rebuilt from its tree stage at e0b0f56*, and the bench phases of the top's commit and reset faults in
*Commit and reset faults of the top*.
