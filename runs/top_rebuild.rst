Top rebuild
===========

The top was built again from its RTL for the forwarded clocks
(``clk_out_west``, ``clk_out_east``) and the top's own scan chains 16 and
17, with the fixes that the routed ECOs of the first full pass had made on
the database now in the flow's stages: the scan stitch (one chain for each
clock tree, synchronizer pairs kept together, the reset synchronizers off
the chains), the PLL grid's via stacks (``post_pdn.tcl``), the far leaf
buffers and the balance of each slice against the top's registers
(``post_cts.tcl``), and one generic routed ECO with the flow's dont-use
list. Trials ran in ``build/top_trial`` on earlier slice views, with 4 or
6 threads, beside the slice's rebuild.

Top trial 1
-----------

On the previous slice's views (before the new budgets) the stages to the
tree ran. The scan swap kept the four reset synchronizer flops plain
(2,763 scan flops), the stitch made chain 16 of 904 ring flops and chain
17 of 1,859 fusion flops, and the PLL grid's four via stacks were split
into 24 stacks each. The clock stage failed on a list argument and, once
mended, balanced the slices with BUFx4 steps of about 25 ps, leaving them
12.5 ps late to 10 ps early. Hold repair then stopped::

   [ERROR RSZ-0060] Max buffer count reached.

at 5,454 buffers on the lane inputs, because the old slice's views had no
padding for the ports' new -30 ps minimum. The trial was not continued.

Top trial 2
-----------

On slice route 2's views the top reached global route with no overflow,
setup +0.4 ps and hold +8.2 ps after repair (146 hold buffers). Two faults
showed:

* ``u_slice_7/scan_in[0]`` at -30.7 ps after the tree. The slices' chains
  now come straight from the north edge, and the chain input to slice 7
  crosses 620 um within the slice's 500 ps band budget. The chain inputs
  matter only in shift, so the func mode constraints now hold them at 0
  for sign-off, and the flow times only their hold, as for ``scan_en``.
* The forwarded clocks left their pins 370 ps after the registers' mean at
  SS (1,034 ps against 665 ps), because the tree builder took each
  ``cvf_clock_out`` root buffer as a sink and put delay buffers
  (``delaybuf_22_clk_fuse``) ahead of it. ``pre_cts.tcl`` now takes the
  two buffers off the root for the tree builder, and ``post_cts.tcl`` joins
  them again. Rerun on the same placement, the west pin's edge came at
  311 ps against a 625 ps mean (placement estimate), a lead of about
  314 ps at SS and 134 ps at FF.

The first BUFx2 ahead of a slice's clk pin moved it by 28 to 35 ps and the
next ones by about 18 ps, so a buffer is now added only while the slice is
more than 20 ps early and the last step would not put it more than 10 ps
after the top's registers.

Top rebuild on the signed-off slice
-----------------------------------

The top was then built by ``make top-place``, ``top-cts`` and ``top-grt``
on the views of slice route 3 (commit 41902ac for the final tree),
with 8 threads. Synthesis, floorplan and placement took under 5 minutes;
the placed floorplan check passes (1,718 ports on their edges, no cell in
the PLL halo) once it knew the forwarded clocks' edges.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - Tree 1 (flow of 77dfff5)
     - -8.7
     - -4.2
     - slices 9 ps after to 21 ps ahead; ``u_slice_6/hist_data`` binds
   * - Global route 1
     - -18.3
     - +7.8
     - no overflow; TNS -519 ps, all on the history lanes into slice 6
   * - Tree 3
     - +0.1
     - -4.2
     - slices 5.6 ps ahead to 9.1 ps after the top's registers; 1,444
       hold buffers
   * - Global route 3
     - +0.04
     - repaired
     - no overflow (5.93% of resources used), TNS 0, 314 hold buffers

Global route 1 showed the cost of the tree's length: the top's registers sit
behind 17 delay buffers that the tree builder put in to match the slices'
insertion delay from their models, about 630 ps at SS, and a lane into a
slice pays the 5% derate on that latency on both sides::

   708.2 ^ line_sideband[127]$_DFF_P_/CLK      (launch reference, late)
  1257.5 ^ u_slice_6/clk                        (capture, early)
   -18.3   slack (VIOLATED)                     u_slice_6/hist_data[33]

Tree 2 (2511b7b) moved the balance window to 5 ps ahead to 15 ps after, but reckoned
slice 6's next buffer by its first, 40 ps step and left it 21 ps ahead;
tree 3 takes the later steps at 25 ps at most. Tree 2 was stopped in its
global route.

A flat run on tree 3's database with the placement estimate (the top's
clock wires at the platform's 51 ohm/um, so the slices' arrivals are read
late) gave a lead of 323 ps at SS and 166 ps at FF for ``clk_out_west``,
and 250 and 98 ps for ``clk_out_east``; they are estimates and were not
taken into the specification. The same run missed the ``scan_out`` budgets
of the far slices by up to 289 ps (``u_slice_7/scan_out[0]``): a slice's
chain output crosses up to 620 um of the top to the north edge, which the
slice's 440 ps budget does not allow for. The budget has to be derived
again, with the slice built once more.

Detailed route started at 08:08 UTC with 8 threads; its violations went
9,298, 2,386, 1,958 and 345 after its first four passes, stayed at 36 from
the ninth to the eleventh (18 M3 shorts), and ended at 3 after 64 passes,
in 2 h 04 min with 23 GB at its peak. All three lie at the PLL halo's west
edge, as on the first full pass::

   violation type: Short          net:net1891 against the PLL's obstruction on M6
   violation type: Short          net:VDD net:net1899 on M7
   violation type: Metal Spacing  net:VDD net:net1909 on M7

The new mend stage (``make top-mend``, run by ``top-final``) drops the
wires of these nets and of every net of a cell within 1 um and routes them
again.


The first mend routed the three nets again with nothing else changed; its
router revisited the whole top (758 violations 70% into its first pass
after 19 minutes) and was stopped, since the route of the first full pass
had shown that these nets come back to the same strap ends unless those
are fenced. The second mend fences the strap end beside each violation (1
end here). Its router also revisits the whole top: 909 violations after its
first pass and 872 after its second, 50 minutes in, when this record was
written; the session ended before it did, so the final stage, the routed
ECO and the top's sign-off run have not run on the rebuilt top.

CI (``.ci/run``, HOME unset) passed from fresh clones of f23afcc and
704951e: ``ci: 7 passed, 0 failed``.

