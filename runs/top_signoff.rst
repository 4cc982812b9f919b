Top sign-off run 1
==================

The first whole sign-off run of ``cvf_top``, on route 3 before the routed
ECO (the flow of commit cb4d39c, database
``build/top/results/asap7/cvf_top/base/6_final.odb``), with the sign-off
configuration of commit f50998b, which had no [[crossing]] list yet::

   signoff run signoff/cvf_top.toml -D top_variant=base -j 6 --out build/signoff/cvf_top.base

It took 66 minutes, 63 of them in the DRC deck. The verdict lines, as
printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 54 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 192 s
   FAIL  equiv        5 of 6 items passed, 211 s
   PASS  bench        17 of 17 items passed, 372 s
   PASS  coverage     3 of 3 items passed, 373 s
   FAIL  crossings    1 of 2 items passed, 389 s
   FAIL  gatesim      23 of 24 items passed, 460 s
   PASS  power        4 of 4 items passed, 522 s
   PASS  grid         7 of 7 items passed, 581 s
   PASS  parasitics   3 of 3 items passed, 665 s
   FAIL  electrical   7 of 13 items passed, 666 s
   FAIL  slack        21 of 30 items passed, 667 s
   PASS  corners      11 of 11 items passed, 671 s
   FAIL  lvs          6 of 7 items passed, 800 s
   PASS  macros       11 of 11 items passed, 816 s
   FAIL  ir           0 of 2 items passed, 1080 s
   FAIL  rtl          4 of 6 items passed, 1090 s
   FAIL  clocks       11 of 13 items passed, 1155 s
   PASS  constrained  19 of 19 items passed, 1155 s
   PASS  exceptions   3 of 3 items passed, 1155 s
   PASS  sdc          22 of 22 items passed, 1159 s
   PASS  mutants      2 of 2 items passed, 1475 s
   FAIL  routing      4 of 7 items passed, 1709 s
   FAIL  drc          3 of 5 items passed, 3807 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cvf_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, crossings, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

What failed, and what answers each
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Finding
     - Answer
   * - slack
     - Setup met in both modes at all three corners (func +14.3 ps at SS,
       +148.5 ps at TT, +199.7 ps at FF). Hold: scan hops ``rot`` and ``shift`` into
       ``u_addr_gen`` SI pins at -9.4 ps (17 to 49 endpoints) in both modes;
       in shift, ``ring_out_*`` at -135.6 ps (45 ports) and ``scan_in[15]``
       hops at -11.9 ps.
     - The routed ECO (``flow/top/eco.tcl``) delays scan_clk into the ring
       clock mux until both domains are clocked together and repairs shift
       hold; not yet signed off.
   * - electrical
     - Slew up to 505 ps against 320 ps on ``test_mode``'s and the resets'
       nets (9 pins at SS).
     - The ECO buffers them with the case values lifted.
   * - routing, lvs, drc M7.AUX.3
     - Route 3's three violations: ``net1978`` and ``net1868`` short to
       VDD and VSS straps' ends at the PLL halo, ``net1892`` on M6 in the
       halo's routing blockage (also found by ``make top-check-layout``).
     - The ECO routes those nets again with the straps' ends fenced.
   * - drc M6.W.2
     - Two M6 shapes taller than 640 nm at (159.77, 313.51) and
       (165.77, 313.51), over the PLL's supply columns.
     - Open: the PLL grid's M5-to-M7 via stacks (``flow/top/pdn.tcl``).
   * - clocks
     - 43 ring-domain clock pins at up to 96 ps of slew at TT against 60 ps.
     - Open.
   * - crossings
     - No [[crossing]] entries (859 crossings).
     - Listed since (commit 3836c77); on this database the list leaves one
       item, the scan stitch's use of LOCK's first synchronizer stage.
   * - equiv, rtl
     - The 16 slice ``scan_in`` pins differ from the RTL, rewired by the
       scan stitch; 15 ``u_addr_gen`` next states undecided behind them.
     - Pending, with reasons starting 'tool:'.
   * - gatesim
     - ``final/test=reset_both``: the slices, simulated from RTL, take the
       top's shifting ``fuse_reset`` as their reset, and their simulation
       checkers fire.
     - Open; the cause was reproduced (slice checkers not gated by
       ``scan_en``).
   * - ir
     - 5.46% VDD and 4.14% VSS, at the slices' centre lines.
     - Pending, 'tool:'. The own check on the same database reads 1.27%
       VDD and 0.96% VSS, PLL 0.24% and 0.27% (``make top-check-ir
       TOP_IR_ODB=...base/6_final.odb``).
   * - record
     - ``runs/signoff.csv`` holds no ``cvf_top`` rows.
     - A run with ``--record`` on the signed-off database writes them.

