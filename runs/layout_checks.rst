Layout checks of the top
========================

Two scripts hold the assembled top to the layout targets that the sign-off
command does not measure. ``scripts/check_top_layout.tcl`` reads the routed
top and the routed slice in one OpenROAD session, and
``scripts/check_pll_ir.py`` reads the per-pin voltages that the sign-off
``ir`` check writes. Both print one ``pass:`` or ``FAIL:`` line per item with
its figures and exit non-zero on any failure or on anything they cannot
read.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it runs
   * - ``make top-check-layout``
     - ``check_top_layout.tcl`` on ``TOP_LAYOUT_ODB`` (the routed top,
       ``build/top/results/asap7/cvf_top/base/6_final.odb``) and
       ``SLICE_LAYOUT_ODB`` (the slice after its ECO,
       ``build/slice/results/asap7/cvf_slice/eco/6_final.odb``)
   * - ``make top-check-pll-ir``
     - ``check_pll_ir.py`` on ``TOP_IR_RUN`` (``build/signoff/cvf_top.full``)
   * - ``make top-check-bumps``
     - compares ``signoff/cvf_top.bumps.toml`` with the bump list that the
       power grid script writes
   * - ``make top-bumps``
     - copies that bump list into ``signoff/``

The targets build nothing, so you run them after ``make top-final`` and the
top's sign-off run.

What is checked
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Item
     - Rule
     - Limit
   * - Slice identity
     - ``u_slice_0`` to ``u_slice_7`` exist, are the only instances of
       ``cvf_slice``, and the abstract in the top has the routed slice's
       outline. The slice figures below then hold for all eight.
     - exactly 8, same outline
   * - Slice utilization
     - Cells, taps and macros over the slice core, as the specification
       counts it (Sizes and margins). Also printed without taps and with
       fill.
     - 45 to 60%
   * - SLVT share
     - Cells of the ``_SL`` flavour over all standard cells except fill
       (``CORE_SPACER``) and taps (``CORE_WELLTAP``), by count, for the
       slice and for the top's own cells
     - at most 32% each
   * - PLL halo
     - No instance overlaps the PLL grown by 6 um on each side
     - none
   * - Routing over the PLL
     - No shape of a signal net on M1 to M6 or on a cut layer up to V6
       (segments, vias, router patches and special wires) overlaps the same
       box. Shapes of the PLL's own nets are counted on a line of their own.
     - none
   * - Clock-tree slew
     - Applies only if an SDC in ``flow/top`` or ``flow/slice`` (or a file
       that it sources) holds ``set_max_transition -clock_path``
     - fails if one does, since no per-corner measurement is written yet
   * - PLL supply pins
     - Worst node of ``u_pll/VDD`` (supply minus voltage) and ``u_pll/VSS``
       (voltage) over the supply that the ``ir`` check was given
     - 1.5%

The specification gives the slice's 52% without a tolerance, so the band of
45 to 60% is the check's own. Note that the slice floorplan check holds the
placed slice to 52 +- 2%.

Runs on the development databases
---------------------------------

The top was being rebuilt, so the placed top
(``3_6_place_repair_timing.odb``, written by ``make top-place``) and the
earlier clock-tree database (``4_cts.odb``) were copied into
``build/checks/db`` and checked there. The routed slice was read in place.
No routed top existed, so the routing item could not be judged on a real
top and fails on both databases, as it must.

.. list-table:: ``make top-check-layout TOP_LAYOUT_ODB=build/checks/db/3_6_place_repair_timing.odb``
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Figure
     - Result
   * - Slices
     - 8 x ``cvf_slice``, 301.536 x 64.800 um
     - pass
   * - Slice utilization
     - 53.98% (53.61% without taps, 92.62% with fill)
     - pass
   * - SLVT, slice
     - 17.3% of 32,076 cells
     - pass
   * - SLVT, top
     - 18.0% of 15,371 cells
     - pass
   * - Cells in the PLL halo
     - 0 of 25,920
     - pass
   * - Routing over the PLL
     - 0 of 17,016 signal nets routed
     - FAIL (not routed)
   * - Clock-tree slew
     - no ``-clock_path`` limit in 5 files read
     - does not apply

The slice utilization agrees with the ``placement`` figure of the slice's own
sign-off run (``utilisation_pct`` 53.98). On ``4_cts.odb`` the top's SLVT
share is 21.0% of 18,784 cells, and every other item reads the same.

