Release runs
============

Clean build of 24fcc56
----------------------

``make signoff`` in a fresh clone of commit 24fcc56 whose ``build`` is a
link to an empty folder, from 02:45 UTC, beside the other runs of the
day. It is the release run's recipe, started before the top was signed
off, to see how far a clean build reproduces the recorded results.

* ``unit`` and ``xcheck`` pass.
* The slice's flow, its views and its sign-off run: ``SIGNOFF PASS
  cvf_slice: 28 passed`` at 04:27 UTC, setup +5.6 ps, hold +3.8 ps,
  53.2 mW, as in *Slice sign-off run 3*. The routed ECO netlist
  (``eco/6_final.v``) and the final netlist before the ECO are byte for
  byte equal to those of the slice that run 3 signed off.
* The top's synthesis, floorplan, placement, tree and global route (done
  at 04:51 UTC): global route's report gives the same wire length
  (251,942 um), setup (-20.42 ps) and hold (+4.78 ps) as *Top rebuild 3*;
  only the run times differ.
* The top's detailed route (1 h 55 min at 8 threads, beside the other
  runs): 0 violations, 216,664 um, as rebuild 3's. The final stage's
  netlist (``base/6_final.v``) is byte for byte rebuild 3's, and its
  report gives the same setup, -27.41 ps.

It was stopped at 06:57 UTC in the partial sign-off run ahead of the
first ECO round. It ran at commit 24fcc56, whose sign-off chain still
held the second ECO round that inserts buffers, so what followed would
not have been the signed-off flow; release 1.0 has not been made.

Clean build of 297ec9b
----------------------

