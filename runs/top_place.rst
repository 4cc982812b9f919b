Top placement
=============

``cvf_top`` was taken through synthesis, floorplan, power grid, global and
detailed placement and one round of setup repair with ``make top-place``.
The slices are read as an abstract (``write_abstract_lef
-bloat_occupied_layers``) and a slow-corner timing model
(``write_timing_model``), both written by ``make top-views`` from the slice's
placed database with estimated wires. The PLL is read through its own views.
Every figure below is an estimate from placement parasitics at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks, and the slice figures rest on
that model, not on a routed slice.

Result
------

The figures are those of run 14, the placement that the top's clock tree
and routing start from (`Runs on the widened die`_).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Target
     - Placed top, run 14
   * - Die
     - W x 2W
     - 313.536 x 627.072 um
   * - Slices
     - 0 to 3 MX, 4 to 7 R0, 6 um channels
     - as targeted
   * - Band between slices 3 and 4
     - top logic, PLL, clock root
     - 68.616 um tall
   * - Cells in the PLL halo
     - none
     - none
   * - Top cells (without taps and end caps)
     - about 16,000
     - 15,572, of which 2,767 scan flops and 16 lockup latches
   * - SLVT share of the top's cells
     - at most 32%
     - 17.2%
   * - Band utilization outside the PLL halo
     -
     - 10.7%
   * - Worst setup slack, clk_fuse (ideal clocks)
     - no worse than -47 ps
     - -87.8 ps (``scan_out[15]``)
   * - Total negative slack
     -
     - -148.4 ps
   * - Worst setup slack, ring_clk
     -
     - +601.6 ps

The slice models now carry the slice's clock insertion in every arc (see
`Runs on the widened die`_), so with ideal clocks at the top every path out
of a slice reads about 300 ps late and every path into it as much early.
The placed slack is therefore no longer a good guide; the figures after the
clock tree are (run record *Top clock tree and routing*).

``scripts/check_top_floorplan.tcl`` passes on the repaired placement of
run 14::

   pass: die 313.536 x 627.072 um
   pass: band between slices 3 and 4 is 68.616 um tall
   pass: slice orientations, order and 6 um channels
   pass: no instance in the PLL halo
   pass: M1 routing blockage covers the PLL and its halo
   ...
   pass: 1712 ports on their edges
   PASS: cvf_top floorplan

It fails, as it must, on the global placement of the bring-up netlist with
slice 2 turned to R0 and slice 5 moved up by 1 um. The 32 cells in the halo
there were left by global placement itself, before any legalization::

   FAIL: slice 2 g_slice\[2\].u_slice is R0, expected MX
   FAIL: channel between slices 4 and 5 is 5.000 um, expected 6
   FAIL: 32 instances in the PLL halo, first _283_ _287_ _300_ _302_ _311_
   FAIL: 194 of 1712 ports are off their edge or their slice
   FAIL count: 9

The placed picture is ``runs/top_place.png``, drawn by ``make top-picture``
(``scripts/top_picture.py``) from the repaired placement. Slices are blue,
the PLL red, its halo orange and the top's cells green.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
   * - 1
     - First full placement, slice model from the slice floorplan, no repair
     - -405.3
     - -2545.7
   * - 1r
     - Run 1 with ``repair_timing`` after detailed placement
     - +3.3
     - 0
   * - 2
     - Slice model from the placed slice, scan_en held at 0 in its SDC
     - -18201.7
     - -144259.5
   * - 3
     - Slice model written with scan_en free
     - -72.6
     - -156.4
   * - 4
     - scan_en given 100 ps outside in func instead of 300 ps
     - -13.2
     - -18.4
   * - 5
     - BUFx4 drivers on every input, 3 fF on every output, shift budgets on
       every port
     - -37.6
     - -46.5

Run 1 missed by 405 ps inside the address generator (``u_addr_gen/band_stripe``
to ``a1_col_base``), on weak cells driving 15 to 19 fF with slews near 300 ps.
The stock place stage repairs no setup, so ``top-place`` now ends with
``do-3_6_place_repair_timing``, which closed it with 44 resizes, 34 of them
threshold swaps::

   0* | ... | -405.291 | -1309.1 | -2545.7 | 41 | u_addr_gen/a1_col_base\[10\]$_DFF_P_/D
   final | ... | 3.316 | 0.0 | 0.0 | 0 | u_addr_gen/a1_col_base\[10\]$_DFF_P_/D