The IR-drop script was developed on scratch sign-off runs,
``signoff run build/checks/ir/cvf_top_ir_place.toml --only ir``. The scratch
configuration is ``signoff/cvf_top.toml`` with the placed top as
``files.odb`` and the bump list added as a second include. Extraction stops
on a database without routed nets, so 20 two-pin nets were given straight
M1 wires. The copied databases also hold instances whose supply pins are on
no net (2,084 in the placed top and 5,508 in the clock-tree database,
among them ``u_addr_gen/rebuffer2472``), which the ``ir`` check refuses, so
``global_connect`` was run first. Only those 20 nets carry parasitics, so
the power is an estimate, but 422 of its 430 mW are the eight slices' power
from the slice's own sign-off run.

::

   FAIL  ir           0 of 2 items passed, 183 s
           fail drop/VDD: 7.7334 % (at most 2), 54.1 mV at u_slice_6 (152.688, 104.493)
           error drop/VSS: VSS is not in one piece; see the check grid

   pass: u_pll/VDD on VDD: 0.698092 V at (149.800, 305.544) M1, drop 1.908 mV = 0.273% of 0.7 V over 1 nodes, at most 1.5%
   FAIL: u_pll/VSS is in no voltage file of build/checks/ir/run_place/ir

The VSS net does not pass the grid check, because the M1 and M2 rails at
y = 0 of the bottom row are not joined to the grid (``PSM-0038``, 14 taps
and end caps on them, ``PSM-0069``). The check therefore has no VSS voltages
and fails on the PLL's VSS pin. The VDD drop of 7.7% at the slices is over
the top's 2.0% share. Both are open for the power grid. The solver reports
one node for each supply pin of a macro, at the centre of the pin's shapes,
so the PLL figure is for that node.

Failing inputs
--------------

Each check was run once on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Input
     - Fault
     - Lines printed
   * - ``build/checks/bad/top_faults.odb``
     - A ``BUFx12f`` moved 3 um west of the PLL, an M3 wire with a V2 via
       across the PLL, an M2 patch 0.1 um into the halo, a special M4 wire
       in the halo, an M5 wire on the PLL's ``LOCK`` net, and as controls an
       M7 wire over the PLL and an M3 wire 6.1 um west of it
     - ``FAIL: 1 instance(s) in the PLL halo``,
       ``FAIL: 1 shape(s) of 1 PLL pin net(s) ...``,
       ``FAIL: 6 shape(s) of 3 signal net(s) ...``. The controls were not
       reported.
   * - ``build/checks/bad/slice_faults.odb``
     - 6,000 cells of the routed slice swapped from ``_R`` to ``_SL``, the
       core 80 um narrower, the die 0.54 um taller
     - ``FAIL: abstract cvf_slice is 301.536 x 64.800 um, the routed slice
       301.536 x 65.340 um``, ``FAIL: slice utilization 73.66%``,
       ``FAIL: slice cvf_slice: SLVT 36.0% of 32076 cells``
   * - ``SDC_FILES`` with ``build/checks/bad/clock_slew.sdc``
     - ``set_max_transition 60 -clock_path [all_clocks]``
     - ``FAIL: clock-path slew is limited at clock_slew.sdc:2 ...``
   * - ``build/checks/bad/ir_low``
     - ``u_pll/VDD`` set to 0.688 V in a copy of the scratch run's file,
       and a VSS file made from the VDD one
     - ``FAIL: u_pll/VDD ... drop 12.000 mV = 1.714% of 0.7 V``,
       VSS passes at 0.273%
   * - ``build/checks/bad/ir_unparsed``
     - one voltage replaced by ``nan``
     - ``FAIL: ... line 1000: not a finite number``
   * - ``--limit 0.2`` on the scratch run
     - a tighter limit
     - ``FAIL: u_pll/VDD ... 0.274% ... at most 0.2%``

The fault databases are made by ``build/checks/make_bad_top.tcl`` and
``build/checks/make_bad_slice.tcl``, which are scratch files outside the
repository. The shape walk was also run on the routed slice over a 36 x 42
um box. It read 562,812 shapes and 51,107 patches of 32,401 nets without a
mismatch between the patch decoder and the raw wire.

Bump list for the top's sign-off run
------------------------------------