``make signoff`` in a fresh clone of commit 297ec9b at ``/work/release``
whose ``build`` is a link to an empty folder, from 01:20 UTC. (A first
start from 6e9901a at 01:02 UTC was stopped after 18 minutes, in the
slice's tree stage, once the routed ECO had been changed in 297ec9b.)
The run ended at 02:49 UTC with ``make signoff`` rc 2; release 1.0 has
not been made.

* ``unit`` and ``xcheck`` pass; the slice's floorplan and scan checks
  pass (both chains of 2,408 flops).
* The slice's flow from synthesis on the 604 ps history budget: the tree
  stage finished at 01:54, global route at 01:59, detailed route at 02:39
  UTC. The final report reads setup -8.87 ps and hold -3.64 ps, where
  slice route 6 (built from route 5's placement on the 600 ps budget)
  read -6.11 ps and +1.18 ps. This slice is therefore not slice route 6.
* The slice's routed ECO stopped in its setup repair, on the first
  iteration (57 endpoints, worst -8.87 ps at a window buffer's ``SE``
  pin)::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place5169/Y' and net 'net5168' at grid (75525, 39615): found route to 1 pins, expected 74
    Error: eco_repair.tcl, 529 RSZ-0074

  After the ECO's ``global_route -start_incremental``, the resizer found
  the global route of that 74-pin net (driven by a placement buffer)
  reaching only one of its pins. The same session with
  ``repair_timing -skip_buffering -skip_gate_cloning`` (a scratch copy of
  the script, 03:03 UTC) stopped at the same place, so the buffer and clone
  moves are not the cause. Slice route 6's ECO ran the same repair on its
  own database and mended -6.1 ps by three threshold swaps and a pin swap.
  The cause was not traced further. ``make scan`` ran the slice ECO again
  and stopped the same way.
* Everything after it had no input: ``top-check-layout``,
  ``top-check-pll-ir``, ``top-check-ir``, ``flat-timing`` and ``views``
  fail on their missing files, as they should; ``exceptions`` passes.

So the committed flow does not yet build a slice that signs off from a
clean checkout: the signed-off slice route 6 came from route 5's
placement, and the routed ECO cannot repair the rebuilt slice's setup.

The slice ECO's stop traced (commit 57487a0)
--------------------------------------------

The 74-pin net of the stop, ``net5168``, is the scan enable tree: its
driver ``place5169`` (BUFx10) is fed by ``place5188`` and the port buffer
``input220`` from ``scan_en`` (read from the base database by an
OpenROAD session). The flow's SDC leaves ``scan_en`` free
(``CVF_SCAN_FREE``), so that the enable tree is buffered and the shift
paths get hold repair, and times it against the fusion clock with 500 ps
outside. Sign-off holds ``scan_en`` at 0 in func and at 1 in shift, so no
sign-off mode times a path into a scan enable pin against the fusion
clock. The 13 worst of the ECO's 20 listed setup misses, down to
-8.87 ps, were such paths into window buffer ``SE`` pins; the worst
functional path was ``history_west[10]`` at -1.84 ps.

The routed ECO now judges and repairs setup with ``scan_en`` held at 0 and
hold with it free (``flow/common/eco_repair.tcl``). On the same base
database (``FLOW_VARIANT=ecot2`` of the clean build's slice folder, 6
threads, from 03:28 to 04:43 UTC) it reads setup -1.84 ps on 14 endpoints, and the
setup repair ends at +0.72 ps by 33 resizes (31 up, 2 threshold swaps)
without a stop; the hold repair inserts 24 buffers and the output check 9
delay buffers. Its router ended with 356 violations after the pin access
repair (DRT-1231 at a window flop's ``D``, the wires of the nets around it
dropped and routed again): 353 metal spacing between the window buffers'
entry clock nets and the rails, one short between a leaf clock net and a
history pad net on M2, one cut spacing and one recheck. The stage does not
fail on them; slice route 6's ECO had ended the same way with 393 spacing
markers of that kind, and sign-off's ``routing`` and ``drc`` passed on it.

A whole slice sign-off run on that database (``-D
slice_work=/var/cache/cvf-release2/build/slice``, the round copied to the
``eco`` variant; ``build/signoff/cvf_slice.release2_ecot2``, 04:47 to
05:04 UTC)::

   SIGNOFF FAIL cvf_slice (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults
   fail output_hold/func/FF: -0.002878 ns (at least 0), fused_data[9]$_DFF_P_/QN to fused_data[9]; 3 of 66 endpoints miss, by 0.00388 ns in all

Setup +0.52 ps (``hist_data[10]`` into ``history_west[10]``), hold inside
+5.5 ps, ``routing`` (0 opens, 0 shorts, 0 rule violations), ``drc`` and
``lvs`` pass, 53.25 mW, port skew 30.0 ps. The round's own session had read
``fused_data[9]`` at +1.9 ps against its guess of sign-off's reference,
and the delay buffers it added were not enough on sign-off's extraction.

The clean build of 57487a0 (``/work/release3``, from 03:37 UTC) was
stopped at 04:56 UTC in the slice's detailed route, since its slice, the
same build, would fail the same way.

Slice ECO in two rounds (commit 2151d89)
----------------------------------------

As the top's rounds do, the slice's routed ECO now runs a first round
(variant ``eco1``), a partial sign-off run of its database (``--only
parasitics,slack``), and a round of threshold swaps alone (variant
``eco``) on that run's parasitics, FF reference and shift reports. A round
of swaps alone now judges setup by the sign-off run's own slack items
(its session read -0.04 ps where sign-off read +0.52 ps), and reaches an
output register's clock buffers at either level. Its reader of those
items (``signoff_setup_misses``, run in ``tclsh`` on its own) returns
nothing on the run above, ``setup/func/SS`` on a copy of that run's
``report.json`` with that item set to fail, and stops with FLW 978 on a
folder without ``report.json`` and on a run without slack items
(``build/signoff/cvf_top.rebuild6_eco2_par``, ``--only parasitics``).

Tried on the same database with the sign-off run above
(``FLOW_VARIANT=ecot3``, 05:09 to 05:13 UTC): 8 swaps, no wire changed.
Six output buffers went from LVT to RVT, and the east fusion clock's root
and one of its branch buffers from LVT to RVT; two other clock buffer swaps
were undone since they took the design's worst slack down. In the round's
session the outputs then hold +4.5 ps or more against sign-off's
reference (``fused_data[9]`` -2.9 to +4.5 ps, ``fused_data[6]`` -0.6 to
+6.9 ps).

A whole slice sign-off run on that round's database (``-D
slice_work=/var/cache/cvf-release2/build/slice -D slice_variant=ecot3 -j
6``, ``build/signoff/cvf_slice.release2_ecot3``, 05:15 to 05:33 UTC)::

   SIGNOFF PASS cvf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +0.56 ps at SS (``hist_data[10]`` into ``history_west[10]``), hold
+4.5 ps (``fused_data[9]`` at FF), port skew 21.0 ps, clock slew 29.2 ps,
53.25 mW, cell area 4,486.0 um2, 32,770 placed cells, 216,290 um of wire.
This slice, built from synthesis by the committed flow, signs off; its
setup room on the history lanes is 0.56 ps, where slice route 6 kept
7.9 ps.

Continuous integration on feb98f4 (the slice configuration's new
``slice_variant``): ``.ci/run`` in a fresh clone with ``HOME`` unset,
05:36:43 to 05:54:45 UTC, ``ci: 7 passed, 0 failed``.

Clean build of 2151d89
----------------------

``make signoff`` in a fresh clone of commit 2151d89 at ``/work/release4``
whose ``build`` is a link to an empty folder, from 05:11:00 UTC. It was
stopped at 06:08 UTC in the slice's detailed route: reading the chain
ahead of it showed that ``signoff`` exits 1 on ``SIGNOFF FAIL``, so
``make signoff`` would have stopped at the first partial sign-off run
between the top's swap rounds whose slack still failed, as it may between
rounds. Commit 1997cb1 takes only that run's reports there (the next round
fails itself where it cannot read them), as the slice's ECO already did.

Clean build of 1997cb1
----------------------

``make signoff`` in a fresh clone of commit 1997cb1 at ``/work/release5``
whose ``build`` is a link to an empty folder, from 06:09:05 UTC.

State at 09:00 UTC:

* ``unit`` and ``xcheck`` pass; the slice's floorplan and scan checks
  pass.
* The slice's stages from synthesis to the final report are done; its
  final netlist (``base/6_final.v``) is byte for byte that of the clean
  build of 297ec9b, on which the two ECO rounds above gave ``SIGNOFF PASS
  cvf_slice``.
* The slice's first ECO round is in its detailed route, after the pin
  access repair (DRT-1231), as on that build.

The run takes longer than the working session in which it started, and
it will be stopped when that session ends. It is to be resumed in the same
checkout and build folder by ``make signoff``: each stage is stamped by
the content of its inputs, so the stages that finished are not run again,
the stage that was stopped runs again from its start, and the sign-off,
partial and flat runs are repeated. Its record will say where it was
resumed.

State at 09:35 UTC: the slice is done and signed off within this run.

* The partial run of the first ECO round (``build/slice/signoff_eco1``,
  to 09:06 UTC) failed on ``output_hold/func/FF``, as on the 297ec9b
  build; the round of swaps alone made the same 8 swaps as there, and the
  slice's netlist differs from that tried one only in the names of the
  first round's nets (``port_hold_eco1_*`` for ``port_hold_ecot2_*``).
* The slice's sign-off run (``build/signoff/cvf_slice.full``, 09:12 to
  09:29 UTC): ``SIGNOFF PASS cvf_slice: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults``; setup +0.56 ps, hold +4.5 ps, port
  skew 21.0 ps, 53.25 mW, cell area 4,486.0 um2, 32,770 placed cells.