Run 2 read a slice model written from the slice SDC with scan_en held at 0.
That model put a setup requirement of about 18 ns on the slice's scan_en
pin. The model is now written with ``CVF_SCAN_FREE=1``, as the slice's own
flow times it. Run 3 then showed the real limit: scan_en comes from the
north edge, crosses the die to slice 7 in about 470 ps of buffers, and the
slice expects its band inputs 350 ps before the edge. scan_en is static in
func, so its budget went from 300 ps to 100 ps (run 4). Run 5 added the
port drivers and loads that sign-off asks for. The worst path is now
``scan_in[14]`` to ``u_slice_7/scan_in[0]``, a 600 um run from the north
edge that ends in a 61 fF wire with 773 ps of slew at the slice pin::

   300.0  300.0 v input external delay
    39.2  339.2 v scan_in[14] (in)
   107.1  483.4 v wire2104/Y (BUFx16f_ASAP7_75t_SL)
   256.0  739.4 v u_slice_7/scan_in[0] (cvf_slice)
  -209.2  701.8   library setup time
           -37.6   slack (VIOLATED)

Before its repair, run 5 missed by 287.2 ps at
``u_refill_seq/cur_ready``. Run 5 was repeated once when the slice build
wrote a new placed slice (308.016 x 66.42 um), and the figures here are
from that repeat.

Faults met on the way
---------------------

The macro placer stopped on the placed slices with the stock halo::

   [ERROR MPL-0006] Found macro that does not fit in the core.

It finds every macro fixed (``MPL-0017 No unfixed macros``) once
``MACRO_PLACE_HALO`` is 0 0, which ``config.mk`` now sets.

pdngen left the PLL unconnected while the signal blockage over the halo
covered M5 and M6 completely, because it places no via inside a routing
obstruction and has no exception for supply nets::

   [WARNING PDN-0232] The grid "pll - u_pll" (Instance) does not contain any shapes or vias.
   [ERROR PDN-0233] Failed to generate full power grid.

The blockage now leaves the PLL's four supply columns open on M5 and M6
(pin width plus 0.3 um each side, taken from the LEF), where the PLL's own
obstructions are open as well. The core M7 straps stop at the PLL, so the
PLL grid lays its own M7 over the columns and joins M5 below and M8 above.

Tap insertion ignored the placement blockage and put 253 taps and end caps
in the halo. ``floorplan.tcl`` now cuts the rows there (157 rows).

Timing-driven global placement stopped in its virtual rebuffering of the
scan_en port buffer, with or without an input delay on scan_en::

   [CRITICAL RSZ-2008] buffering pin input1096/Y: wire step options empty

``GPL_TIMING_DRIVEN`` is 0. On a bring-up netlist outside the repository
the routability mode never reached its target (overflow stuck near 0.6) and
fine bins (0.6 x 1.2 um) diverged (``GPL-0998``), so the top places with
``-bin_grid_count 64`` and without routability mode.

``place_macro`` moved mirrored slices onto its own track grid and left
channels of 5.988 and 6.036 um. The slices are now placed with ``-exact``.
Because the slice is 66.42 um tall, which is no multiple of the 0.048 um M4
pitch, the slices other than 0 and 7 sit off that grid and the M4 pins of
the mirrored slices sit off the top's tracks.

A partial blockage at 10% over the channels, tried to keep logic out of
them, made detailed placement fail (``DPL-0036``) on ring node cells that
global placement had left there. It was taken out again.

Runs on the slice of WEIGHT_BITS 3
----------------------------------

The slice was then rebuilt at ``WEIGHT_BITS`` 3 and re-sized, and the die
shrank to 305.536 x 611.072 um (the specification, Sizes and margins). The
top was placed again three times on it.

Run 6 read slice models written from the placed slice, which has no clock
tree. The model then carried the unbuffered clock port and clock-gate nets
as clock insertion, and every band input of every slice failed::

   911.00 ^ u_slice_0/clk (cvf_slice)
  -1717.57 -806.57   macro clock tree delay
   -1394.70   slack (VIOLATED)

Marking the clock nets ideal, or dropping the wire estimate, did not change
the model's insertion (3,574 ps at the latest), because it comes from the
cells' own delay into thousands of clock pins. The top now takes its slice
models from the slice's latest stage with a clock tree (``4_cts.odb`` here),
one corner a session, with the clock port driven by an ideal transition.
The model's insertion is then 234 ps.

Run 7 failed at ``u_slice_6/scan_in[0]`` by 159.5 ps: the chain input runs
about 500 um from the north edge across the slices, with repeaters only in
the channels. The chain inputs are timed in func only so that the flow
buffers them, so their func budget went from 300 ps outside to none
(run 8).

.. list-table:: Run 8, placed top on the slice's clock-tree model
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Result
   * - Top cells without taps and end caps
     - 15,368 (2,767 flops)
   * - Cell area
     - 2,031.7 um2
   * - SLVT share
     - 17.8%
   * - Band utilization outside the PLL halo
     - 9.0% (band 52.66 um tall)
   * - Worst setup slack, clk_fuse
     - -48.8 ps, ``u_slice_7/scan_en``
   * - Worst functional setup slack
     - -22.0 ps, ``hist_data[12]`` into ``u_slice_3``
   * - Total negative slack
     - -393.9 ps
   * - Worst setup slack, ring_clk
     - +295.8 ps