Other figures of the run: 18,525 placed cells of the top (12,582 logic,
2,767 registers), 219,222 cells over all levels, power 431.4 mW on the
bench's workload (424.5 mW of it the eight slices at their own run's
52.8 mW, and the PLL), clock latency 686 ps and port skew 280 ps (shift,
SS), 209,074 vias and 219 mm of wire.

The DRC deck ran on 404 of the die's 2,016 windows, as the tool samples a
die this size; 363,501 markers in 16 rules that the tool's stock blocks
break too were not judged.

The routed picture ``runs/top_routed.png`` was written from the same GDS
with::

   $PYTHON_EXE flow/top/route_image.py build/top/results/asap7/cvf_top/base/6_final.gds runs/top_routed.png


Top sign-off run 2
==================

The second whole sign-off run, on ECO 3 after its nets were renamed (*Top
routed ECO*; database ``build/top/results/asap7/cvf_top/eco/6_final.odb``,
flow of commit 9859c2f), with the configuration of commit 9859c2f, whose
pending list still held the rows for the crossing and the clock slew::

   signoff run signoff/cvf_top.toml -j 8 --record --out build/signoff/cvf_top.full

It took 52 minutes (00:01 to 00:54), the DRC deck 52 of them. The verdict
lines, as printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 75 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 126 s
   FAIL  crossings    16 of 17 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 127 s
   OPEN  equiv        5 of 6 items passed, 200 s
   OPEN  gatesim      23 of 24 items passed, 405 s
   PASS  placement    4 of 4 items passed, 443 s
   PASS  power        4 of 4 items passed, 451 s
   PASS  grid         7 of 7 items passed, 484 s
   PASS  parasitics   3 of 3 items passed, 632 s
   FAIL  electrical   1 of 13 items passed, 632 s
   FAIL  slack        24 of 30 items passed, 634 s
   PASS  corners      11 of 11 items passed, 644 s
   PASS  mutants      2 of 2 items passed, 681 s
   PASS  lvs          7 of 7 items passed, 832 s
   FAIL  clocks       13 of 14 items passed, 865 s
   PASS  constrained  19 of 19 items passed, 865 s
   PASS  exceptions   3 of 3 items passed, 865 s
   PASS  sdc          22 of 22 items passed, 866 s
   PASS  macros       11 of 11 items passed, 947 s
   OPEN  ir           0 of 2 items passed, 1005 s
   PASS  routing      6 of 6 items passed, 1314 s
   OPEN  rtl          4 of 6 items passed, 1329 s
   PASS  drc          3 of 3 items passed, 3123 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cvf_top (not signed off): 21 passed; failed: crossings, slack, clocks, electrical; open: gatesim, equiv, rtl, ir; not applicable: frozen, antenna, rebuilt, faults, record

Against run 1:

* Crossings and clocks fail only because their pending rows found nothing
  to fail: the reordered chain 15 leaves ``LOCK``'s first stage feeding its
  second stage alone, and the moved leaf buffers bring the worst register
  clock slew at the typical corner to 39.8 ps (``ring_out_addr[4]``) from
  96 ps. Both rows are gone since commit 31c19a7.
* Routing, LVS and DRC pass: no router violation, no short, and no marker
  of a judged rule (M6.W.2 gone with the split via stacks).
* Setup passes in both modes at every corner: func +15.9 ps at SS
  (``hist_data[12]`` into ``u_slice_0``), +149.7 ps at TT, +202.5 ps at FF;
  shift +4.08 ns. Port skew passes at every corner.
* Hold fails by little: 3 endpoints in func at SS (-3.7 ps,
  ``u_frame_ctrl/rot[35]`` to ``u_addr_gen/stripe_y[3]`` D), and one scan
  hop into a register that a moved leaf buffer clocks,
  ``u_ring_node/ring_out_data[9]`` to ``ring_out_valid`` SI, at -2.9 ps SS,
  -14.5 ps TT and -24.9 ps FF in both modes (7 endpoints in func at FF,
  42.9 ps in all). The shift-mode ports that missed by 135.6 ps pass
  (output hold +23.8 ps at FF).