The ``ir`` check needs the bumps as ``power.sources``, or it feeds the grid
over every top strap. ``flow/top/pdn.tcl`` writes them to
``build/top/cvf_top.bumps.toml`` as a ``[power]`` table whose first line
names the script. The sign-off configuration accepts a list of includes, so
the change is

.. code-block:: toml

   include = ["signoff/cvf_top.limits.toml", "signoff/cvf_top.bumps.toml"]

with ``make top-bumps`` writing ``signoff/cvf_top.bumps.toml`` and
``make top-check-bumps`` failing when it differs from the built list.
``signoff validate`` accepts this form with the scratch configuration.

Not checked
-----------

* The routing item has not run on a routed top. Its shape walk was only
  exercised on planted wires and on the routed slice.
* The PLL IR drop has no VSS figure yet, because the top's VSS grid is not
  in one piece.
* Whether the routed top connects the supply pins of its late buffers is
  not known yet. On the copied databases it does not.
* The slice's utilization and SLVT share are read from the routed slice.
  The top's copies are checked only for name, master and outline, not for
  the contents of the merged GDS.
* Clock-tree slew per corner and mode is not measured, because no SDC
  limits it. A limit added later makes the check fail until that
  measurement is written.

Layout checks on top rebuild 3
------------------------------

On rebuild 3's routed database before its ECO
(``build/top3/results/asap7/cvf_top/base/6_final.odb``):

* ``make top-check-layout``: PASS. SLVT 15.1% of the top's 18,691 own
  cells (at most 32%); no instance in the PLL halo; no signal or PLL pin
  shape below M7 over the PLL or its halo.
* ``make top-check-pll-ir`` on that database's sign-off run
  (``build/signoff/cvf_top.rebuild3``): PASS. ``u_pll/VDD`` drops
  2.350 mV (0.336%), ``u_pll/VSS`` 2.494 mV (0.356%), against 1.5%.
* ``make clock-lead`` with the interface table's new ranges: PASS at SS,
  TT and FF on both ports (*Flat run on top rebuild 3*).

On the signed-off database after both ECO rounds
(``build/top3/results/asap7/cvf_top/eco2/6_final.odb``, commit 535f0cb's
scripts):

* ``make top-check-layout``: PASS. SLVT 15.0% of the top's 18,731 own
  cells and 17.0% of the slice's 32,820; slice utilization 54.29%; the
  PLL halo and the layers over it clean.
* ``make top-check-pll-ir`` on its sign-off run
  (``build/signoff/cvf_top.rebuild3_eco2``): PASS, ``u_pll/VDD``
  2.350 mV (0.336%), ``u_pll/VSS`` 2.494 mV (0.356%).
* ``make top-check-ir``: FAIL. OpenSTA's power at TT, with the inputs at
  0.1 transitions a cycle, first gave ``u_pll`` an infinite switching
  power: its ``LOCK`` output has no clock, so OpenSTA took it as a source
  with the inputs' activity over no period. The grid solver then returned
  ``-nan`` and the check stopped on it (``Average voltage  : -nan V``).
  The check now sums the top's own power groups and fails on any that is
  not finite, and gives ``LOCK`` a density of zero (it changes only when
  the PLL gains or loses lock). Run again (commit of this record)::

    Top cells: 353.256 mW from OpenSTA at TT, inputs at 0.10 transitions a cycle, ...
    FAIL: VDD worst: 169.64 mV = 24.234% at wire2162/VDD (84.4020, 625.5900) M1, over 1124990 pins, limit 2.0%
    VDD slices: 3.43 to 6.02 mV over 8 slices
    pass: VDD at u_pll/VDD: 6.05 mV = 0.864% at (153.7680, 313.5120) M1, limit 1.5%
    FAIL: VSS worst: 478.75 mV = 68.392% at input1080/VSS (44.8200, 626.9400) M1, over 1124990 pins, limit 2.0%
    VSS slices: 3.25 to 6.03 mV over 8 slices
    pass: VSS at u_pll/VSS: 7.43 mV = 1.061% at (159.7680, 313.5120) M1, limit 1.5%

  With each slice's load spread along its straps the slices drop 3.25 to
  6.03 mV (0.46 to 0.86%), as on rebuild 2. The misses are top cells at
  the north edge (a repeater and a port buffer in the top row), under a
  top-cell power of 353.3 mW, where the same check read 8.5 mW on
  rebuild 2's database and sign-off's simulated workload gives the whole
  top's own cells about 6.5 mW. OpenSTA's propagated activity reaches up
  to 7.7e9 transitions a second on the PLL's divider inputs, more than the
  clock's rate; why it grew so on rebuild 3 has not been found.

