Top clock tree and routing
==========================

``cvf_top`` was taken from its repaired placement through the clock tree,
setup repair at the slow corner and hold repair at the fast corner, and
into global routing. It did not reach detailed routing, so there is no
routed database, GDS or sign-off run of the top yet. The slices are read
as the abstract and the three timing models that ``make top-views`` writes
from the routed slice (``6_final.odb``), and the PLL through its own views.
Every figure here rests on those models and on estimated wires, and is an
estimate. OpenROAD-flow-scripts ran with 8 threads.

You run the stages with:

.. code-block:: text

   make top-place                  (when its inputs change)
   make top-cts top-grt top-route top-final
   make top-congestion-picture     (writes runs/top_route.png)
   make top-route-picture          (the routed picture, once a GDS exists)

The stages after placement read ``flow/top/backend.mk``, which includes
``config.mk`` and adds the two corners with the slice and PLL views of
each, the clock tree hooks (``pre_cts.tcl``, ``post_cts.tcl``), the repair
margins, the global route hook (``pre_global_route.tcl``), the slice GDS to
merge and the final report hook. Each stage hashes its own inputs and
starts from the placed database as it stands.

Results
-------

Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at the worse of
slow and fast, in ps, from the hooks' own reports on placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Tree, run 3 (run 9 placement)
     - Tree, run 4 (run 10 placement)
     - Global route on run 4
   * - Setup WNS before repair
     - -335.0
     - -433.9
     - 
   * - Setup WNS / TNS after repair
     - -167.5 / -61,764
     - -218.8 / -79,639
     - not reached
   * - Failing setup endpoints after repair
     - 673
     - 1,015
     - 
   * - Hold worst slack before / after repair
     - -148.3 / +9.8
     - -101.6 / +10.0
     - 
   * - Hold buffers added
     - 1,924
     - 1,859
     - 
   * - Delay buffers from the tree's balancing
     - 37 (clk_fuse), 48 (ring_clk)
     - 37, 48
     - 
   * - Design area with macros (um2)
     - 159,570
     - 159,660
     - 
   * - Overflow (cells over capacity / total)
     - 
     - 
     - 1,430 / 3,234 after 25 iterations, not converging
   * - Run time
     - 1 min 36 s
     - 1 min 47 s
     - stopped after 25 min

The placement of run 10 (same netlist, mirrored slices 24 nm lower) had a
design area of 159,472 um2 and a repaired setup slack of -204.6 ps.

Clock tree
----------

The stock tree builder stopped in its latency balancing on tree run 1::

   [INFO CTS-0033] Balancing latency for clock clk_fuse
   Signal 11 received
    2# odb::dbBTerm::getBBox() in /usr/local/bin/openroad.bin
    3# cts::LatencyBalancer::balanceLatencies(int) in /usr/local/bin/openroad.bin

The balancer takes the location of the clock's root from a port, and
``clk_fuse`` starts on ``u_pll/CLK_OUT``. Turning the balancing off
(``-no_insertion_delay``, run 2) built a tree with 382 ps of setup skew,
because the gated branches and the slices were left where they fell, and its
repair was stopped at -127 ps after 1,000 iterations. ``pre_cts.tcl`` now
creates ``clk_fuse`` on the output of the clock mux for the tree builder
alone, and ``post_cts.tcl`` reads the constraints again, which put it back
on the PLL. In run 3 the balancer ran and inserted 37 delay buffers on
``clk_fuse`` and 48 on ``ring_clk``. Adding ``-balance_levels`` gave the
same tree and slacks to the picosecond, and the tool reports the option as
obsolete (``CTS-0132``). Run 4 was made with it, and ``backend.mk`` now
leaves it out.