* Electrical fails on three HB1xp67 buffers that ECO 3's ``repair_design``
  put on the lockup latches' nets to the slices' ``scan_in`` (``wire4472``
  854 ps and 35.8 fF at SS, against 320 ps and 23.04 fF) and on six more
  pins of the test and reset nets (up to 404 ps). That step ran without the
  flow's dont-use list, which bars the ``*xp*`` cells, and without wires on
  its new nets. The same run's 98 hold buffers are HB4xp67, which the list
  bars as well; they pass every check.
* Open, as in the pending list: equiv and rtl (the slices' ``scan_in``
  rewired by the stitch), gatesim ``final/test=reset_both``, and ir (5.46%
  VDD, 4.14% VSS on the check's lumped slice load; the own check stands in).

Other figures: 18,660 placed cells of the top, power 431.4 mW on the
bench's workload, 209,690 vias and 219.3 mm of wire. The DRC deck ran on
404 of the die's 2,016 windows; 362,602 markers in 17 rules that the
tool's stock blocks break too were not judged. ``--record`` wrote the top's
rows of ``runs/signoff.csv`` from this run. The routed picture
``runs/top_routed.png`` is now ECO 3's GDS, written with::

   $PYTHON_EXE flow/top/route_image.py build/top/results/asap7/cvf_top/eco/6_final.gds runs/top_routed.png


Top sign-off run 3
==================

The third whole sign-off run, on the second routed ECO (*Top routed ECO*,
``build/top/results/asap7/cvf_top/eco_fix/6_final.odb``, flow of commit
31c19a7), with the configuration of commit 31c19a7 and the variant named on
the command line (the configuration names it since)::

   signoff run signoff/cvf_top.toml -D top_variant=eco_fix -j 8 --record --out build/signoff/cvf_top.full

It took 44 minutes (02:23 to 03:07), the DRC deck 43 of them. The verdict
lines, as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 64 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 152 s
   PASS  placement    4 of 4 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 193 s
   OPEN  equiv        5 of 6 items passed, 199 s
   OPEN  gatesim      23 of 24 items passed, 318 s
   PASS  crossings    16 of 16 items passed, 338 s
   PASS  grid         7 of 7 items passed, 368 s
   PASS  parasitics   3 of 3 items passed, 398 s
   PASS  electrical   13 of 13 items passed, 399 s
   PASS  slack        30 of 30 items passed, 400 s
   PASS  corners      11 of 11 items passed, 406 s
   PASS  power        4 of 4 items passed, 445 s
   PASS  mutants      2 of 2 items passed, 598 s
   PASS  clocks       13 of 13 items passed, 672 s
   PASS  constrained  19 of 19 items passed, 672 s
   PASS  exceptions   3 of 3 items passed, 672 s
   PASS  sdc          22 of 22 items passed, 673 s
   PASS  lvs          7 of 7 items passed, 692 s
   PASS  macros       11 of 11 items passed, 787 s
   OPEN  rtl          4 of 6 items passed, 961 s
   OPEN  ir           0 of 2 items passed, 984 s
   PASS  routing      6 of 6 items passed, 1152 s
   PASS  drc          3 of 3 items passed, 2607 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cvf_top (not signed off): 25 passed; open: gatesim, equiv, rtl, ir; not applicable: frozen, antenna, rebuilt, faults, record

Every check that is not on the pending list passes, and the verdict is
``SIGNOFF OPEN``: what fails is the four rows of ``signoff/pending``
(equiv and rtl on the rewired ``scan_in`` pins, gatesim ``reset_both``, and
ir on the lumped slice load). Against run 2:

* Slack passes in both modes at every corner. Setup: func +16.0 ps at SS
  (``hist_data[12]`` into ``u_slice_0``), +149.4 ps at TT, +202.8 ps at FF;
  shift +4.31 ns. Hold: func +5.4 ps at SS, +13.1 ps at TT, +9.0 ps at FF;
  shift +25.6 ps at SS, +16.7 ps at TT, +6.6 ps at FF
  (``scan_in[15]`` to ``line_sideband[211]`` SI); output hold +18.1 ps at FF.
* Electrical passes: no pin over its slew or capacitance limit at any
  corner (worst capacitance 10.4 fF against 23.04 fF).
* Clock slew at the typical corner 39.8 ps (at most 60); crossings,
  routing, LVS and DRC pass as in run 2.

Other figures: 18,709 placed cells of the top, cell area 2,636.7 um2,
power 431.4 mW on the bench's workload, 210,432 vias and 219.4 mm of wire.
``--record`` wrote the top's rows of ``runs/signoff.csv`` from this run.

Top sign-off on rebuild 6's second round
----------------------------------------

``signoff run signoff/cvf_top.toml -D top_work=build/top6 -D
top_variant=eco2 -j 8 --record --out build/signoff/cvf_top.rebuild6_eco2``
(signoff 1.6d, configuration of commit 7ecbc13), 21:26 to 22:05 UTC, the
DRC deck 2,497 s of it. The verdict::

  SIGNOFF FAIL cvf_top (not signed off): 27 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  fail hold/shift/FF: -0.00454 ns (at least 0), rst_n to u_fuse_reset_sync/reset_meta$_DFF_P_/D; 1 of 3495 endpoints miss, by 0.00454 ns in all
  fail drop/VDD: 5.507 % (at most 2), 38.5 mV at u_slice_0 (156.72, 593.355) [open: tool: ...]
  fail drop/VSS: 4.1753 % (at most 2), 29.2 mV at u_slice_7 (156.72, 33.309) [open: tool: ...]

Every other check passes: ``drc``, ``lvs``, ``routing``, ``equiv``,
``gatesim``, ``crossings``, ``clocks``, ``mutants``, ``levels`` (slice
sign-off run 4 on the same GDS) and ``goals`` among them. Figures: setup
+10.152 ps, hold -4.54 ps (the miss above), 435.06 mW, cell area
2,629.8 um2, 217,010 um of wire; written to ``runs/signoff.csv``.

The miss is the one path of the first round's run (-6.83 ps there), after
the second round swapped its port buffer from LVT to RVT: ``rst_n``
reaches the first stage of the fusion reset synchronizer through one
port buffer, which has no slower threshold left. It needs a delay buffer,
that is a routed ECO round; on this top such rounds have not routed clean
(*Top rebuild 6*).

Top sign-off on rebuild 6's third round
---------------------------------------

``signoff run signoff/cvf_top.toml -D top_work=build/top6 -D
top_variant=eco3 -j 8 --record --out build/signoff/cvf_top.rebuild6_eco3``
(signoff 1.6d, configuration of commit ad4ab6a), 23:34 UTC to 00:22 UTC,
the DRC deck 2,872 s of it. The verdict::

  SIGNOFF OPEN cvf_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  fail drop/VDD: 5.507 % (at most 2), 38.5 mV at u_slice_0 (156.72, 593.355) [open: tool: ...]
  fail drop/VSS: 4.1751 % (at most 2), 29.2 mV at u_slice_7 (156.72, 33.309) [open: tool: ...]

Every other check passes, ``slack`` among them: setup +10.152 ps (func
SS), hold +0.322 ps (func FF, inside the top) and +0.463 ps (shift FF),
+10.4 ps at TT in both modes; the planned swaps had read +0.32 and
+0.46 ps in sign-off's own sessions. ``drc`` (0 violations), ``lvs``,
``routing``, ``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``clocks``
(port skew 39.7 ps, clock slew 41.8 ps), ``electrical``, ``mutants``,
``levels`` (``build/signoff/cvf_slice.run5/report.json says PASS``) and
``goals`` pass. Figures: 18,688 placed cells, cell area 2,629.8 um2,
217,010 um of wire, 435.07 mW; written to ``runs/signoff.csv``.

The first start of this run (23:28 UTC) stopped at once when the disk
filled; it was started again once superseded work folders were deleted.

Hand-off views of rebuild 6's third round
-----------------------------------------

``make views-doc`` with ``VIEWS_DIR=build/views_r6``, the third round's
database and sign-off run, the top's copy of the slice views
(``build/top6/slice``), slice route 6 with its views and *Slice sign-off
run 5*, and the third round's flat run (00:31 to 00:40 UTC, commit
912ef51 with the quoting fix of ``views.mk``). The first try stopped in
``views-budgets``: the flat run's name, passed in single quotes, held an
apostrophe. With the name in double quotes every view was written and the
manifest has 35 lines. The top's models read setup +10.15 ps and hold
+13.49 ps in their slow session. ``doc/budgets.rst`` now gives every
group's worst margin over the eight slices as positive (the tightest
+0.9 ps at FF, slice 7's current lanes); the integration guide's pin map
came out unchanged.