* The top's flow started after it.

Development top on the clean build's slice
------------------------------------------

To see the top's rounds on the new slice ahead of the clean build, a top
was built beside it in ``build/top7`` (a development build, not a release
run) from the views of the tried slice round ``ecot3``, with the flow of
the working tree at 2151d89 to 1997cb1 (the top's stages are the same in
both): ``make top-place`` and ``make top-final`` with ``TOP_WORK`` and
``TOP_SLICE_VIEWS`` set, 05:49 to 09:45 UTC, then the chain of ``make
signoff-top`` by hand, with ``build/signoff/dev7.*`` run folders.

* The views: the slice's mean insertion delay at SS is 242.9 ps (255.5 ps
  on slice route 6).
* Tree stage: every slice's lane budgets at +4.5 ps or more at SS and
  +1.1 ps or more at FF (slice 7's current lanes).
* Global route: 0 overflow; setup +0.11 ps, hold +7.12 ps on global
  route's parasitics; 254,149 um.
* Detailed route: 0 violations, 218,726 um, in 3 h 14 min at 8 threads
  beside the clean build's slice; the final report reads setup TNS 0 and
  hold TNS -18.9 ps on the flow's single extraction.
* First swap round on sign-off's parasitics: session setup +24.6 ps, hold
  -1.4 ps; 6 swaps (two output buffers, three cells ahead of
  ``u_addr_gen/a1_col_base[*]``, and the clock trim's delay buffers);
  ``a1_col_base[3]`` and ``[5]`` stayed at -1.3 and -1.1 ps in the
  session, with no slower cell left.
* The partial sign-off run of that round (``dev7.eco_timing``, to 10:03
  UTC) fails on slack, as a run between rounds may; the chain went on::

    fail hold/func/FF: -0.001297 ns (at least 0), u_frame_ctrl/shift[107]$_DFF_P_/QN to u_addr_gen/a1_col_base[3]$_DFF_P_/D; 2 of 6869 endpoints miss, by 0.002389 ns in all
    fail hold/shift/FF: -0.00589 ns (at least 0), scan_in[1] to u_slice_0/scan_in[1]; 1 of 3495 endpoints miss, by 0.00589 ns in all

  The shift-mode hold of ``scan_in[1]`` into slice 0 held +0.5 ps on
  rebuild 6. Its capture side lies inside the slice, so the third round's
  capture-side plan cannot reach it, and only the path's own cells in the
  top can be slowed. In that run's ``timing/shift/FF/hold.rpt`` the port's
  delay counts from a ring register's clock pin at 439.1 ps (the shift
  mode's reference); the data passes one port buffer (``input1106``, LVT)
  and reaches ``u_slice_0/scan_in[1]`` at 462.3 ps, while slice 0's clock
  pin sees its edge at 347.1 ps and the slice's timing model asks 113.1 ps
  of hold after it, plus 8 ps of uncertainty (468.2 ps required).

At 10:25 UTC the flat run of the first round was running; the later
rounds would not finish before the working session ended.

The flat run of that round stopped at its input check ("parasitics of
another layout"): the development runs named their databases by absolute
paths outside the checkout, and sign-off then records no hash of them, so
the check could not match the parasitics to the layout. The release chain
names them inside the checkout and is not affected. The development chain
was started again with paths inside the checkout
(``build/signoff/dev7.*_t``, ``build/signoff/dev7.slice_par``).

The chain inputs' hold: the flow against shift sign-off
--------------------------------------------------------

An OpenSTA session on the development top's first-round database, with
sign-off's FF parasitics and libraries and the top's SDC with the scan
enable free (as the flow reads it), read these hold slacks at the chain
inputs into the slices, against sign-off's shift mode at FF
(``dev7.eco_timing``):

====================  ===========  ============
Path                  Flow's SDC   Shift, FF
====================  ===========  ============
scan_in[1] → slice 0  +15.0 ps     −5.9 ps
scan_in[0] → slice 0  +34.5 ps     +13.6 ps
====================  ===========  ============

The flow times the chain inputs against ``clk_fuse`` from the PLL, with
its reference a fusion register 112.9 ps after slice 0's clock pin. Shift
mode times them against ``scan_clk``, which reaches both trees through
the clock muxes; its reference is a ring register 92.0 ps after slice 0's
clock pin, and no common clock path between that reference and the slice
is credited. The flow's view is 21 ps better on both paths, and its hold
margin (10 ps) does not cover that. Rebuild 6 held +0.5 ps there by
chance.

The top's SDC now gives the chain inputs a minimum input delay of -25 ps
in place of 0 (commit 628c857), so that the flow's hold repair leaves them
room for shift mode. In func sign-off the chain inputs are held at 0 by
case analysis, so sign-off's func timing does not change; the same session
with the new SDC reads -10.0 ps at ``scan_in[1]`` and +9.5 ps at
``scan_in[0]``, which the flow's repair then mends.

Development top: the second and third rounds
--------------------------------------------

The development chain (10:47 to 11:53 UTC; the rounds with ``make
top-eco2`` and ``make top-eco3`` on ``build/top7``, with ``-o`` on the
first round's stamp, since the top's SDC had changed since that round)
gave, round by round, sign-off's slack item (partial runs
``build/signoff/dev7.eco_t``, ``dev7.eco2_t``, ``dev7.eco3_t``) and flat
timing against the slice budgets (``build/dev7_flat_eco*``):

=====  =====  ====================  ==================  =======================  ===================
Round  Swaps  Sign-off hold misses  Flat setup / hold   Budgets SS / FF (pins)   ``clk_out_east`` D
=====  =====  ====================  ==================  =======================  ===================
1      6      func FF -1.3 ps;      +4.9 / -1.3 ps      +4.3 / -6.3 ps (494)     379.7 ps at SS
              shift FF -5.9 ps
2      4      shift FF -1.1 ps      +4.1 / +0.0 ps      -0.5 / -2.5 ps (238)     377.3 ps at SS
3      264    shift FF -2.7 ps      +4.9 / +0.0 ps      +4.3 / -5.0 ps (396)     379.2 ps at SS
=====  =====  ====================  ==================  =======================  ===================

* The func hold misses at ``u_addr_gen/a1_col_base[3]`` and ``[5]`` close
  in the second round: with the first round's swap in place the worst
  path there runs through another OR4 (``_09991_``, ``_09885_``), which the
  second round slows from SLVT to RVT (+0.4 and +0.5 ps after).
* The shift miss at ``scan_in[1]`` stays: the second round slows the port
  buffer ``input1106`` to RVT (-1.1 ps), and the third round's lane trim
  of slice 0's clock takes it back to -2.7 ps. The third round's plan
  found no capture-side swap, as the capture side is inside the slice.
  This development top was built before the SDC change above.
* Flat timing holds setup (+4.1 to +4.9 ps at SS) and, from the second
  round, hold at FF (worst +0.0 ps, inside the top); the slices' own budgets do not hold at FF. After the
  third round, slices 0, 3, 5 and 7 miss their lane budgets at FF (up to
  -5.0 ps at ``u_slice_7/hist_data[48]``), while the same lanes keep 6.3
  to 64 ps of their budgets at SS:

  =====  =========================  ==========================
  Slice  Round 1, SS / FF (hist)    Round 3, SS / FF (hist)
  =====  =========================  ==========================
  0      +6.3 / -0.9 ps             +6.3 / -1.5 ps
  3      +30.4 / -1.8 ps            +26.3 / -0.5 ps
  5      +23.9 / -4.8 ps            +19.7 / -4.0 ps
  7      +10.8 / -6.0 ps            +9.6 / -5.0 ps
  =====  =========================  ==========================

  The window of each lane is open (its SS and FF margins sum above zero);
  the slices' clocks sit late within it. Against the tree stage's own
  reading of the same slices (slice 7: +4.5 ps at SS and +1.1 ps at FF;
  slice 5: +15.9 and +2.4 ps; slice 3: +11.6 and +12.6 ps), the routed
  first round reads 2 to 19 ps more at SS and 7 to 14 ps less at FF on
  these four slices, and slices 1, 2 and 6 moved the other way at FF
  (+0.1 to +4.9 ps). No single correction of the tree stage's reading
  fits all eight slices.
* The swap rounds cannot move a slice's clock far: a threshold swap on a
  clock buffer or a port buffer moves SS by several ps for each ps at FF,
  and the second round, which took slice 5 from +23.9/-4.8 to +3.4/-0.4
  ps, shrank its window from 19.1 to 3.0 ps. The third round's prediction
  for slice 7 (-2.0 ps) read 3 ps better than its flat run (-5.0 ps).
* The east forwarded clock's lead D at SS stays 0.8 to 2.7 ps under the
  interface specification's 380 ps. On rebuild 6 it read 395.8 to 402.0
  ps. The slice's insertion delay at SS is 12.6 ps shorter on the clean
  build's slice (242.9 against 255.5 ps), which brings the slices' output
  registers, and with them D, earlier against the pin.

Release build at 628c857
------------------------

The clean build of 1997cb1 (``/work/release5``) had been stopped in the
top's detailed route when the working session ended. Its checkout was
moved to 628c857, whose only change is the top's SDC (the chain inputs'
hold, above); every stage is stamped by the content of its inputs, so the
slice's stages and views stand as that build made them, and the top's
stages run again from synthesis, since the top's synthesis reads the SDC:

* ``make top-place``: 10:46 to 10:51 UTC; ``make top-final`` then runs the
  tree stage (to 11:12), global route (to 11:17) and detailed route.
* Tree stage: 1,564 hold buffers (1,563 on the development top); in shift
  mode the ring registers stand 17.3 ps ahead of the fusion registers at
  SS after 21 delay buffers, as on the development top.
* Global route: worst setup +0.11 ps and hold +7.12 ps on its parasitics,
  229 hold buffers, as on the development top.
* Detailed route (8 threads), 11:17 to 14:35 UTC (3 h 17 min): one
  violation stood from the 21st pass to the 32nd, and the 33rd ended with
  0; 218,724 um of wire. The route mend step found nothing to mend.
* Final report on the flow's single extraction (14:43 UTC): setup worst
  +25.7 ps and TNS 0, hold worst -4.7 ps and TNS -25.6 ps, which the swap
  rounds repair on sign-off's extraction; 159,943 um2 of placed area, 81%.
* ``make signoff`` started at 14:56 UTC at 7e5f68e. The unit and cross
  checks passed, and the slice's sign-off run gave ``SIGNOFF PASS
  cvf_slice: 29 passed`` again (``build/signoff/cvf_slice.full``). The
  top's stages up to the final report were stamped and stood.
* First swap round on sign-off's base parasitics: 7 swaps (an output
  buffer and cells ahead of ``u_addr_gen/a1_col_base[*]``). Its partial
  sign-off run (``build/signoff/cvf_top.eco_timing``)::

    fail hold/func/FF: -0.001976 ns (at least 0), u_frame_ctrl/shift[107]$_DFF_P_/QN to u_addr_gen/a1_col_base[3]$_DFF_P_/D; 3 of 6869 endpoints miss, by 0.004087 ns in all
    figures: period_ns=16 setup_slack_ns=0.025723 hold_slack_ns=-0.001976

  Shift mode has no miss: ``scan_in[1]`` into slice 0 holds +5.6 ps at FF
  (-5.9 ps on the development top before the SDC change), ``scan_in[0]``
  +13.8 ps; the worst shift hold is +0.4 ps inside the top.