The balanced tree is long and uneven. On run 4 the top's registers see
384 to 625 ps of network latency at the slow corner, and the earliest
slice clock pin (``u_slice_3/clk``) 218 ps, to which the slice models add
175 to 263 ps inside. On run 3 the mean arrival at the top's registers,
from which the port budgets count, was 599 ps at the slow corner, and the
slices' clock pins were at 322 to 367 ps. Every port that feeds a slice
directly loses that difference and the 5% derate on both sides of it
(run 3, after repair)::

                          0.00    0.00   clock clk_fuse (rise edge)
                        564.35  564.35   clock network delay (propagated)
                        500.00 1064.35 v input external delay
     1    2.04   18.18    4.38 1068.73 v hist_data[205] (in)
     1    1.70    8.73   18.08 1086.80 v input649/Y (BUFx6f_ASAP7_75t_SL)
                  8.74    0.25 1087.05 v u_slice_3/hist_data[13] (cvf_slice)
                               1087.05   data arrival time

                        941.00  941.00   clock clk_fuse (rise edge)
                        243.71 1184.71   clock network delay (propagated)
                        -30.00 1154.71   clock uncertainty
                          0.00 1154.71   clock reconvergence pessimism
                               1154.71 ^ u_slice_3/clk (cvf_slice)
                       -235.16  919.55   library setup time
                               -167.50   slack (VIOLATED)

The failing setup endpoints after repair on tree run 3, read again from its
database and grouped, were these (998 in all, of which repair itself
counted 673 in its own groups):

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - Endpoints
     - Count
     - Worst (ps)
     - Cause
   * - ``u_slice_*/hist_data``
     - 512
     - -177.8
     - port budget against the slices' early clock
   * - ``u_slice_*/cur_data``
     - 191
     - -34.8
     - same
   * - ring node clock gate SE pins from ``scan_en``
     - 104
     - -206.7
     - ``scan_en`` is a ``clk_fuse`` input and meets the 941 ps crossing
       bound into ``ring_clk``, counted from a 600 ps reference
   * - address generator registers
     - about 150
     - -202.2
     - skew between gated and free branches of the tree
   * - ``u_slice_*/scan_en``, ``scan_in``, ``rst``
     - 18
     - -175.4
     - long static nets, counted from the late reference

Hold repair closed hold at both corners (+9.8 and +10.0 ps, margin 10 ps)
with 1,924 and 1,859 buffers. Setup repair moved little: the misses sit
in the clock and the port references, not in the logic.

Global route
------------

The first global route stopped in pin access::

   [ERROR DRT-0073] No access point for u_pll/FB_DIV[6] (cvf_pll).
   [ERROR DRT-0073] No access point for u_slice_1/cur_data[0] (cvf_slice).
   [ERROR DRT-0073] No access point for u_slice_2/cur_data[0] (cvf_slice).
   [ERROR DRT-0073] No access point for u_slice_3/cur_data[0] (cvf_slice).
   [ERROR DRT-0073] No access point for u_slice_0/cur_data[0] (cvf_slice).

The slice's M4 pins sit a quarter pitch above the 0.048 um grid, and the
mirrored slices put them a quarter pitch below it, off the top's tracks.
Placing the mirrored slices half a pitch lower (a band of 52.632 um) let
pin access reach every slice pin in a trial session. That change is not
kept in ``floorplan.tcl``: the placement on it (run 10 below) lost 183 ps
against run 9, and with routing not converging the committed floorplan
stays the one that meets the placement target. The next routing run needs
the half-pitch offset and a placement that holds on it. The PLL's failure follows its first connected pin: with
``FB_DIV[6]`` disconnected, ``FB_DIV[5]`` failed in its place, and moving
the PLL or removing its M7 obstructions along the pin edge changed
nothing. Pin access finds
every PLL pin once M8 is a routing layer, so ``pre_global_route.tcl``
opens M8 to the router under a routing blockage over the whole die, which
leaves M8 with no routing resources (``M8 Horizontal 0 0``).

The offset floorplan was placed again (run 10 of the placement) and repaired
to -204.6 ps at ``u_refill_seq/cur_ready`` instead of -21.9 ps on run 9,
a path of 16 cells from ``u_addr_gen/pos_row`` whose repair stopped at
42 endpoints.

The second global route passed pin access and then did not converge.
Overflow went from 3,780 (iteration 10) to 8,174 (iteration 20) and
3,234 (iteration 25, 1,430 cells over capacity), and the router then began
to drop the non-default rules of clock nets one at a time, each followed by
another 30 iterations::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_fuse_root_regs

It was stopped 25 minutes in, in the sixth iteration of that second round,
so there is no ``5_1_grt.odb``. Almost all the overflow is horizontal, in
three places (``runs/top_route.png``, overflow in red over the slices in
blue, the PLL and its halo in red and orange):