Top rebuild 2
-------------

Two changes went into a second rebuild, which ran from synthesis on the
views of slice route 4 (identical to route 3's but for the GDS header),
with 8 threads, on commit 2fb19b5:

* The router's three violations lay where the broadcast trunks to slices
  4 to 7 pass the PLL. The PLL's own obstructions close M7 over its body
  except its supply columns, so the trunks go round it on M7 through the
  halo's east and west strips, and drop to M6 south of it. pdngen had cut
  every core strap that touched the halo, so in the strips the straps'
  columns were open M7 that ended on a strap just below the halo. The
  three nets (``bc_rd_addr[23]``, ``bc_rd_addr[27]`` and ``bc_rd_half[1]``)
  came down such a column at x = 171.4 to 172.1 um and met the VDD strap's
  end at y = 292.44 um::

     NEW M7 ( 172048 292240 ) ( * 334928 )      net1899, down the cut column
     VDD M7 171.496 0.243 172.04 292.44         the strap below the halo

  The PLL grid's halo is now 0 um east and west and 6 um north and south
  (``pdn.tcl``), so the straps beside the PLL run on through the strips,
  and the two straps that the PLL's edges still cut get an M7 routing
  blockage over their columns in the strips (``post_pdn.tcl``)::

     Closed the VSS strap column at x = 168.768 to 169.040 um beside the PLL on M7
     Closed the VSS strap column at x = 144.496 to 144.768 um beside the PLL on M7

* The chain outputs' budget (*Slice port budgets*).

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - Placement
     - +5.1
     -
     - 15,539 cells, SLVT 17.0%, the floorplan check passes; the same
       placement as rebuild 1
   * - Tree
     - +0.14
     - -4.2
     - 1,444 hold buffers; the slices 1.1 to 9.1 ps after the top's
       registers
   * - Global route
     - -2.9
     - repaired
     - no overflow (5.92% of resources used), TNS -10.1 ps, 355 hold
       buffers
   * - Detailed route
     - -
     - -
     - 0 violations, 9,309 after the first pass, 6 M3 shorts after the
       17th, 1 from the 36th; 1 h 59 min, 20.6 GB at its peak
   * - Final, extracted
     - -0.15
     - -13.7
     - 11 slew or capacitance violations, on the static test and reset
       inputs' nets

The mend stage found nothing to mend::

   Router left 0 violations on 0 signal nets
   Nothing to mend

The final report's hold misses are the ``fused_*`` control outputs
(``fused_disp``, ``fused_conf``, ``fused_sof``, ``fused_sol``), up to
-13.7 ps against their -50 ps minimum, and its slew misses lie on the
nets of ``test_mode`` and the reset inputs into the clock muxes and reset
synchronizers (495 ps against 320 ps at ``u_fuse_reset_sync/_5_/A``).
Both are for the routed ECO.

Where the ring node sits
~~~~~~~~~~~~~~~~~~~~~~~~~

The ring ports are on the north edge at x = 27 to 160 um, 280 um from
the band. Of the ring node's 3,620 placed cells, 3,473 sit in the band,
and 147 sit north of it: the 48 ``ring_out_*`` registers, their output
inverters and buffers, and a little logic, in the channels between slices
0 to 3 and above slice 0. The ring clock mux (5 cells) and the ring reset
synchronizer (8 cells) sit there too. The placer pulled the registers that
face the north pins towards them, and nothing in the flow keeps cells other
than repeaters out of the channels, which the plan keeps for repeaters and
via stacks. A soft placement blockage over the channels, which keeps global
placement out but lets the repair stages put repeaters there, is the fix
for the next rebuild; it was not made in this one.

The routed ECO on the final database started (66 cells changed, 179 nets
routed again, 680 violations after its router's first pass over the whole
top) and was stopped after 32 minutes, once the sign-off run below showed
misses that no ECO on this database mends.

Top sign-off on rebuild 2, before the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cvf_top.toml -D top_variant=base -j 6 --out
build/signoff/cvf_top.base2`` read the final database of the base flow,
since the ECO's was not made. Every check of function, equivalence,
placement, routing, grid, power, LVS, parasitics, corners, exceptions,
constraints and mutants passed. These failed:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Check
     - Tool's line
     - Cause and fix
   * - crossings
     - ``u_ring_node.u_fuse_sync.sync_stable[3] (ring_clk) to
       scan_out[16] (clk_fuse)``
     - chain 16 ends on a ring register, and the SDC counted every
       ``scan_out`` against ``clk_fuse``; ``scan_out[16]`` now counts
       against ``ring_clk``
   * - sdc
     - ``output_delay/func: scan_out[0] ... [0, 0] ns ... (max above 0)``
     - the tool takes no output budget of 0; the ``scan_out`` ports now
       keep 10 ps outside in func
   * - slack
     - ``output_hold/shift/SS: -0.19185 ns ... ring_out_data[3]``, 49
       endpoints; ``hold/shift/SS: -0.068911 ns, scan_in[3] to
       u_slice_1/scan_in[1]``, 7 endpoints; func FF hold -8.2 ps
       (``cur_valid``) and output hold -6.7 ps (``fused_disp[4]``)
     - in shift the ring tree reaches its registers 402 ps before the
       fusion tree (the tree stage's own measure, below), so the mean
       arrival that the shift budgets count from lies far from both; the
       tree stage now balances them. The func misses are for the routed
       ECO
   * - electrical
     - ``slew/func/SS: 11 pins over; worst _868_/B 0.4952 ns (at most
       0.32)``
     - ``test_mode`` and the ``scan_clk`` branch into the clock muxes and
       reset synchronizers: ``test_mode`` is held by case analysis, so
       the flow puts no buffer on its port, and the ``scan_clk`` net runs
       280 um from the north edge with one buffer; open
   * - clocks
     - ``slew/func/TT: 104.32 ps (at most 60), line_sideband[182]$_DFF_P_/CLK;
       14 of 2767 pins over``
     - leaf ``clkbuf_leaf_22_clk_fuse_root_regs`` drives 30 registers
       spread over 72 um around the PLL halo (x = 130 to 202 um); open
   * - ir
     - ``drop/VDD: 5.4939 % (at most 2)``, ``drop/VSS: 4.1651 %``
     - the pending ``tool:`` row: the check still feeds each slice's
       current in on the centre line of its M6 straps (tried again with
       signoff 1.6d)

Trial of the next rebuild's fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three fixes went into the flow after the sign-off run above, and a trial
ran them from placement to global route with 8 threads in a work folder
of its own (``make TOP_WORK=/var/cache/cvf-build/top_trial2 top-place
top-check-floorplan top-cts top-grt``, 16:49 to 17:18 UTC):

* The SDC counts ``scan_out[16]`` against ``ring_clk`` and keeps 10 ps
  outside every ``scan_out`` in func.
* ``post_global_place.tcl`` returns every cell but the port buffers to the
  band after global placement (216 cells on the trial). After global
  route the channels hold 280 repeaters, 132 port buffers, 9 clock and
  delay buffers and 45 other cells, where rebuild 2 had the 160 cells of
  the ring node, its clock mux and its reset synchronizer.
* ``post_cts.tcl`` balances the two trees in shift mode. With a clock on
  ``scan_clk`` and ``test_mode`` at 1, it reads the mean arrival over each
  tree's registers at SS and puts delay buffers on ``scan_clk`` ahead of
  the early tree's mux, which the functional clocks do not pass::

     Shift mode: ring registers at 529.6 ps, fusion registers at 931.8 ps, 0 delay buffers
     Shift mode: ring registers at 922.9 ps, fusion registers at 932.2 ps, 22 delay buffers

The first attempts stopped on ``get_nets -of_objects`` with a port
(STA-0100) and on a ``scan_clk`` net that reaches the muxes through repair
buffers (FLW-0964); the stage now follows the net through its buffers.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - Placement
     - +5.5
     -
     - 15,600 cells, SLVT 16.9%; floorplan check passes
   * - Tree
     - +2.47
     - +3.38
     - 1,326 hold buffers
   * - Global route
     - +0.82
     - repaired
     - no overflow (5.83%), TNS 0; 1,058 hold buffers, against 355 on
       rebuild 2, most of them on the lane inputs in the west strips

The shift-mode and electrical results of this tree have not been read by
the sign-off tool, and the rise in hold buffers at global route has not
been explained.

CI (``.ci/run``, HOME unset) passed from a fresh clone of f8b1990, with
the top's early sign-off run reading the new ``scan_out`` constraints:
``ci: 7 passed, 0 failed``.

The trial's detailed route and final stage then ran in the same folder
(17:18 to 19:11 UTC, 8 threads): 0 violations after 1 h 47 min, and the
mend found nothing. The final report reads setup -24.2 ps and TNS
-1,939.7 ps at SS, against -0.15 ps on rebuild 2. The path that the final
report prints first under ``max`` runs from the ring node's gate table
register ``u_ring_node/gen_gate[63].word[4]`` to ``bc_gt_data[4]``, but it
is the path-delay group's worst, with 580.1 ps to spare against its
941 ps bound. The -24.2 ps path is the next one, read below.

What the trial's routed top shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial's final database was read in OpenROAD with its own extraction
(``6_final.spef`` at both corners) and the func constraints:

* Setup fails only on the history lanes into slices 6 and 7 (worst
  -26.2 ps at ``u_slice_7/hist_data[33]``). Each of those lanes carries
  one or two hold buffers (``BUFx2``, 28 to 30 ps each at SS) that global
  route's repair put there.
* Hold fails on three registers that ``cur_valid`` feeds:
  ``frame_active`` -4.9 ps, ``cur_ready`` -4.5 ps, ``line_valid[0]``
  -0.5 ps, at FF.
* Slew fails on the seven loads of ``test_mode`` (up to 385 ps, no port
  buffer) and on ``scan_in[6]``'s port buffer (355 ps).
* One leaf, ``clkbuf_leaf_22_clk_fuse_root_regs``, still gives clock
  pins up to 138 ps of slew at SS: its 30 registers spread over 72 by
  22 um around the PLL halo, so moving the buffer to their middle does
  not help.

Each slice's mean register arrival (its clk pin plus the insertion delay
of its views) against the mean over the top's registers:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Slice
     - SS, tree stage (ps)
     - SS, global route (ps)
     - SS, routed (ps)
     - FF, routed (ps)
   * - 0
     - +7.0
     - -3.0
     - +12.5
     - +27.4
   * - 1
     - +9.1
     - +2.4
     - +12.1
     - +17.5
   * - 2
     - -4.0
     - -18.1
     - -4.4
     - +1.4
   * - 3
     - -11.4
     - -1.8
     - -6.7
     - -2.3
   * - 4
     - +9.0
     - +13.3
     - +13.3
     - +9.0
   * - 5
     - -6.8
     - +13.3
     - -3.3
     - +9.3
   * - 6
     - -37.4
     - -23.7
     - -43.9
     - -7.8
   * - 7
     - -4.9
     - +5.7
     - -16.2
     - +10.4

Three things follow. The tree stage's estimate (placement parasitics, the
clock on M5, read at the stage's end) came within 11 ps of the routed
figures, but global route's estimate (the repaired database routed again
in a session of its own) was off by up to 22 ps and put the top's registers 43 ps later
than routing did; its hold repair then delayed lanes into slices 5 and 7,
which routing showed early. A slice stands 5 to 36 ps later against the
top's registers at FF than at SS, since the long top wires ahead of the
far slices scale less with the corner than the buffers ahead of the top's
registers; balancing at SS alone therefore gives up hold at FF. And
slice 6, balanced to +3.4 ps while the stage ran, ended 37 ps early at the
stage's end: the stage balanced the slices one after another, and
slice 7's delay buffers took its clk pin off the net that the two
share.