The IR check's power and its Liberty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes, each from a run on the swap round's database and its
sign-off run (``build/signoff/cvf_top.rebuild3_eco2``):

* The top cells now take the power that the sign-off run gave each of them
  (``power/instances.tsv``, its simulated workload at TT, 6.533 mW over
  1,124,981 cells) instead of OpenSTA's propagated activity. The check
  fails on a line that it cannot read, a power that is not a finite number
  from 0 to 1 W, a top cell that the file does not list, a listed cell that
  the database does not hold, or a cell whose master differs.
  With that power alone the check still failed, at other top cells:
  ``u_ring_node/_4285_`` 244.49 mV VDD (34.9%), ``input1081`` 466.16 mV
  VSS, and ``u_pll/VSS`` 2.28%, where the sign-off run's own voltage file
  reads 0.85 mV and 2.45 mV at those two cells.
* Scratch sessions on the same database, power, resistance and bump
  squares found the cause. With the pins of the net turned into wires and
  the bumps made its pins, the drop stayed at 379 mV at ``wire1972`` (a
  ``BUFx16f`` of 0.19 uW); with one thread it did not change; with no
  Liberty read in the session it fell to 37.8 mV worst, against the sign-off
  run's 38.5 mV at slice 0's pin centre (slice pins as built). The grid
  solver does not keep to the set power of a cell that has a view. The check
  now reads no Liberty and sets each layer's resistance on the technology
  from the kit's ``setRC.tcl`` values (ohm a square from kohm/um at the
  layer's minimum width, ohm a cut), with M8 and M9 at 0.01 kohm/um as
  before. Rebuild 2's pass was read with Liberty loaded, so it carries the
  same fault.

``make top-check-ir TOP_IR_ODB=build/top3/results/asap7/cvf_top/eco2/6_final.odb
TOP_IR_RUN=build/signoff/cvf_top.rebuild3_eco2`` (commit of this record):
PASS::

    Top cells: 6.533 mW over 1124981 cells from build/signoff/cvf_top.rebuild3_eco2/power/instances.tsv (1124990 rows)
    pass: VDD worst: 5.43 mV = 0.775% at FILLER_1545_2831/VDD (152.9280, 417.6900) M1, over 1124990 pins, limit 2.0%
    VDD slices: 2.82 to 3.78 mV over 8 slices
    pass: VDD at u_pll/VDD: 2.21 mV = 0.315% at (153.7680, 313.5120) M1, limit 1.5%
    pass: VSS worst: 7.99 mV = 1.142% at delaybuf_60_clk_fuse/VSS (138.1860, 314.8200) M1, over 1124990 pins, limit 2.0%
    VSS slices: 2.48 to 3.64 mV over 8 slices
    pass: VSS at u_pll/VSS: 2.28 mV = 0.326% at (159.7680, 313.5120) M1, limit 1.5%

With one line of the power file set to ``nan``
(``TOP_IR_POWER`` on a doctored copy), the check fails as it should::

    FAIL: .../badpower/power/instances.tsv: cannot use the line: u_addr_gen/_05658_  AO21x1_ASAP7_75t_R  ...  nan
    FAIL count: 1

The sign-off command's ``ir`` check was run again on the same database
with signoff 1.6d (``signoff run signoff/cvf_top.toml -D top_work=build/top3
--only ir``, ``build/signoff/cvf_top.ir_retry_1226``, 556 s). It reads the
same figures as before, ``drop/VDD: 5.4937 % (at most 2), 38.5 mV at
u_slice_0 (156.72, 593.355)`` and ``drop/VSS: 4.1647 %, 29.2 mV at
u_slice_7 (156.72, 33.309)``, at the slices' pin centres, so the ``ir``
row stays open with this check standing in.

The IR check on top rebuild 6's second round
--------------------------------------------

``make top-check-ir`` on ``build/top6/.../eco2`` with the power of its
sign-off run (``TOP_IR_RUN=build/signoff/cvf_top.rebuild6_eco2``), scripts
of commit 7ecbc13, 21:42 to 21:51 UTC::

  pass: VDD worst: 5.15 mV = 0.736% at FILLER_1545_2831/VDD (152.9280, 417.6900) M1, over 1125266 pins, limit 2.0%
  pass: VDD at u_pll/VDD: 2.21 mV = 0.315% at (153.7680, 313.5120) M1, limit 1.5%
  pass: VSS worst: 7.29 mV = 1.041% at delaybuf_60_clk_fuse/VSS (138.1860, 314.8200) M1, over 1125266 pins, limit 2.0%
  pass: VSS at u_pll/VSS: 2.28 mV = 0.326% at (159.7680, 313.5120) M1, limit 1.5%
  PASS: cvf_top static IR drop