.. image:: top_route.png
   :alt: Overflow of the global route at iteration 25, along the PLL halo,
         over the north east corner of slice 4 and along the west edges of
         slices 1 to 4

* Along the east and west sides of the PLL halo (1,892 of the 3,234 in the
  band, 1,210 of them at x 166 to 172 um, y 304 to 306 um).
  The halo takes 42 of the band's 52.6 um, so east-west wires in the band
  have two corridors of 5.3 um on M2, M4 and M6, because M7 above the halo
  runs north-south only.
* Over the north east corner of slice 4 (about 1,050). The 2 um strip
  beside that slice holds, besides its 65 output and 84 hold buffers, 51
  sideband registers (``line_sideband``), 18 address generator and refill
  sequencer cells and 5 clock leaf buffers. The slice abstract blocks M1 to M6, so their wires to the band
  find no horizontal capacity over the slice.
* Along the west edges of slices 1 to 4 (about 90), for the same reason.

Detailed routing was not started, because global route neither ended
without overflow nor came near timing.

Clock tree and global route on the widened die
----------------------------------------------

The top was placed again on the widened die with its own scan chains (run
record *Top placement*, runs 13 and 14) and on slice models that carry the
slice's clock insertion. Three trees followed, each with setup repair at
the slow corner and hold repair at the fast one in ``post_cts.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Figure (ps)
     - Tree 5 (placement 13)
     - Tree 6 (placement 14)
     - Tree 7 (placement 14)
   * - Change
     - scan_en free with 50 ps outside
     - scan_en timed for hold only in the flow
     - scan_out given 200 ps outside
   * - Setup WNS before / after repair
     - -593.9 / -526.7
     - -67.3 / -38.8
     - -67.3 / +0.1
   * - Setup TNS after repair
     - -463,664
     - -43.5
     - 0
   * - Hold worst after repair
     - +5.7
     - +9.1
     - +9.1

On tree 5 every miss but a few came from ``scan_en``: free in the flow, it
reached every top flop, clock gate and slice through a buffer tree of about
700 ps, and its paths into the ring's clock gates met the 941 ps crossing
bound counted from the fusion tree's latency (-526.7 ps). Repair spent
itself there. In sign-off's func mode ``scan_en`` is held low, so the flow
now times only its hold paths. A session with ``scan_en`` held low on tree 5
showed the rest: -104.2 ps in the address generator (a gated branch clocked
100 ps before its launching register), scan_in ports into ring flops
(-93.8 ps, fixed by the new chain order), and ``scan_out[15]``.

Tree 7 is the tree that the routing starts from. The balancer inserted 79
delay buffers on ``clk_fuse``, and hold repair 1,891 buffers (956
endpoints). The slices' clock pins sit at 216 ps and the top's registers
up to 681 ps, against the model's insertion of 235 to 330 ps inside the
slice. Setup after repair is +0.1 ps at ``u_addr_gen/a1_ty_low[18]`` and
no endpoint fails.

Global route (run 3, on tree 7) ended without overflow after three extra
iterations, in 25 seconds, against 3,234 after 25 iterations before the
die grew::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1052891         69235            6.58%             0 /  0 /  0
   M4             1015704         37457            3.69%             0 /  0 /  0
   M6              695296         17607            2.53%             0 /  0 /  0
   M7             1860947        146335            7.86%             0 /  0 /  0
   Total          6894160        375731            5.45%             0 /  0 /  0

Pin access found every slice and PLL pin. Repair on global-route
parasitics then added 6 buffers for slew, and left setup at -23.7 ps on
``u_slice_0/hist_data[12]`` (23 endpoints, TNS -116.1 ps) with 316 more
hold buffers.

Detailed route
--------------

Route 1 ran on global route 3 with 8 threads. The router's first pass left
8,699 violations (eolKeepOut, shorts and spacing on M2 and M3 mostly),
1,937 after the second and 24 at the end, all M7 spacing::

   [INFO DRT-0199]   Number of violations = 24.
   Viol/Layer          M7
   Metal Spacing       24

It took 1 h 40 min beside other runs, and peaked at 15.7 GB. Its database
did not survive. While it ran, the placed picture target found the
placement's inputs changed (the SDC with the new scan_out budget is an input
of synthesis) and made the placement again; the final stage then found the
tree's inputs changed and rebuilt the tree and global route, which removes
every routed result. The repeated placement (14b) and tree gave the same
global route to within 0.1 ps (-23.8 ps, 23 endpoints, 318 hold buffers),
and route 2 repeats the detailed route on it.