Top rebuild 3
-------------

The fixes of the trial's findings went into the flow at 38ba95e and
c198d7b, and the top was built again from synthesis in a work folder of
its own (``make TOP_WORK=/var/cache/cvf-build/top3 top-place
top-check-floorplan top-cts top-grt top-route top-mend top-final``,
8 threads, from 19:43 UTC):

* ``flow/top/slice_balance.tcl``, sourced by the tree stage, keeps for
  each slice the number of delay buffers ahead of its clk pin that makes
  the worse of setup at SS and hold at FF less the 10 ps hold margin,
  over the paths through its data pins, largest. It passes over all eight
  slices until nothing changes, and keeps one buffer at every pin.
* The tree stage splits a leaf whose registers still read over 45 ps of
  clock slew at SS after the move: a twin buffer on the same input net
  takes half of them, split at the median of their wider extent.
* The placement stage gives ``test_mode`` a buffer beside its loads, a
  repeater in each channel that it crosses and a port buffer.
* Global route repairs slew 20% inside the limit (``SLEW_MARGIN``).
* ``flow/top/post_global_route.tcl`` puts a delay buffer ahead of each top
  register that an input port feeds with under 20 ps of hold at FF, while
  its setup keeps 60 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - Placement
     - +4.7
     -
     - 15,605 cells, SLVT 16.9%, 216 cells returned to the band;
       ``test_mode`` buffered with 3 channel repeaters; floorplan check
       passes
   * - Tree
     - +0.37
     - +7.35
     - 12 leaves split (6 clock pins over 45 ps at SS after); slices
       with 1 or 2 delay buffers; shift balance 22 ``BUFx2``, ring
       919.1 ps against fusion 931.8 ps; 1,261 hold buffers
   * - Global route
     - -20.4
     - +4.78
     - no overflow (5.84%), TNS -818.3 ps on 95 endpoints, all history
       lanes of slice 0; 20 hold buffers; 5 delay buffers ahead of
       port-fed registers