The sign-off run's own ``ir`` on the same database reads 5.507% VDD at
``u_slice_0`` and 4.175% VSS at ``u_slice_7``, at the slices' strap
centres, as on rebuild 3; it stays on its pending row.

Layout checks on top rebuild 6's third round
--------------------------------------------

On ``build/top6/results/asap7/cvf_top/eco3/6_final.odb`` with slice route
6 (``build/slice3/results/asap7/cvf_slice/eco/6_final.odb``), scripts of
commit 9525d5f:

* ``make top-check-layout`` (23:43 UTC): PASS. Slice utilization 54.38%
  (cells, taps and macros over the core); SLVT 19.3% of the slice's 33,046
  cells and 14.4% of the top's 18,688 own cells (at most 32%); no
  instance in the PLL halo; no signal or PLL pin shape below M7 over the
  PLL or its halo; no SDC limits the clock-path slew, so that item does
  not apply.
* ``make top-check-pll-ir TOP_IR_RUN=build/signoff/cvf_top.rebuild6_eco3``
  (00:21 UTC): PASS. ``u_pll/VDD`` drops 2.351 mV (0.336%), ``u_pll/VSS``
  2.495 mV (0.356%), at most 1.5%.
* ``make top-check-ir TOP_IR_RUN=build/signoff/cvf_top.rebuild6_eco3
  TOP_IR_ODB=build/top6/results/asap7/cvf_top/eco3/6_final.odb`` (00:22 to
  00:28 UTC): PASS. Top cells 6.549 mW over 1,125,257 cells from the
  sign-off run's power file::

    pass: VDD worst: 5.15 mV = 0.736% at FILLER_1545_2831/VDD (152.9280, 417.6900) M1, over 1125266 pins, limit 2.0%
    VDD slices: 2.82 to 3.78 mV over 8 slices
    pass: VDD at u_pll/VDD: 2.21 mV = 0.315% at (153.7680, 313.5120) M1, limit 1.5%
    pass: VSS worst: 7.29 mV = 1.041% at delaybuf_60_clk_fuse/VSS (138.1860, 314.8200) M1, over 1125266 pins, limit 2.0%
    VSS slices: 2.48 to 3.64 mV over 8 slices
    pass: VSS at u_pll/VSS: 2.28 mV = 0.326% at (159.7680, 313.5120) M1, limit 1.5%
    PASS: cvf_top static IR drop

  The sign-off run's own ``ir`` on the same database reads 5.507% VDD at
  ``u_slice_0`` and 4.175% VSS at ``u_slice_7``, at the slices' strap
  centres; it stays on its pending row.

The ``ir`` row tried again
--------------------------

``signoff run signoff/cvf_top.toml -D top_work=build/top6 --only ir --out
build/signoff/cvf_top.ir_retry_1227`` on rebuild 6's third round, signoff
1.6d, 03:37 to 03:49 UTC (697 s)::

  OPEN  ir           0 of 2 items passed, 697 s
          fail drop/VDD: 5.507 % (at most 2), 38.5 mV at u_slice_0 (156.72, 593.355) [open: tool: ...]
          fail drop/VSS: 4.1751 % (at most 2), 29.2 mV at u_slice_7 (156.72, 33.309) [open: tool: ...]
          note: static, with ideal supplies: VDD at the 120 points of power.sources; VSS at the 105 points of power.sources

The figures and places are those of the sign-off run
``build/signoff/cvf_top.rebuild6_eco3``: the worst points still lie on the
slices' strap centre lines, where the check feeds each slice's current
(*Top rebuild 3*, the lines of ``ir/VDD.current.csv``). The row stays
pending, and ``make top-check-ir`` stands in.

Tried again at the next stop: ``--out build/signoff/cvf_top.ir_retry_1227b``
(``-j 4``), signoff 1.6d, 13:30 to 13:42 UTC (718 s), with the same result
(5.507% VDD at ``u_slice_0``, 4.1751% VSS at ``u_slice_7``).