Placement 16 to route 3
-----------------------

Both routes on global route 3 ended on 24 M7 spacing violations, a pair at
each of the PLL's twelve signal pins: the PLL abstract's M7 obstruction
stood 0.064 um beside each 0.032 um pin, and the technology's spacing table
asks 0.072 um for a shape wider than 0.032 um. The cutouts now leave
0.096 um (commit cb4d39c). The same commit brought in the proposed power
grid of *Top power grid*, with a 6 um halo on the PLL's macro grid so that
the core's M7 straps stop at the halo's edge and leave the PLL's pin
columns free. The placement was made again from the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Stage
     - Result
   * - Placement 16
     - 15,573 cells (2,767 scan flops), SLVT 17.1%, setup +0.6 ps after
       repair, floorplan check passes (no cell in the halo)
   * - Tree 9
     - setup +1.4 ps, hold +9.9 ps after repair (1,883 hold buffers), 2 min
   * - Global route 5
     - no overflow; setup -39.1 ps before and -2.7 ps after repair on its
       parasitics (worst ``u_slice_0/hist_data[13]``), hold -7.8 ps before
       and +10.0 ps after (170 buffers), 5 min
   * - Route 3
     - 9,498 violations after the first pass, 2,588, 2,264, 344 and 107
       after the next four, 32 after the eighth, 10 from the 19th to the
       30th, 3 at the end of 64 iterations; 2 h 56 min with 8 threads,
       27.2 GB at its peak

The three left by route 3 lie where the core's M7 straps stop at the halo's
edge, on broadcast trunks that cross the band beside the PLL from repair
buffers north and south of it: ``net1978`` (``bc_rd_en[2]``) and
``net1868`` (``bc_rd_addr[13]``) short to a strap's end on M7, and
``net1892`` (``bc_rd_addr[25]``) jogs on M6 inside the halo's routing
blockage, 0.29 um from its edge. The routed ECO (``make top-eco``) drops
those nets' wires and routes them again with temporary fences on M7 over
the 13 strap ends at the halo's edges.

Routed ECO
----------

``make top-eco`` (``flow/top/eco.tcl``, flow variant ``eco``) starts from
route 3's final database with its extracted SPEF at both corners and the
shift-mode constraints, with the clock gates timed as open (OpenSTA passes
no edge through a gate whose SE is held high). On route 3 it found the 906
ring flops at 240.9 ps and the 1,861 fusion flops at 446.8 ps of early
scan_clk arrival at the fast corner, and then:

#. inserts BUFx2 stages on scan_clk's input of the ring clock mux until the
   two means are within half a stage (23 stages of 9.8 ps on route 3: ring
   flops at 443.5 ps, fusion flops at 446.2 ps);
#. repairs shift-mode hold at the fast corner with a 10 ps margin (98
   buffers on route 3);
#. lifts the case values of ``test_mode`` and ``scan_en`` for one
   ``repair_design`` step (14 buffers in 11 nets on route 3);
#. legalizes the new and resized cells only, and drops the wires of every
   changed net, of the three nets at the PLL halo and of every net of a
   cell within 1 um of a changed cell;
#. routes them with fences on M7 over the 13 strap ends at the halo's
   edges, removes the fences, fills and writes ``5_route.odb`` for the
   flow's final stage and GDS.

The first try (ECO 1) stopped 7 minutes into detailed routing with DRT-1231
on ``u_addr_gen/row_y[12]$_DFFE_PP_/SE``, a pin that no edit touched; the
neighbours' nets are routed again since. The second try (ECO 2) had 7,338
violations after its first pass and 1,522 after its second when its session
ended; it left no database. The third (ECO 3), with more edits, routed clean
and is recorded in *Top routed ECO*.

Open points
-----------

* *Top sign-off run 1* is on route 3; run 2 reads ECO 3.
* Route 3's three violations at the PLL halo are fixed only in the ECO.
* The merged GDS holds the PLL as an empty cell of its LEF's name.
* M8 is a routing layer of the top under a blockage over the whole die, for
  the PLL's pin access.