Global route's estimate of the clock is the one that the trial showed
off by up to 22 ps per slice, so the lanes of slice 0 were not mended
there: read at the tree stage's end with placement parasitics, every
slice's lanes keep 9.8 to 48.0 ps of setup at SS and 5.3 to 16.4 ps of
hold at FF. Detailed routing started at 20:06 UTC.

Detailed routing ended with 0 violations after 1 h 46 min (8 threads),
the mend found nothing, and the final stage ended at 22:00 UTC. The final
report, on the flow's own extraction at both corners:

* setup -27.4 ps at ``u_addr_gen/a1_ty_high[18]``, from
  ``u_frame_ctrl/trans[16]``, whose output passes four hold buffers that
  the tree stage put there for another of its loads, and an ``INVx1``
  with a fanout of 7 and 134 ps of slew; 13 history lanes of slice 0
  miss by up to 4.1 ps;
* hold misses on the ``fused_*`` outputs (down to -12.6 ps at FF), on
  two ``line_sideband`` registers, on ``line_valid[0]`` (-2.3 ps) and on
  two scan hops;
* no slew, capacitance or fanout violation.

Top sign-off on rebuild 3, before the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cvf_top.toml -D top_work=/var/cache/cvf-build/top3
-D top_variant=base -j 6 --out build/signoff/cvf_top.rebuild3`` (commit
c198d7b's configuration, 47 min): ``SIGNOFF FAIL cvf_top``, 26 checks
pass, among them DRC (2,800 s), LVS, routing, electrical, crossings, sdc,
constrained, exceptions, levels and goals. Of rebuild 2's six failures,
electrical, crossings and sdc now pass, and the clock slew items pass
(the split leaves). What fails:

* slack: setup -27.4 ps func SS (the path above; 8 endpoints, 36.2 ps in
  all, the others the lanes of slice 0 at up to -2.7 ps); output hold
  -22.2 ps at FF on ``fused_conf[2]`` (18 outputs) and -0.8 ps at TT;
  hold -5.2 ps func FF (``line_sideband[182]``, 5 endpoints) and -5.1 ps
  shift FF (``bc_wr_half[1]/SI``, 4 endpoints). The flow's session read
  the fused outputs' hold 9.6 ps better: with both corners loaded, the
  output delays count from the register nearest the mean at both
  corners, which at FF lies 6.7 ps ahead of the FF mean that sign-off's
  session, one corner alone, takes.
* clocks: port skew at SS 51.2 ps against 47.05 ps, the ``fused_*``
  registers on the east gate's branch 51.2 ps ahead of the mean of the
  43 port registers (594.4 ps).
* record: 18 exceptions and 4,957 excepted endpoints, recorded as 17 and
  5,033.
* ir stays open on its ``tool:`` row (5.49% VDD, 4.17% VSS).

Power reads 434.0 mW, cell area 2,636.8 um2.

Routed ECO on rebuild 3
~~~~~~~~~~~~~~~~~~~~~~~

``make TOP_WORK=/var/cache/cvf-build/top3
TOP_ECO_SPEF_DIR=build/signoff/cvf_top.rebuild3/parasitics top-eco``
(flow of 8d6c18e, 8 threads, 23:03 to 01:01 UTC). Three earlier starts
stopped: the first, on the flow's own extraction, at a pin without access
(DRT-1231 on ``u_ring_node/gen_gate[55].word[1]``'s SE pin); two more on
the new script's own errors (a port passed to ``get_nets``, and the
router's escaped instance name). The one that ran:

* Clock trims by threshold swap, on sign-off's parasitics: slice 0's
  history lanes from -4.1 to +7.4 ps of setup (one delay buffer L to R),
  slice 7's lanes from 3.8 to 8.1 ps at the worse of setup and hold; the
  east gate's branch (two leaves, its root buffer and the buffer ahead of
  the gate) moved the ``fused_*`` registers from 47.6 to 37.8 ps ahead of
  the port registers' mean at SS.
* Setup repair: ``u_frame_ctrl/_1637_`` from ``INVx1`` to ``INVx2`` and a
  threshold swap, the setup at SS from -27.4 to +7.4 ps.
* Hold repair: 29 endpoints under the 5 ps margin, mended with 29 hold
  buffers; then 11 delay buffers ahead of ``fused_*`` outputs whose hold
  was short against the reference register that sign-off picks at FF
  (6.8 ps later than this session's).
* 41 cells changed, 608 nets lost their wires; at the pin without access,
  the wires of the cell and its neighbours within 1 um were dropped once
  and the router went on.
* Detailed routing revisited the whole top: 9,640 violations after the
  first pass, 0 after 1 h 44 min.

The final report on the flow's extraction: setup +6.9 ps, no setup, hold,
slew, capacitance or fanout violation.

Top sign-off on rebuild 3's ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cvf_top.toml -D top_work=build/top3 -j 8 --record
--out build/signoff/cvf_top.rebuild3_eco`` (commit 8d6c18e's
configuration, 01:01 to 01:50 UTC): ``SIGNOFF FAIL cvf_top (not signed
off): 27 passed; failed: slack; open: ir``. DRC (2,327 s), LVS, routing,
electrical, clocks, crossings, sdc, constrained, exceptions, gatesim,
equiv, levels and goals pass; ``record`` wrote the figures to
``runs/signoff.csv``. Setup +8.3 ps at func SS; port skew passes. What
fails, in the tool's words::

  fail output_hold/func/FF: -0.00552 ns (at least 0), fused_disp[6]$_DFF_P_/QN to fused_disp[6]; 5 of 599 endpoints miss, by 0.01823 ns in all
  fail hold/shift/FF: -0.001873 ns (at least 0), rst_n to u_fuse_reset_sync/reset_meta$_DFF_P_/D; 1 of 3495 endpoints miss, by 0.001873 ns in all

``fused_disp[6]``'s register is clocked at 315.0 ps at FF, on the east
gate's branch, and its output reaches the pin through an inverter and the
port buffer at 390.3 ps. Sign-off takes ``line_sideband[168]`` (337.8 ps)
as the reference at FF; the ECO's session took ``u_refill_seq/hist_row[8]``
and reckoned sign-off's reference 6.8 ps later, measured before its own
clock trims moved the fast mean. The outputs that the ECO judged to keep
5 ps against that estimate got no delay buffer and miss by up to 5.5 ps.
In shift mode ``rst_n`` is a tester input timed with a minimum of 0 ps,
and its path into the fusion reset synchronizer's first stage misses hold
by 1.9 ps; func mode drops that check, as for any asynchronous input, and
the ECO repairs in func mode only. A second ECO round
would take another whole-top detailed route (1 h 44 min) and did not fit
in this session.

Figures of this run: cell area 2,639.7 um2, power 434.0 mW, wire length
216,626 um, 18 exceptions on 4,957 endpoints.

Second ECO round on rebuild 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The recipe of ``make top-eco2`` (flow of 67e7928) on
``build/top3/results/asap7/cvf_top/eco``, with
``TOP_ECO2_SIGNOFF_DIR=build/signoff/cvf_top.rebuild3_eco``, 8 threads,
from 02:37 UTC. The recipe's commands were run by hand with
``TOP_WORK=build/top3``, because the first round's stamp in that folder
was made by the flow of 8d6c18e and make would have run it again.

What the round read, on sign-off's parasitics of the first round's
database:

* Setup +6.9 ps and hold +3.7 ps in func mode, no slew or capacitance
  violation.
* Sign-off's FF reference, ``line_sideband[168]``, follows the flow's
  reference ``u_refill_seq/hist_row[8]`` by 8.3 ps. Against it the session
  read ``fused_disp[6]`` at -4.6 ps, ``fused_disp[0]`` -2.7,
  ``fused_sol`` -2.4, ``fused_disp[1]`` -2.1, ``fused_sof`` -2.0, and
  ``fused_conf[2]`` and ``fused_disp[7]`` +2.4 and +2.5. Sign-off had
  read the first five 0.6 to 1.2 ps worse (-5.5, -3.6, -3.2, -3.0,
  -2.9 ps).
* From sign-off's shift-mode hold reports: ``u_fuse_reset_sync/reset_meta``
  D at -1.9 ps and ``bc_wr_half[1]`` SI at +4.8 ps, both under the 5 ps
  margin.

It added 10 ``BUFx2``: 8 ahead of 7 output port buffers (two on
``fused_disp[6]``, which read +4.5 ps after the first), and one ahead of
each shift-mode endpoint. There was no clock trim and no repair. 229 nets
lost their wires.

Detailed routing did not converge:

* First attempt, keeping the other wires: 999 violations after the first
  pass (19 min), 692 after the second; in the third the router stopped at
  a pin without access (DRT-1231, the SE pin of
  ``u_ring_node/gen_gate[12].word[1]``).
* The retry dropped the wires of that cell's nets and its neighbours'
  (clock nets among them) and routed again: 10,179 violations after the
  first pass, 956 after the fourth, 684 after the eleventh and 677 from the
  fifteenth to the fifty-fifth. Metal spacing on M1 (252) and M2 (about
  380) made most of them from the first attempt's first pass on, spread
  over the whole die, while the first round had ended with none.
* At 05:15 UTC the router was killed by the kernel (exit 137) when the
  machine ran out of memory: two whole-die design-rule check sessions,
  started alongside to find the violations, took the memory that it
  needed. It would have ended with violations.

What was checked for the cause: the design-rule check of the router
(``check_drc``) around each of the 10 new cells, on the database as the
round left it before routing, finds nothing. Over the whole die it finds
229 markers on the first round's final database and 227 on the base's
(in the band and the ring node), both of which pass sign-off's DRC and
routing, so those markers do not tell the two apart. The cause of the M1
and M2 spacing violations is not known.

The second round became a round of threshold swaps alone, below, which
changes no wire.

Second ECO round of threshold swaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same recipe with ``CVF_ECO_SWAPS_ONLY=1`` (flow of 8d13d1d, run by
hand as above, 05:35 to 05:43 UTC with the final report and the GDS). It
read the same input as the round with buffers and made 9 threshold swaps,
L to R, with no cell moved and no wire changed:

* The port buffers of ``fused_conf[2]``, ``fused_disp[0]``,
  ``fused_disp[1]`` and ``fused_disp[6]`` (``output1120``,
  ``output1638``, ``output1639``, ``output1644``).
* Four clock buffers of the east gate's branch, ahead of its clock gate
  (``u_east_gate/wire2315``, ``delaybuf_39`` to ``delaybuf_41``), which
  clocks every ``fused_*`` register later; the design's worst setup and
  hold stayed where they were.
* ``input1096``, the buffer of ``rst_n`` on the shift-mode path that
  sign-off reported at -1.9 ps. The path to ``bc_wr_half[1]`` SI has no
  cell left to slow.

Against sign-off's FF reference the session then read every output at
+5.6 ps or more (``fused_disp[6]`` from -4.6 to +6.6 ps), setup +6.9 ps
and hold +4.3 ps in func mode. The shift-mode paths are not timed in the
session; sign-off judges them.

Top sign-off on rebuild 3's swap round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cvf_top.toml -D top_work=build/top3 -D
top_variant=eco2 -j 8 --record --out build/signoff/cvf_top.rebuild3_eco2``
(configuration of 8d13d1d, 05:42 to 06:26 UTC)::

  SIGNOFF OPEN cvf_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every check but ``ir`` passes, DRC (2,627 s, 0 violations), LVS, routing
(0 router violations), electrical, clocks, crossings, sdc, constrained,
exceptions, equiv, gatesim, levels and goals among them. ``ir`` is the
pending row whose reason starts with ``tool:`` (*Top static IR drop with
split slice pins*): 5.49% at ``u_slice_0`` on VDD and 4.16% at
``u_slice_7`` on VSS. The slack items that had failed, in the tool's
words::

  pass output_hold/func/FF | 0.004465 ns (at least 0), fused_sol$_DFF_P_/QN to fused_sol
  pass hold/shift/FF | 0.000472 ns (at least 0), rst_n to u_fuse_reset_sync/reset_meta$_DFF_P_/D

The others: setup +8.3 ps at func SS (``hist_data[33]`` into slice 0),
hold +4.3 ps at func FF, port skew of ``clk_fuse`` 35.1 ps at SS against
47.05 ps, clock slew 45.3 ps at TT against 60 ps. Figures: power
434.0 mW on ``test=workload`` at TT, cell area 2,639.7 um2, wire length
216,626 um, 208,404 vias; ``record`` wrote them to ``runs/signoff.csv``.
The shift-mode hold of ``rst_n`` passes by 0.5 ps: the swap of its input
buffer gave 2.4 ps, against the 5 ps margin that the round aims at for
outputs, since no cell of that path was left to slow.

The grid's current file shows where the check feeds a slice's current:
at the centre node of each of the slice's M6 straps, whence it flows out
to both sides, as in these lines of ``ir/VDD.current.csv`` at
``u_slice_0``'s worst point (layer, x, y of both nodes, amperes)::

  M6,150.7680,590.6550,M6,156.7200,590.6550,3.471e-03
  M6,156.7200,590.6550,M6,159.7680,590.6550,4.229e-03
  M6,150.7680,596.0550,M6,156.7200,596.0550,3.066e-03
  M6,156.7200,596.0550,M6,159.7680,596.0550,3.603e-03

Top rebuild 4: repeated clock legs and trimmed delay buffers
------------------------------------------------------------

A rebuild from rebuild 3's placement (``build/top4``, the same synthesis,
floorplan and placement, copied with their stamps) with the tree stage of
commit 0b7b23b, 8 threads, from 08:13 to 10:41 UTC. The tree stage's
database was made while ``slice_balance.tcl`` still carried a branch for a
balance on global route's parasitics and its comment, both dropped before
the commit; the stage's stamp was written again by hand, since the
placement-estimate path that ran is the one committed. Three earlier starts
of the tree and global route stages stopped on errors of that branch
(``can't read "::block"``, then ``EST-0104 inconsistent parasitics state``
twice) and are not counted.

* Clock legs: 2 repeaters, ``cvf_leg_0`` in the channel between slices 2
  and 1 on the 148 um leg from ``wire2313`` to slice 0, and ``cvf_leg_1``
  in the channel between slices 6 and 5 on the 152 um leg from
  ``wire2314`` to slice 7. Five legs that cross one slice with no channel
  between (86 to 111 um, from the band to the first channels, and 75 and
  81 um to slices 1 and 6) keep their span.
* Balance and trim: delay buffers 2 (SL, SL) at slice 0, 2 (R, L) at
  slice 1, 1 SL at slices 2 to 5, 3 L at slice 6, 1 L at slice 7. After the
  stage's repair: setup +1.56 ps, hold +7.35 ps, 1,256 hold buffers.
* Global route: no overflow (5.85%), 252,048 um. Its repair ended at
  -24.1 ps of setup (47 endpoints, the history lanes of slice 0 worst)
  and added 636 hold buffers, against 20 on rebuild 3, many of them on
  the lanes of slices 5 to 7 ahead of their port buffers.
* Detailed route: 0 violations after 1 h 41 min, 217,188 um; the mend
  found nothing. Final report: setup -27.59 ps on one endpoint
  (``u_addr_gen/a1_ty_high[18]`` from ``u_frame_ctrl/trans[16]``, the path
  of rebuild 3), hold -7.98 ps (``cur_valid`` into ``frame_active`` at FF),
  no slew, capacitance or fanout violation.

Flat timing on this base (*Flat run on top rebuild 4*) reads the slices'
mean register arrival against the top's at SS and FF:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Slice
     - SS, rebuild 3 base (ps)
     - FF, rebuild 3 base (ps)
     - SS, rebuild 4 (ps)
     - FF, rebuild 4 (ps)
   * - 0
     - -56.0
     - -21.1
     - -40.0
     - -10.4
   * - 1
     - -23.3
     - -4.4
     - -20.6
     - -5.1
   * - 2
     - -7.3
     - -4.3
     - -14.8
     - -6.5
   * - 3
     - -5.4
     - -4.1
     - -12.8
     - -6.9
   * - 4
     - -10.3
     - -8.6
     - -16.3
     - -10.3
   * - 5
     - -34.5
     - -14.2
     - -34.3
     - -11.0
   * - 6
     - -35.0
     - -3.3
     - -33.6
     - -5.9
   * - 7
     - -45.6
     - -6.7
     - -32.8
     - -2.9

The repeaters moved slices 0 and 7 16 and 13 ps later at SS, and cut how
much later a far slice stands at FF than at SS by 3 to 9 ps for slices 0,
1, 6 and 7 (slice 7 from 38.9 to 29.9 ps); slice 5's grew by 3 ps. Two
things remain:

* Every slice stands 13 to 40 ps ahead of the top's registers at SS while
  its lanes keep 9 to 17 ps of hold at FF. The balance weighs setup at SS
  as the slice's timing model reads it, and flat timing reads a lane's
  setup at SS worse than the model, since the model's arcs hold the
  slice's own clock insertion without its early derate. The placement
  estimate itself was not the cause: flat timing on the tree stage's
  database with clock wires on M5 (``make flat-timing-dev
  FLAT_DEV_CLOCK_LAYER=M5``) put the slices within 10 ps of the routed
  figures at SS (slice 1 10 ps, the others 6 ps or less), while clock
  wires on M7 put the far slices up to 21 ps further off.
* Slices 5 to 7 still stand 23 to 30 ps further ahead at SS than at FF.
  ``make slice-clock-paths`` on this base shows the wire that they share:
  the 114 um leg of ``clknet_1_0_0_clk_fuse_root`` across slice 4 carries
  20.3 ps to them (0.6 ps to slice 4, which sits at its driver), the
  79 um of ``net2313`` across slice 5 13.3 ps to slices 6 and 7, and the
  repeated leg to slice 7 9.5 ps more. No channel lies under those spans.

What follows: the balance now takes setup at SS 20 ps short of the
model's figure (``flow/top/slice_balance.tcl``), an offset chosen from
this base's figures (about 8 ps later at FF), and the slice pads its history
lanes in SLVT on derived budgets (*Slice rebuild on the derived budgets*),
which takes the top hold buffers that global route put on the lanes of
slices 5 to 7 off the critical side: on this base the worst path across,
``hist_data[424]`` into ``u_slice_6/history_west[40]`` at -21.7 ps, runs
through one such buffer (29.6 ps) and the slice's nine RVT hold buffers.

Top rebuild 5: the balance offset, on the slice padded in SLVT
--------------------------------------------------------------

The top built again from synthesis (``build/top5``, 8 threads, from 11:29
UTC) on the views of the slice built on the derived budgets
(``TOP_SLICE_VIEWS=/var/cache/cvf-build/slice2/views``, *Slice rebuild on
the derived budgets*), with the balance's setup offset of 20 ps (flow of
commit 2a52924). That slice's own ECO left an internal setup miss
(-24.9 ps in the gather), which does not touch its port arcs; the slice
that is to be signed off is built again beside it, so this rebuild tests
the top's side.