* Flat run of that round (``build/flat_eco``): budgets at SS pass (worst
  +4.1 ps); at FF 494 pins fail (worst -6.3 ps at
  ``u_slice_7/cur_data[47]``) and three top hold endpoints read -2.0 ps;
  east's lead D reads 379.8 ps at SS (FAIL, range 380 to 410), west's
  414.3 ps. The same figures as the development top's first round.
* Then ``make top-eco2`` ran the first round again, as a repair round on
  the flow's single extraction: a later round's make hashes the first
  round's inputs again, and the chain passed that make none of the first
  round's variables (``TOP_ECO_SWAPS_ONLY``, ``TOP_ECO_SPEF_DIR``), so the
  stamp read new inputs. It deleted the first round's results and was in
  a detailed route with 1,569 violations at 70% when it was stopped
  (16:08 UTC). The chain now passes every earlier round's variables to
  each later round's make (d0b3939); ``make signoff`` started again at
  16:09 UTC at d0b3939 and runs the first round again as a swap round.
* The checkout moved on to ff31aab (the forwarded clocks' trim in the swap
  rounds) and to the records after it while the route ran; those commits
  change no input of the stages before the ECO.

Where the slices' clocks move between the stages
------------------------------------------------

Each slice's clock pin against the mean clock arrival at the top's
registers (``clk_fuse``, each arrival midway between early and late, as
the constraints' helper takes it), on the development top, read three
ways: the tree stage's database with placement parasitics and M5 for the
clock wires (as the tree stage reads it; one session a corner), the
global route database with global route's parasitics (a session with
both corners, after a fresh ``global_route``), and the routed base
database with sign-off's extraction (one session a corner). Sign-off's
libraries in each; in ps:

=====  ========  ========  ========  ========  ========  ========
Slice  Tree SS   GRT SS    Routed    Tree FF   GRT FF    Routed
                           SS                            FF
=====  ========  ========  ========  ========  ========  ========
0      -269.4    -279.1    -257.1    -151.2    -158.6    -143.0
1      -266.4    -271.9    -274.9    -151.5    -156.1    -160.7
2      -256.1    -264.1    -263.7    -149.4    -157.3    -158.1
3      -262.3    -248.7    -245.3    -157.6    -147.0    -146.3
4      -258.2    -245.8    -242.9    -157.3    -148.3    -147.8
5      -258.0    -257.6    -251.3    -147.4    -146.0    -142.9
6      -261.1    -258.9    -258.9    -150.6    -147.6    -149.8
7      -269.5    -272.6    -264.1    -146.1    -147.0    -141.7
=====  ========  ========  ========  ========  ========  ========

A later slice (a smaller negative figure) gains budget at SS and loses it
at FF. From the tree stage to the routed layout the slices moved by -9.2
to +11.3 ps at FF; from global route, slices 1 to 6 moved by -4.6 to +3.1
ps at FF, and slices 0 and 7 by +15.6 and +5.3 ps. Global route's
parasitics place slices 1 to 6 within a few ps of the routed layout; the
tree stage, which sets each slice's delay buffers, does not. Slices 0 and
7 come later after detailed routing than either estimate shows. These
sessions were run by hand (scratch scripts, not committed); the figures
are for the next change to the balance, which is not made yet.