The failing endpoints are the static ``scan_en`` at slices 6 and 7 (-48.8
and -35.2 ps), bits 12 and 13 of every slice's history lane (-17.9 to
-22.0 ps, where the slice's model asks for the bit 60 ps before its own
budget), and one address generator register (-2.9 ps). The slice model is
from the slice's clock tree stage before its post-tree repair, so the lane
figures follow the slice's next run.

Run 9 gave ``scan_en`` 50 ps outside in func instead of 100 ps, still a
static input, and read the slice models from the routed slice
(``6_final.odb``), whose clock tree and repair are in place:

.. list-table:: Run 9, placed top on the routed slice's models
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Result
   * - Top cells without taps and end caps
     - 15,371 (2,767 flops), 2,032.0 um2
   * - SLVT share
     - 18.0%
   * - Worst setup slack, clk_fuse
     - -21.9 ps, ``hist_data[13]`` into ``u_slice_3``
   * - Total negative slack
     - -318.3 ps
   * - Worst setup slack, ring_clk
     - +342.9 ps

Run 12 repeated run 9 from a clean top build on the models of the slice
after its ECO (``eco/6_final.odb``), which ``top.mk`` now prefers, and gave
the same figures to the picosecond.

The remaining misses are the history lane bits 12 and 13 of the slices,
where the routed slice asks for the bit about 60 ps before the 560 ps that
its own budget allows. The slice's next run has to meet its budget there.

Runs on the widened die
-----------------------

Global routing of run 9 overflowed beside the PLL halo and in the 2 um
strips beside the slices (run record *Top clock tree and routing*). The
die then grew to 313.536 x 627.072 um, with strips of 6 um and a band of
68.616 um (the specification, Sizes and margins), and these changes went in
with it:

* Placement blockages over everything north and south of the band hold the
  top's logic in the band during global placement. The hook after global
  placement (``flow/top/post_global_place.tcl``) removes them and moves the
  1,709 port buffers back beside their ports, where detailed placement
  legalizes them.
* Every top flop is a scan flop (``flow/common/scan_swap.tcl`` after the
  floorplan), and ``flow/top/scan_stitch.tcl`` stitches sixteen chains by
  location after global placement, each ahead of its slice's chain.
* The mirrored slices sit half an M4 pitch lower, so that their pins are on
  the top's tracks.
* The row on the die's south edge is removed, because its VSS rail on the
  edge had no via to the grid.
* The slice models are written with the slice's clock propagated and its
  routed parasitics. Until then they were written with an ideal clock
  inside the slice, so that their checks and clock-to-output arcs left out
  the 250 to 330 ps of insertion that the tree builder counts from the same
  model's clock tree path. For ``hist_data[13]`` the setup arc went from
  +235 ps to -63 ps, and the clock-to-output of ``fused_data[0]`` from 190
  to 445 ps.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
   * - 13
     - Widened die, band blockages, top scan chains with ring flops first,
       propagated slice models
     - -85.6
     - -998.1
   * - 14
     - Every chain from fusion flops into ring flops, then a lockup latch
       into its slice; south edge row removed
     - -87.8
     - -148.4

Run 13 missed at ``scan_out[15]`` and at the static ``scan_en`` into slice 7
and into the sideband registers (-56.9 to -65.8 ps). The first chains began
on ring flops, and after the tree their scan_in ports, timed on the fusion
clock, missed the 941 ps crossing bound into the ring domain by up to 94 ps,
which run 14 removes. Both placements leave the top's logic in the band,
west of the PLL, with repair buffers on the long nets to the north pins in
the channels (``runs/top_place.png``, run 14).

Open points
-----------

* Of run 14's 15,572 cells, 13,493 are in the band, 1,536 in the strips
  beside the slices (the port buffers and their repair buffers), 394 in the
  channels and 151 along the north and south edges. The channel cells are
  repair buffers on the long nets to and from the north pins, which the plan
  allows there.
* The placed slack reads the slices' clock insertion against ideal clocks
  (see above), so the placement is judged after the clock tree.
* Static IR drop of the top is analysed in the run record *Layout checks of
  the top* and in the top's sign-off run.
* ``signoff run --early`` was run twice on the placement with a scratch
  configuration outside the repository. The first run failed constrained
  in shift mode (1,092 inputs and 581 outputs without a delay) and sdc on
  missing drivers and loads, which the SDCs now set. The second run passed
  lock, placement, constrained and exceptions and failed sdc on
  configuration only: ports that the locked limits give no budget (scan
  ports, ``cur_ready``, ``hist_ready``, and every port in shift), the driver
  (BUFx4_ASAP7_75t_R) and load (3 fF) that no ``[[timing.port]]`` names
  yet, and the slices being derated 5% where that configuration gave them
  a single view for every corner. It also noted that the hold false path
  from ``u_pll/LOCK`` needs the project's own argument.