* Tree stage: the same two leg repeaters as rebuild 4; delay buffers
  2 (R, SL) at slice 0, 3 (SL, SL, L) at slice 1, 1 at slices 2 to 5
  (SL, SL, L, R), 4 (SL, SL, SL, L) at slice 6 and 2 (SL, SL) at slice 7.
  Against rebuild 4 the model's setup at SS now reads +20.3 to +34.4 ps
  through each slice's data pins and its hold at FF +5.5 to +17.6 ps. After
  the stage's repair: setup +1.56 ps, hold +7.35 ps, 1,269 hold buffers.
* Global route: no overflow (5.84%), 252,067 um. Its repair ended at
  +0.73 ps of setup (``u_slice_0/hist_data[33]``) and added 21 hold
  buffers (-0.62 ps left at ``u_slice_7/hist_data[16]``), against
  -24.1 ps and 636 hold buffers on rebuild 4; 4 delay buffers ahead of
  port-fed registers. Detailed routing started at 11:57 UTC.
* Detailed routing, beside slice route 6 and its sign-off run, had come
  down to 2 violations by 14:07 UTC and to 1 by 14:17 UTC, and ended its
  46th pass with 0 at about 14:50 UTC (2 h 39 min, 217,200 um). Final
  report (14:57 UTC): setup -6.30 ps (TNS -6.48 ps), against -27.59 ps on
  rebuild 4; the worst hold, -11.82 ps, is ``scan_in[1]`` into slice 0's
  chain input, which the flow's constraints time in func mode with
  ``scan_en`` left free and sign-off's hold at 0. The partial sign-off run
  extracted its parasitics (``build/signoff/cvf_top.rebuild5_base_par``).
  The flat run chained after it stopped at its own input check: the
  slice's SPEF was the flow's own extraction, which the run cannot tie to
  the slice's database (``flat-timing: FAIL, parasitics of another
  layout``), so it was started again on a partial sign-off run of that
  slice's parasitics.