The forwarded clocks' lead in the swap rounds
---------------------------------------------

The second and third swap rounds now also centre each forwarded clock's
lead D in its range (``flow/top/eco_forwarded_clocks.tcl``, sourced by the
clock trim). From the flat run of the round's base database they read D
at SS and FF with its range, try the wrapper's two BUFx12f at each
threshold, move D by the session's change in the pin's arrival, and keep
the threshold that leaves D furthest inside its range at the worse
corner. A missing or unreadable figure stops the round (FLW 988); in
``tclsh`` the reader failed on a missing summary, on a summary without one
port's FF figure and on a figure whose lead was not a number, and read the
development top's figures.

Tried on the development top's third round again (``make top-eco3`` with
``-o`` on the first two rounds' stamps, 12:18 to 12:30 UTC), against the
second round's flat run:

* The session: west's pin -11.9 ps at SS and -4.0 ps at FF, east's -13.0
  and -4.5 ps, both clocks' buffers from LVT to SLVT; RVT would have left
  both outside their ranges.
* Partial sign-off run (``dev7.eco3b_t``): the same slack as before it
  (setup +24.7 ps; the one miss is the shift hold at ``scan_in[1]``,
  -2.7 ps, which the SDC change above addresses on the release's top).
* Flat run at SS, TT and FF (``build/dev7_flat_eco3b``), D against the
  interface specification:

  ================  ========  ========  ========
  Port              SS        TT        FF
  ================  ========  ========  ========
  ``clk_out_west``  425.6 ps  321.9 ps  263.0 ps
  ``clk_out_east``  392.1 ps  287.2 ps  226.3 ps
  ================  ========  ========  ========

  All six pass (379.2 ps at SS on east before). The lane budgets at FF
  still fail as above (386 pins, worst -5.0 ps at
  ``u_slice_7/hist_data[48]``); SS passes.

Continuous integration on 628c857 from a fresh clone with an empty home
folder: ``ci: 7 passed, 0 failed`` (11:56 to 12:15 UTC).

The slices' clock legs at the two ends of the flow
--------------------------------------------------

Walked back from each slice's clock pin to the clock mux on the
development top (global route's parasitics against sign-off's extraction
of the routed base database, FF), the delays agree within about 2 ps
except on the legs' last nets, from a leg buffer in a channel across a
slice to the first delay buffer at the slice's pin:

=====  ========================  =============  ==============  =============
Slice  Net                       Routed length  Global route    Sign-off
=====  ========================  =============  ==============  =============
0      ``cvf_leg_0_net2321``     73.3 um        6.5 ps          15.3 ps
7      ``cvf_leg_1_net2322``     122.0 um       6.7 ps          11.5 ps
=====  ========================  =============  ==============  =============

Slice 0's leg runs 70.7 of its 73.3 um on M7, and sign-off's extraction
gives it 1,102 ohm and 19.2 fF, where the flow's M7 values (12.5 ohm and
0.147 fF a micron) give about 0.91 kohm and 10.8 fF: 1.8 times the
capacitance, from what lies beside it. Slice 7's leg (70.9 um on M7, 27.6
on M6, 21.8 on M4) reads 1,909 ohm and 12.3 fF, about 1.15 times the
flow's resistance and 0.6 times its capacitance. No single correction of
a layer's parasitics fits both, so neither the tree stage (placement
parasitics, M5 for every clock wire) nor global route can place these
slices as the routed layout does; a balance of the slices on sign-off's
extraction of the routed layout can. That is the next change for the
lane budgets at FF, and it is not made yet.

A routed ECO that changes a slice's delay buffers was tried on the
development top's third round (a scratch script through the flow's
``run`` target, 12:56 to 13:21 UTC): slice 7 lost the buffer at its pin
and slice 3 gained one, five nets changed. The detailed route worked
over the whole die (575 violations at 60% of its first pass, 24 min) and
stopped with DRT-1231 on an untouched scan enable pin
(``u_addr_gen/a4_drow[15]$_DFF_P_/SE``). Moving a slice's clock after
routing by buffers therefore meets the same routing trouble as the hold
buffer rounds, and stays open.

Shift mode in flat timing, development top
------------------------------------------

``make flat-timing FLAT_SESSIONS="shift:SS shift:FF"`` on the development
top's third round with the forwarded clocks' trim (``build/dev7_flat_eco3b_shift``)::

  FIGURE flat_timing mode=shift corner=SS setup_wns_ps=7238.3 setup_tns_ps=0.0 setup_wns_slice_ps=9113.4 setup_wns_across_ps=7238.3 setup_wns_top_ps=7571.6 result=PASS
  FIGURE flat_timing mode=shift corner=FF hold_wns_ps=0.3 hold_tns_ps=0.0 hold_wns_slice_ps=6.1 hold_wns_across_ps=10.5 hold_wns_top_ps=0.3 result=PASS