A correction to rebuilds 4 and 5. ``make`` with another ``TOP_WORK``
copied the named slice views into that folder, but the flow's stages read
the slice's Liberty, latencies and GDS from ``SLICE_VIEWS``, whose default
stayed ``build/top/slice`` (slice run 3's views, the slice of rebuild 3):
``read_liberty -corner slow /work/main/build/top/slice/cvf_slice_slow.lib``
in rebuild 5's tree log. Both rebuilds were therefore timed and merged on
slice run 3, not on the views named above. The abstracts are the same
file (same pins and blockages), and the mean insertion delays differ by
0.2 ps or less; the models' lane arcs differ, as slice route 5 padded its
history lanes in SLVT. ``top.mk`` now passes ``SLICE_VIEWS`` to every
stage (commit c9a31d0).

Top rebuild 6: the slices balanced on their lane budgets
---------------------------------------------------------

The top built again from synthesis (``build/top6``, 8 threads, from 15:35
UTC) on the views of the signed-off slice route 6
(``TOP_SLICE_VIEWS=/var/cache/cvf-build/slice3/views``, *Slice sign-off
run 4*), with the flow of commit c9a31d0: the tree stage balances each
slice on the worse of its lanes' budget margins at SS and FF, read as flat
timing reads them with sign-off's port reference at each corner
(doc *Balancing the slices on their budgets*).

Two measurements on rebuild 5 led to it:

* Its lanes' window. In a session on rebuild 5's routed base with its
  sign-off parasitics, the lanes' budget margins at SS and FF of each
  slice were read from the arrivals at the slice pins; the history lanes
  of slices 5 to 7 carried hold buffers (27, 54 and 36 lanes, and 42 to
  64 current lanes), each about 30 ps at SS against 15 ps at FF, and
  without them the window (the two margins' sum) was still the narrowest
  there. The history lanes' window follows the wire in each slice's clock
  path (``make slice-clock-paths``: 57.6 ps of wire to slice 0 and 44 to
  54 ps to slices 6 and 7, against 17 to 23 ps to slices 2 to 4).
* Its port reference. The constraints' helper, in a session with both
  corners, takes the register nearest the mean at both at once
  (``u_addr_gen/row_x[3]``); sign-off takes the register nearest each
  corner's mean, 11.8 ps later at SS and 18.9 ps later at FF. The flow's
  session read every lane's margins 12 to 19 ps short of sign-off's until
  the budgets moved the arrivals by that offset; with it, slices 0 to 3
  read within 4 ps of *Flat run on top rebuild 5*.

* Tree stage: the new objective moved slices 0, 1, 5, 6 and 7 and kept
  the rest; the search over thresholds took slice 0 to (R, L), slice 1 to
  three L, slice 6 to three R. Budget margins at SS / FF after the
  balance (placement estimate, clock wires on M5): slice 0 +5.8/+7.9,
  1 +9.4/+7.8, 2 +15.1/+7.4, 3 +15.5/+12.9, 4 +13.4/+15.0, 5 +10.7/+5.8,
  6 +10.2/+8.5, 7 +5.7/+2.8; the model's hold at FF through each slice's
  pins +10.8 ps or more. After the stage's repair (17 min 35 s): setup
  +1.56 ps, hold +7.35 ps, 1,247 hold buffers.
* Global route, first run: no overflow (5.84%), 251,940 um; repair to
  setup +2.06 ps, hold +2.58 ps, 44 hold buffers and 5 delay buffers on
  port-fed registers. Read again on the placement estimate, the hold
  buffers stood ahead of the port buffers of slices 5 to 7's lanes
  (``hold4828`` on ``hist_data[397]``, 29.8 ps at SS) and left those
  slices' history lanes 17.7 to 22.8 ps short of their budget at SS,
  where the tree stage had left +5.7 to +10.7 ps. Detailed routing, started
  on it at 16:31 UTC, was stopped after 4 minutes.
* The global route stage now keeps the flow's repair off the lanes: the
  nets on both sides of each lane's port buffer (2,048 nets) are
  dont_touch during the stage's repair and released after it
  (``pre_global_route.tcl``, ``post_global_route.tcl``). Global route
  started again at 16:34 UTC.
* Global route, second run (lanes kept from the repair): no overflow,
  the same 44 hold buffers' count, now on the top's own registers, and 2
  delay buffers on port-fed registers; setup +2.06 ps and hold -1.97 ps
  on global route's parasitics. Read on the placement estimate, no lane
  carries a hold buffer, and the lanes' budget margins at SS / FF are
  slice 0 +5.6/+7.5, 1 +8.9/+7.5, 2 +14.8/+7.0, 3 +15.2/+12.5,
  4 +13.0/+14.7, 5 +10.3/+5.4, 6 +9.7/+8.2, 7 +5.4/+2.4 ps. Detailed
  routing started at about 16:45 UTC.
* Detailed routing reached 0 violations in its 34th pass (2 h 38 min,
  peak 21.2 GB, 217,009 um); the final report (19:29 UTC) reads setup
  +10.15 ps, TNS 0, against -6.30 ps on rebuild 5. The partial sign-off
  run extracted its parasitics (``build/signoff/cvf_top.rebuild6_base_par``,
  3 minutes).
* The routed ECO (``make top-eco`` on those parasitics) first stopped in
  its clock trim: the session reads the written SDC, whose input delays
  name their reference register, and the lane budgets looked for the one
  that the constraints' helper chooses on reading the flow's SDC (FLW-0970).
  The trim now enters the written SDC's register there
  (``eco_clock_trim.tcl``). Its input on sign-off's parasitics: setup
  +10.2 ps, hold -2.1 ps, no slew or capacitance miss; sign-off's port
  reference within 1.2 ps of the constraints' at both corners. Lane budget
  margins at SS / FF before and after the threshold trim:

  ======  ===============  ===============  =========================
  Slice   Before (ps)      After (ps)       Delay buffers after
  ======  ===============  ===============  =========================
  0       -0.2 / +4.6      -0.2 / +4.6      R, L
  1       +3.9 / +4.2      +3.9 / +4.2      L, L, L
  2       +0.0 / +13.4     +10.9 / +10.1    R (was SL)
  3       +16.9 / +4.2     +11.0 / +6.4     SL (was L)
  4       +13.8 / +7.0     +8.1 / +9.0      SL (was L)
  5       +7.4 / -1.5      +7.4 / -1.5      SL, SL
  6       +2.6 / +4.6      +2.6 / +4.6      R, R, R
  7       -0.7 / -2.3      -0.7 / -2.3      L, SL
  ======  ===============  ===============  =========================

  Routed, the windows (the two margins' sum) came out 3 to 11 ps
  narrower than on the placement estimate for slices 0, 1, 5, 6 and 7,
  and slice 7's is -3.0 ps, which no position meets; slice 5 has no
  faster threshold left.
* The routed ECO round (19:34 UTC) added 18 hold buffers and 5 delay
  buffers ahead of output ports for its input misses (fused outputs up to
  -6.3 ps against sign-off's reference at FF, ``line_valid[0]`` -1.59 ps,
  ``u_frame_ctrl/frame_active`` -1.31 ps); 158 nets lost their wires.
  Detailed routing read 840, 671 and 669 violations after its first three
  passes (M1 253 and M2 392 metal spacing over the die at the first, as on
  rebuild 3's buffer round) and was stopped at 20:25 UTC.
* The first round was run again as a round of threshold swaps alone
  (``make top-eco TOP_ECO_SWAPS_ONLY=1``, commit 34c6a40),
  which now also mends func-mode hold misses at register inputs by slower
  thresholds along their path while the endpoint keeps 5 ps of setup: 22
  swaps (the five output buffers of the fused lanes and a clock buffer of
  the east gate's branch, 3 trim swaps of slice delay buffers, an
  ``AND3x1`` and the port buffer ahead of ``line_valid[0]``), no wire
  changed. On the base's sign-off parasitics it reads setup +10.15 ps,
  hold +0.39 ps; ``line_valid[0]`` -1.5 to +6.5 ps and ``frame_active``
  +0.8 to +7.4 ps; every fused output 5 ps or more against sign-off's FF
  reference. The lane budgets are those of the trim above.
* Sign-off run on the first round (``build/signoff/cvf_top.rebuild6_eco``,
  20:40 UTC; stopped in its DRC deck at 20:56 UTC to free the cores for
  the second round): 24 checks passed, among them ``lvs``, ``equiv``,
  ``gatesim``, ``crossings``, ``clocks``, ``electrical`` and ``mutants``;
  ``ir`` open on its pending row; ``slack`` failed on shift-mode hold at
  FF alone::

    fail hold/shift/FF: -0.006832 ns (at least 0), rst_n to u_fuse_reset_sync/reset_meta$_DFF_P_/D; 2 of 3495 endpoints miss, by 0.008059 ns in all

  ``drc``, ``routing``, ``levels`` and ``goals`` did not finish.
* Second round (``make top-eco2``, threshold swaps, reading that sign-off
  run and the flat run on the first round, commit 7ecbc13's flow): the
  clock trim again, the port buffers of the paths that sign-off's shift
  hold report names (``input1096`` and ``input1106``, L to R), and the
  port buffers of the 256 lanes of slices 5 and 7 that the flat run found
  short at FF, each L to R: 1.8 to 1.9 ps later at FF for misses of 2.4 to
  2.9 ps, so the flat run is expected to read them within about 1 ps.
  258 swaps, no wire changed; setup +10.15 ps, hold +0.39 ps in the
  round's own session.