Flat, the paths across the slices' edge hold +10.5 ps at FF in shift,
where sign-off, which times the slice by its Liberty model, reads -2.7 ps
at ``scan_in[1]`` into slice 0 on the same database.

Release build at d0b3939
------------------------

``make signoff`` from 16:09 UTC in the same folder (``/work/release5`` at
d0b3939):

* The unit and cross checks passed; the slice's sign-off run gave
  ``SIGNOFF PASS cvf_slice: 29 passed`` again.
* First swap round again, as a swap round: 7 swaps, the same partial
  sign-off figures as at 14:56 (func hold at FF -2.0 ps at
  ``a1_col_base[3]``, shift with no miss).
* Second swap round: 477 swaps, among them both forwarded clocks' buffers
  from LVT to SLVT (east's D 7.1 ps inside its range by the session's
  reckoning, west's 13.6 ps). Its partial sign-off run
  (``build/signoff/cvf_top.eco2_timing``)::

    fail hold/func/FF: -0.000365 ns (at least 0), hist_valid to u_refill_seq/hist_take$_SDFF_PP0_/D; 3 of 6869 endpoints miss, by 0.000794 ns in all
    figures: period_ns=16 setup_slack_ns=0.025782 hold_slack_ns=-0.000365

* Its flat run (``build/flat_eco2``): setup +4.1 ps at SS, top hold -0.4
  ps at FF; budgets -0.6 ps at SS and -2.5 ps at FF; D at SS 423.8 ps
  (west) and 390.3 ps (east), at FF 262.5 and 225.8 ps, all inside their
  ranges.
* The third round started at 16:57 UTC; its make ran neither earlier
  round again.
* Third swap round (16:57 to about 17:05 UTC): 1 swap; its plan found no
  capture-side swap (it plans for the other modes' misses only), the
  forwarded clocks' buffers stayed SLVT, and ``a1_col_base[3]`` and
  ``[5]`` stayed at -0.3 and -0.2 ps in its session, with no slower cell
  left on their paths.
* The top's whole sign-off run (``build/signoff/cvf_top.full``, from
  about 17:05 UTC) read, by 17:23 UTC: ``routing``, ``lvs``, ``corners``,
  ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``macros``,
  ``rtl`` and ``mutants`` pass; ``ir`` open on its tool row; ``slack``
  fails on func hold at FF alone::

    fail hold/func/FF: -0.000365 ns (at least 0), hist_valid to u_refill_seq/hist_take$_SDFF_PP0_/D; 3 of 6869 endpoints miss, by 0.000794 ns in all

  So this release top is not signed off: three func hold endpoints miss
  by 0.4 ps or less, which the third round could not reach, since its
  capture-side plan covers only the other modes' misses. The run was
  still going when this record was written.

  The machine was replaced before the next working session, and the
  build folder with it, so the rest of that run (its DRC, and the own
  checks and views after it) was never seen.

Release build at 90115aa
------------------------

A fresh clone at ``/work/release6`` whose ``build`` is a link to an empty
folder. ``make signoff-slice`` started at 01:07 UTC on 2026-12-28 on
58a12bc, since the slice's RTL and flow do not change with the top's
faults, and was stopped at 01:17 UTC in the slice's tree stage, once the
top's RTL (c62eb5d) and constraints (90115aa) had landed. ``make
signoff`` then started at 01:17 UTC at 90115aa. Commits 58db5c3 to
aad061d were pulled into the clone while it ran: 58db5c3 changes
``flow/common/hold_reports.tcl``, an input of the slice's routed ECO, and
was pulled before that stage began; the others change the testbench,
documents and records.

* The unit and four-state checks passed; the slice's synthesis,
  floorplan and placement stages came from the first start (their stamps
  hold), and its tree stage ran again.
* Slice: global route by 02:00 UTC, detailed route by 02:52, the routed
  ECO's first round stopped on DRT-1231 as on the earlier clean builds and
  went on after the pin access repair; its partial run failed
  ``output_hold/func/FF`` (-2.9 ps at ``fused_data[9]``, 3 endpoints), and
  the round of swaps against it followed. The slice's sign-off run
  (``build/signoff/cvf_slice.full``, to 04:20 UTC) gives the same figures
  as the clean build of 1997cb1::

    SIGNOFF PASS cvf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=4486 ... power_mw=53.252 period_ns=0.941 setup_slack_ns=0.000556 hold_slack_ns=0.004536

  The views give the slice's mean insertion delay as 242.9 ps at SS,
  183.9 ps at TT and 150.6 ps at FF.
* Top, from 04:20 UTC: synthesis, floorplan and placement, then the tree
  stage with the new constraints. The flow's references for the port
  groups (one register for both corners)::

    Port reference of the west ports at slow: the constraints take u_frame_ctrl/rot[158]$_DFF_P_/CLK, -13.2 ps from the group's mean
    Port reference of the west ports at fast: the constraints take u_frame_ctrl/rot[158]$_DFF_P_/CLK, -1.6 ps from the group's mean
    Port reference of the east ports at slow: the constraints take u_frame_ctrl/rot[166]$_DFF_P_/CLK, -12.1 ps from the group's mean
    Port reference of the east ports at fast: the constraints take u_frame_ctrl/rot[166]$_DFF_P_/CLK, -0.9 ps from the group's mean

  The balance left slices 2 and 5 at their least one delay buffer with
  their current lanes short at FF, with room to spare at SS::

    Slice u_slice_2 balanced: 1 delay buffers, model setup 106.5 ps at slow, hold 8.4 ps at fast; budgets 42.8 ps at slow (u_slice_2/fused_data[7]), -14.8 ps at fast (u_slice_2/cur_data[47])
    Slice u_slice_5 balanced: 1 delay buffers, model setup 85.4 ps at slow, hold 19.2 ps at fast; budgets 44.6 ps at slow (u_slice_5/hist_data[37]), -4.5 ps at fast (u_slice_5/cur_data[44])

  As built, before the balance, the slices' FF budgets spread from -26.3
  ps (slice 7) to +29.5 ps (slice 6), so the tree clocks them up to about
  50 ps apart against the west ports' mean, and a slice that is late can
  not be moved earlier than its one buffer. The tree stage's report read
  setup +1.12 ps and hold +8.05 ps, and global route setup +1.23 ps and
  hold -2.89 ps on its parasitics.
* The run was stopped at 05:15 UTC in the top's detailed route, to take
  the lane pads of the tree stage (8a0c82e, below) and 14 threads for the
  top's backend. The top's stages were then started by hand in the same
  folder, as the chain starts them (``make top-place``, then ``make
  top-final top-check-floorplan top-check-bumps``), from 05:16 UTC; the
  top's placement ran again because its stage hashes ``top.mk``. The
  tree stage gave the trial's lines below (256 and 128 pads), and global
  route (to 05:36 UTC) the trial's figures: 0 overflow, 253,472 um, setup
  +1.22 ps, hold +6.99 ps.
* Detailed route, 05:37 to 07:06 UTC (1 h 29 min on 14 threads): 9,901
  violations after the first pass, 59 after the fifth, a cluster of about
  37 in the band beside the PLL (``u_refill_seq`` nets against the grid
  and the PLL's halo) for several passes, then 0; 218,208 um. The mend
  stage found nothing to route again.
* Final stage to 07:15 UTC. On the flow's single extraction: setup +38.86
  ps; hold -15.20 ps at ``cur_valid`` into ``line_valid[0]``, a top
  register on the west ports, whose input delays now count from the west
  group's mean rather than the top registers'. ``top-check-floorplan`` and
  ``top-check-bumps`` pass.
* ``make signoff`` started again at 07:25 UTC in the same folder, to run
  the sign-off chain over the stamped stages; it reruns the slice's
  sign-off run first, which gave ``SIGNOFF PASS cvf_slice: 29 passed``
  again.
* First swap round on sign-off's parasitics: 18 threshold swaps, no cell
  moved and no wire changed; hold at ``u_refill_seq/hist_ready`` and
  ``cur_ready`` 2.0 and 3.4 ps in its session, 6.8 and 5.8 ps after the
  swaps. Its partial sign-off run (``build/signoff/cvf_top.eco_timing``,
  to about 08:20 UTC) holds every hold item and fails setup at SS on the
  west inputs, which now count from the west group's mean::

    fail setup/func/SS: -0.022712 ns (at least 0), cur_valid to u_refill_seq/cur_ready$_SDFF_PP0_/D; 2 of 7381 endpoints miss, by 0.02542 ns in all
    figures: period_ns=16 setup_slack_ns=-0.022712 hold_slack_ns=0.001193

  The chain went on to the first round's flat run and the second round,
  which mends setup misses by swaps too; they were running when this
  record was written.

Lane pads at the tree stage, tried on the release build's placement
-------------------------------------------------------------------

A copy of the release build's top up to placement (``build/top8``), run
through ``make top-cts`` and ``make top-grt`` with the flow of 8a0c82e.
The balance and trim gave the same lines as the release build; the pads
then followed::

    Slice u_slice_2 padded (256 lane pads kept, 0 taken out): 1 delay buffers, model setup 49.5 ps at slow, hold 31.2 ps at fast; budgets 8.6 ps at slow (u_slice_2/hist_data[37]), 6.9 ps at fast (u_slice_2/cur_data[47])
    Slice u_slice_5 padded (128 lane pads kept, 0 taken out): 1 delay buffers, model setup 56.3 ps at slow, hold 30.8 ps at fast; budgets 14.4 ps at slow (u_slice_5/hist_data[37]), 6.6 ps at fast (u_slice_5/cur_data[41])

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree stage, flow's reading
     - Without pads
     - With pads
   * - Worst lane budget at FF
     - -14.8 ps (slice 2)
     - +5.8 ps (slice 3)
   * - Worst lane budget at SS
     - +12.9 ps (slice 6)
     - +8.6 ps (slice 2)
   * - Setup, hold (tree stage report)
     - +1.12, +8.05 ps
     - +1.12, +8.05 ps
   * - Global route: overflow, setup, hold
     - 0, +1.23, -2.89 ps
     - 0, +1.22, +6.99 ps

These are the flow's two-corner readings on estimated and global route
parasitics; flat timing on the routed top decides.
