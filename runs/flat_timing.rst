Flat timing
===========

.. note::

   The *Routed runs* below read route 3 of the top with the parasitics of
   *Top sign-off run 1*. The *Development runs* further down read a copy of
   the top's clock-tree database with OpenROAD's placement estimate as the
   top's parasitics; they are estimates and sign nothing off.

Flat timing reads ``cvf_top`` with its eight ``cvf_slice`` instances as one
design in OpenSTA, with the routed slice netlist under each instance and the
slice's extracted SPEF read into each copy. It checks setup at SS and hold at
FF in both modes across the slice edges, which the top's own sign-off sees
only through the slice's timing model, and it checks the slice port budgets
of the specification (*Sizes and margins*, *Slice port budgets*) in all eight
placed contexts.

Running it
----------

``make flat-timing`` runs four ``sta`` sessions one after another, each
with two threads: func and shift at SS, then func and shift at FF. It needs
these files and fails before the first session if one is missing. It also
fails when a SPEF was extracted from another database than the netlist's
own (the sign-off run's ``report.json`` must name the database's hash):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Default
   * - Top netlist
     - ``6_final.v`` of the database that sign-off reads (the routed ECO's,
       ``build/top/results/asap7/cvf_top/eco``)
   * - Top SPEF, SS, TT and FF
     - ``build/signoff/cvf_top.full/parasitics/{SS,TT,FF}.spef``
   * - Slice netlist
     - ``build/slice/results/asap7/cvf_slice/eco/6_final.v``
   * - Slice SPEF, SS, TT and FF
     - ``build/signoff/cvf_slice.full/parasitics/{SS,TT,FF}.spef``
   * - Slice budgets
     - ``signoff/cvf_slice.toml``
   * - Lead D range
     - the table *Lead D of the forwarded clocks* in the interface document

The Liberty lists are the top flow's ``WC_NLDM_LIB_FILES``,
``TC_NLDM_LIB_FILES`` and ``BC_NLDM_LIB_FILES``, asked from the flow, with
the SRAM view and the PLL's view of the corner. The constraints are
``flow/top/cvf_top.sdc`` and ``flow/top/cvf_top_shift.sdc`` as committed.
There are five sessions: func and shift at SS and FF, and func at TT, which
measures only the lead D. The reports go to
``build/flat/signoff/MODE_CORNER/``: ``timing.rpt``, ``budgets.rpt`` (func
only), ``clock_lead.rpt`` (func only), ``annotation.rpt``, ``summary.txt``,
``session.log`` and ``inputs.sha256``. Each session ends with lines such
as::

   FIGURE flat_timing mode=func corner=SS ... setup_wns_ps=... budget_worst_ps=... result=PASS
   FIGURE clock_lead pin=clk_out_west corner=SS lead_ps=... spread_ps=... range_ps=........ result=PASS

The run passes only if every session ends in ``result=PASS``. ``make
clock-lead`` runs the three func sessions for the lead alone.

The lead D of a forwarded clock is the mean arrival of the rising
``clk_fuse`` edge at its port registers, each midway between its early and
late value, minus the edge's arrival at the port. The port registers are
found from the netlist: those that ``cur_*`` and ``hist_*`` reach and those
that launch ``cur_ready`` and ``hist_ready`` for ``clk_out_west``, and those
that launch ``fused_*`` for ``clk_out_east``. OpenSTA stops ``clk_fuse`` at a
port that carries its own generated clock, so the port's edge is read as
the generated clock's source latency, after checking that its driver
carries ``clk_fuse`` and the periods agree.

A slice port is failed when it misses its budget and also when no clock
times it (``unconstrained``), when only another clock does
(``other_clock``), or when it is an input with no load inside the slice that
the slice configuration does not allow (``unloaded``).

For development, ``make flat-dev-copy`` copies the top's current
``4_cts.odb`` (or ``FLAT_DEV_SOURCE``) into ``build/flat/dev``, and ``make flat-timing-dev`` writes a
netlist and an estimate of the top's parasitics from that copy and runs the
same sessions into ``build/flat/dev_runs``. The estimate is the placement
estimate with clock wires on M5, as the tree stage takes them, or, with
``FLAT_DEV_GUIDES`` naming a global route's ``route.guide`` (and that
stage's ``5_1_grt.odb`` as the source), global route's estimate on the
flow's routing layers. The estimates recorded below before top rebuild 4
took clock wires at the kit's default of 51 ohm/um. Every result there is marked ``ESTIMATE`` (or
``FAIL-ESTIMATE``) and the target exits non-zero. ``FLAT_DEV_SPEF=none``
leaves the top nets without parasitics. ``FLAT_SESSIONS``,
``FLAT_SKIP_SLICE_SPEF`` and ``FLAT_BUDGET_OVERRIDE`` select sessions, leave
a slice unannotated and tighten a budget for a trial run.

What a session checks
---------------------

#. It reads the corner's Liberty, both netlists and links ``cvf_top`` with
   no black box allowed, and finds the slice instances by their cell.
#. It reads the top SPEF first and then the slice SPEF under each instance
   (``read_spef -path``). The order matters: OpenSTA joins a slice's nets
   that cross its ports to the parent net's parasitic network only when that
   network already exists, and a later top-level read replaces it. No timing
   is queried in between.
#. ``report_parasitic_annotation`` must list no driver without parasitics
   and no driver with an unannotated load. Outputs that drive no net (the
   clock tree's dummy loads, 3,551 of them) are counted apart.
#. It reads the mode's SDC with ``clock_tree_built`` set, so that every clock
   is propagated and the port delays refer to a register, as in sign-off.
#. It reports WNS and TNS (setup at SS, hold at FF) and sorts every endpoint
   by its worst path into three groups: inside one slice, inside the top, and
   across (slice to top, top to slice or slice to slice). It writes the worst
   path of each group and the ten worst endpoints.
#. In func, it checks the slice port budgets (below).

Port budgets
~~~~~~~~~~~~

M is the mean clock arrival over one slice instance's own registers, taken
as the sign-off SDC helper takes it (midway between early and late latency
of each register's active edge, SRAMs and clock gates left out). T is the
period (941 ps), B the budget of the port from the slice configuration, and
U the slice SDC's uncertainty (30 ps setup, 8 ps hold). A is an arrival and
R a required time of ``clk_fuse`` data at a leaf pin on the net that crosses
the slice's edge.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Port
     - Corner
     - Margin, which must not be negative
   * - input
     - SS
     - M + B_max - A_max, at the latest load inside the slice
   * - input
     - FF
     - A_min - M - B_min, at the driver outside the slice
   * - output
     - SS
     - R_max - (M + T - B_max - U_setup), at the driver inside the slice
   * - output
     - FF
     - (M + U_hold - B_min) - R_min, at the driver inside the slice

Each pin is read on the side that makes its check harder, so a margin is
short by the wire between that pin and the slice's edge. A port with no timed
path fails as unconstrained. An input with no load inside the slice passes
only if the slice configuration allows it as unread (``bc_conf[5:0]``), and a
port that the mode holds constant (``scan_en`` in func) is listed as fixed.

Routed runs
-----------

*Flat run 1* read route 3 (``base/6_final.v``, ``ca9c6bd3e2e1``) with the
SPEF that *Top sign-off run 1* extracted (SS ``7c4d00f08ea4``), the slice's
ECO netlist (``52bcb0d82e55``) with the SPEF of its SIGNOFF PASS run
(``5c556d273bca``), and the SDCs of commit 3191a0f (top ``a270ffda7562``).
The command was::

   make flat-timing FLAT_WORK=build/flat_base \
     FLAT_TOP_RESULTS=build/top/results/asap7/cvf_top/base \
     FLAT_TOP_SPEF_SS=build/signoff/cvf_top.base/parasitics/SS.spef \
     FLAT_TOP_SPEF_FF=build/signoff/cvf_top.base/parasitics/FF.spef

Every driver was annotated in every session (3,502 outputs drive no net).
Each session took about 2.5 minutes with two threads. It ended in
``flat-timing: FAIL``:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 24

   * - Session
     - Check
     - Slice (ps)
     - Across (ps)
     - Top (ps)
     - TNS (ps)
     - Result
   * - func SS
     - setup
     - +4.6
     - -9.9
     - +41.6
     - -37.3
     - FAIL
   * - shift SS
     - setup
     - +9,106.4
     - +4,640.4
     - +4,890.1
     - 0
     - PASS
   * - func FF
     - hold
     - -3.1
     - +9.9
     - -7.2
     - -177.6
     - FAIL
   * - shift FF
     - hold
     - -3.1
     - +11.9
     - -130.8
     - -4,362.5
     - FAIL

* Setup across the slice edge misses on four endpoints, worst ``hist_data[12]``
  into ``u_slice_0/history_west[12]`` (-9.9 ps). The port's input delay
  refers to the flat mean clock arrival (614.9 ps at SS) where the top's own
  sign-off refers to the mean of the top's registers; the slice puts seven
  hold buffers on that input.
* Hold inside a slice misses on ten endpoints by up to 3.1 ps, on the same
  path as before (``u_slice_7/fused_data[61]`` into ``u_blend/fused[61]``);
  the slice alone holds +4.9 ps. That is 8.0 ps worse flat, against 18.1 ps
  on the tree's estimate.
* Hold in the top misses as in *Top sign-off run 1*: scan hops in func
  (-7.2 ps, ``u_frame_ctrl/rot[34]`` to ``u_addr_gen/stripe_x[17]`` SI) and
  the ring domain's ports and hops in shift (-130.8 ps), which the routed
  ECO is for.

The slice port budgets in func, over all eight slices (2,336 pins; the 16
``scan_in`` pins have no timed path in func and fail as unconstrained):

.. list-table::
   :header-rows: 1
   :widths: 24 14 18 14 18

   * - Ports
     - Failing at SS
     - Worst at SS (ps)
     - Failing at FF
     - Worst at FF (ps)
   * - ``cur_data`` in
     - 512 of 512
     - -128.5 (slice 7)
     - 0 of 512
     - -
   * - ``hist_data`` in
     - 512 of 512
     - -128.9 (slice 7)
     - 0 of 512
     - -
   * - ``bc_*`` in
     - 1 of 752
     - -14.1 (slice 0)
     - 0 of 752
     - -
   * - ``rst`` in
     - 2 of 8
     - -30.0 (slice 6)
     - 0 of 8
     - -
   * - ``fused_data`` out
     - 0 of 512
     - -
     - 128 of 512
     - -17.4 (slice 1)
   * - ``scan_out`` out
     - 0 of 16
     - -
     - 2 of 16
     - -6.8 (slice 0)

The slices' mean ``clk_fuse`` arrivals spread by 81.5 ps at SS (468.3 to
549.8 ps) and 37 ps at FF (297.8 to 334.8 ps), against 142 ps on the tree's
estimate. The lanes' inputs fail at SS in every slice because their port
delays refer to the flat mean (574.7 ps), later than every slice's own
mean; the finding of the development runs below stands.

*Flat run 2* read ECO 3 (``eco/6_final.v`` after its nets were renamed)
with the SPEF of *Top sign-off run 2* and the same slice inputs, through
the plain ``make flat-timing``. It ended in ``flat-timing: FAIL``:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 24

   * - Session
     - Check
     - Slice (ps)
     - Across (ps)
     - Top (ps)
     - TNS (ps)
     - Result
   * - func SS
     - setup
     - +4.6
     - -8.2
     - +41.5
     - -30.9
     - FAIL
   * - shift SS
     - setup
     - +9,106.4
     - +3,970.3
     - +4,923.2
     - 0
     - PASS
   * - func FF
     - hold
     - -3.1
     - +9.5
     - -24.9
     - -57.3
     - FAIL
   * - shift FF
     - hold
     - -3.1
     - +3.0
     - -24.9
     - -39.3
     - FAIL

The shift-mode hold across the whole design went from -130.8 to -24.9 ps,
now on the one scan hop that sign-off run 2 also reports
(``u_ring_node/ring_out_data[9]`` to ``ring_out_valid`` SI); the across
group holds +3.0 ps. Setup across is ``hist_data[12]`` into slice 0 again
(-8.2 ps), and the slice's own hold miss is unchanged (-3.1 ps). The
budgets fail on 1,027 pins at SS (worst -128.2 ps, ``u_slice_7/hist_data[63]``)
and 130 at FF (worst -18.1 ps, ``u_slice_1/fused_data[37]``), as on route 3.

*Flat run 3* read ECO 4 (``eco_fix/6_final.v``) with the SPEF of *Top
sign-off run 3*, through ``make flat-timing`` (the Makefile now points it
at ECO 4). It ended in ``flat-timing: FAIL``: func SS setup +4.6 ps in a
slice, -8.2 ps across (``hist_data[12]`` into slice 0 again), +42.7 ps in
the top; shift SS setup passes; func FF hold -3.1 ps in a slice, +9.9 ps
across, +9.0 ps in the top; shift FF hold -3.1 ps in a slice, +3.3 ps
across, +9.7 ps in the top. The top's own hold now passes flat; what fails
is the slice's internal hold miss read flat (10 endpoints), the lane input
across the edge, and the budgets, on 1,027 pins at SS (worst -128.2 ps) and
130 at FF (worst -17.7 ps, ``u_slice_1/fused_data[37]``).

Development runs
----------------

The runs used these inputs. Each file's SHA-256 is in ``inputs.sha256``
beside each report, and its first 12 hex digits are given here:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Version
   * - Top
     - copy of ``4_cts.odb`` (``bdaa1218a830``), clock tree built, not routed
   * - Top parasitics
     - ``estimate_parasitics -placement`` with the platform's layer RC
       (``589d6523d6d6``)
   * - Slice
     - ECO netlist ``eco/6_final.v`` (``52bcb0d82e55``) and the SPEF of its
       SIGNOFF PASS run (``5c556d273bca``)
   * - Top SDC
     - ``flow/top/cvf_top.sdc`` of commit 6d0695b (``a270ffda7562``), which
       holds ``scan_en`` at 0 in func and gives ``scan_out`` 200 ps outside,
       and ``flow/top/cvf_top_shift.sdc`` (``f5ed5daf03bb``)

The results of ``make flat-timing-dev`` (``build/flat/dev_runs``). Slack is
the worst of each group:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 24

   * - Session
     - Check
     - Slice (ps)
     - Across (ps)
     - Top (ps)
     - TNS (ps)
     - Result
   * - func SS
     - setup
     - +4.6
     - -97.3
     - -318.0
     - -10,152
     - FAIL-ESTIMATE
   * - shift SS
     - setup
     - +9,063.6
     - +7,162.4
     - +6,348.3
     - 0
     - ESTIMATE
   * - func FF
     - hold
     - -13.2
     - -85.5
     - -4.4
     - -25,631
     - FAIL-ESTIMATE
   * - shift FF
     - hold
     - +6.8
     - -102.8
     - -102.4
     - -39,661
     - FAIL-ESTIMATE

Every slice driver was annotated in every session. One top driver was not
(``u_pll/CLK_OUT``, whose net the placement estimate leaves out).

The slice port budgets in func, over all eight slices (2,336 pins, none
unconstrained, ``scan_en`` fixed at 0 in all eight):

.. list-table::
   :header-rows: 1
   :widths: 24 14 18 14 18

   * - Ports
     - Failing at SS
     - Worst at SS (ps)
     - Failing at FF
     - Worst at FF (ps)
   * - ``cur_data`` in
     - 314 of 512
     - -89.8 (slice 3)
     - 320 of 512
     - -90.0 (slice 4)
   * - ``hist_data`` in
     - 232 of 512
     - -86.1 (slice 3)
     - 320 of 512
     - -93.1 (slice 4)
   * - ``bc_*`` in
     - 26 of 752
     - -55.4 (slice 6)
     - 148 of 752
     - -110.7 (slice 4)
   * - ``rst`` in
     - 1 of 8
     - -0.2 (slice 2)
     - 1 of 8
     - -22.6 (slice 4)
   * - ``scan_in`` in
     - 2 of 16
     - -28.6 (slice 7)
     - 4 of 16
     - -26.1 (slice 0)
   * - ``fused_data`` out
     - 437 of 512
     - -79.1 (slice 4)
     - 0 of 512
     - +20.0
   * - ``scan_out`` out
     - 8 of 16
     - -290.6 (slice 7)
     - 0 of 16
     - +71.7

The mean clock arrivals of ``clk_fuse`` on this tree spread by 142 ps
between slices. The last two columns are the mean over the top's own
registers and over every register:

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 9 9 9 9 9 9 9 9

   * - Corner
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - top
     - flat
   * - SS (ps)
     - 643
     - 628
     - 559
     - 550
     - 692
     - 648
     - 599
     - 625
     - 540
     - 614
   * - FF (ps)
     - 446
     - 423
     - 352
     - 358
     - 489
     - 450
     - 390
     - 421
     - 347
     - 413

Findings
~~~~~~~~

The top's port delays refer to a slice register when the SDC is read flat.
``at_mean_arrival`` picks the register nearest the mean of every register it
sees. The top's own sign-off sees the slices as macros and takes the mean of
the top's registers (540 ps at SS here), while a flat session takes the mean
of all of them (614 ps) and picks a register in slice 1::

   flat func SS: port delays of clk_fuse refer to u_slice_1/u_window/g_buffer[1].u_buffer/g_entry[6].data[0]$_DFF_P_/CLK, latency 614.4 ps

Every path from or to a top port therefore moves by about 75 ps at SS and
67 ps at FF against the top's own view. The worst top path shows it::

   Startpoint: cur_valid (input port clocked by clk_fuse)
   Endpoint: u_refill_seq/cur_ready$_SDFF_PP0_
    658.67  658.67   clock network delay (propagated)
    400.00 1058.67 v input external delay
    520.01 1461.01   clock network delay (propagated)
           -317.98   slack (VIOLATED)

The worst hold misses in shift (``hist_data`` into slice 4, ``ring_out_*``
at the top) come from the same choice, with the reference at 586 ps. The
SDC is left as it is. It needs a reference that does not move with the
slices' registers before the flat port paths mean what the top's sign-off
means. In ``sta`` the helper also has no list of macros to leave out, which
it takes from OpenROAD's database, so the SRAMs' clock pins join its mean.
Both points are open for the constraint owner.

The clock tree of this database reaches the slices 142 ps apart, and that
skew is most of every lane and broadcast miss above. Slices 2 and 3, with
the earliest clock, see the lanes late at SS, and slice 4, with the latest,
sees them change too early at FF. The 60 ps top allowance of the budgets
does not cover this skew, so the top's tree has to balance the slices more
closely.

``scan_out`` misses its 440 ps slice budget by up to 291 ps in slices 4 to
7, and the top's own path from slice 7 to ``scan_out[15]`` at the north
edge misses its 200 ps output delay by 97 ps (the worst path across at SS).
Both budgets are func-only figures for a port that is sampled in shift, but
as they stand they cannot both hold for the far slices.

Inside a slice, setup at SS is the slice's own +4.6 ps, on the same path as
in its sign-off. Hold at FF is -13.2 ps flat against +4.9 ps alone, on the
same path (``fused_data[61]`` into ``u_blend/fused[61]``, here in slice 4).
The launch-to-capture skew inside the slice is 90 ps flat and 46 ps alone,
with 26 ps of reconvergence credit. That is more than the 4 to 6 ps that
the sign-off tool's notes give for other blocks, and it should be read again
on the routed top.

Failing-input runs
------------------

Each check was run once on a bad input, on the same development inputs and
with ``FLAT_SESSIONS=func:SS`` where one session shows it. The reports are in
``build/flat/fail_annotation``, ``fail_budget``, ``no_top_spef`` and
``no_top_spef_strict``, and the logs beside them:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Bad input
     - Command
     - Outcome
   * - No routed top
     - ``make flat-timing``
     - ``flat-timing: missing build/top/results/asap7/cvf_top/base/6_final.v``
       and both top SPEFs, ``flat-timing: FAIL, inputs missing``, no session
       started
   * - Top SPEF missing in a session without the development option
     - ``sta ... scripts/flat_timing.tcl`` with ``FLAT_TOP_SPEF`` at the
       missing sign-off SPEF
     - ``FAIL missing top SPEF``, ``result=FAIL``, exit 1
   * - No top SPEF, development option
     - ``make flat-timing-dev FLAT_DEV_SPEF=none``
     - 18,385 unannotated and 1,757 partly annotated top drivers listed,
       ``ESTIMATE, not a sign-off figure``, ``result=FAIL-ESTIMATE``
   * - Slice 3 without its SPEF
     - ``make flat-timing-dev FLAT_SKIP_SLICE_SPEF=u_slice_3``
     - ``FAIL 32335 drivers inside the slices are not fully annotated``
       (32,114 unannotated, 221 partly), exit 1
   * - ``rst`` budget tightened from 500 to 250 ps
     - ``make flat-timing-dev FLAT_BUDGET_OVERRIDE='rst=input:0.25'``
     - 7 of 8 ``rst`` pins fail instead of 1, each margin 250 ps lower
       (table below), exit 1

``rst`` margins at SS, before and after the override:

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Budget
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 500 ps (ps)
     - +38.4
     - +34.4
     - -0.2
     - +47.4
     - +261.7
     - +161.1
     - +77.7
     - +92.5
   * - 250 ps (ps)
     - -211.6
     - -215.6
     - -250.2
     - -202.6
     - +11.7
     - -88.9
     - -172.3
     - -157.5

Without the top's parasitics the same database met setup at SS (+39.4 ps in
the top, +87.2 ps across, against -318.0 and -97.3 ps with the placement
estimate), which is why such a run never counts.

A session whose script file was rewritten while it ran
(``build/flat/fail_annotation_crashed``) stopped with
``Error 341: flat_timing.tcl line 1, incomplete command at end of file``. It
wrote no summary, and make reported ``func SS wrote no summary (exit 1)`` and
``flat-timing: FAIL``. Leave the scripts alone while a run is going.

Not checked
-----------

* Nothing here is on the routed top or its extraction, so no figure is a
  sign-off figure, and ``make flat-timing`` has not passed.
* The top SDC is read as committed, and its port delays then refer to a
  slice register (see Findings). Flat port paths differ from the top's own
  sign-off by that reference until the constraint changes.
* The port budgets are checked in func only. In shift, ``scan_en`` holds
  every flop on its scan input, so the lanes have no timed path, and the
  slice configuration's 4 ns shift budgets are not checked flat.
* The budget margins are read at leaf pins, not at the slice's edge, so they
  are short by the wire between those pins and the edge, and the slew that
  the top delivers at the edge is not compared with the slice model's
  ``BUFx4_ASAP7_75t_R`` driver.
* Endpoints are grouped by their worst path only, so a slice endpoint whose
  worst path comes from the top hides any failing path inside the slice.
* A partly annotated driver inside a slice whose missing loads are all in the
  top counts against the top, even where the slice's part is what is missing.
  The slice's own drivers still fail such a run.
* Recovery, removal, pulse width, slew, capacitance and fanout are not
  reported here. They stay with each level's sign-off.
* ASAP7 has one RC corner, so the SS and FF SPEFs of the slice are the same
  extraction.

Port reference and the current tree
------------------------------------

``flat_timing.tcl`` now narrows the register list of the SDC's arrival
helpers to the top's own registers each time the SDC sources them, so that
the top's port delays count from the same registers as in the top's own
sign-off, where the slices are blocks. On a copy of the clock tree that the
top's routing starts from (tree 7, placement 14b), still with placement
parasitics for the top and therefore an estimate, ``make flat-timing-dev
FLAT_SESSIONS="func:SS func:FF"`` gave::

   flat func SS: port delays of clk_fuse refer to line_sideband[236]$_DFF_P_/CLK, latency 626.0 ps
   flat func SS: top: mean arrival of clk_fuse 626.0 ps over 1861 registers
   flat func SS: u_slice_1: mean arrival of clk_fuse 550.3 ps over 4816 registers
   flat func SS: u_slice_7: mean arrival of clk_fuse 651.7 ps over 4816 registers

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Session
     - Inside slices (ps)
     - Across edges (ps)
     - Inside top (ps)
     - Budgets
   * - func SS setup
     - +4.6
     - -34.5
     - -55.6 (TNS -307.6)
     - 1,017 of 2,336 pins fail, worst -248.8 at ``u_slice_7/scan_out[0]``
   * - func FF hold
     - -16.0
     - -71.4
     - -56.5 (TNS -22,748)
     - 496 pins fail, worst -86.0 at ``u_slice_7/hist_data[26]``

The slices' mean clock arrivals spread over 101 ps (550 to 652 ps) around
the top's 626 ps, against the 60 ps that the lane budgets allow for the
skew between the top and a slice. Hold misses inside the slices (-16.0 ps,
441 endpoints) and across their edges (-71.4 ps) did not show in the top's
own timing on the slice models, which met hold by +9.1 ps. Shift mode was
not run in this session.

Flat run on top rebuild 2
-------------------------

The first flat run on a routed and extracted rebuilt top: ``make
flat-timing FLAT_WORK=build/flat_rebuild2
FLAT_TOP_RESULTS=build/top/results/asap7/cvf_top/base`` with the top's
SPEFs from its sign-off run before the ECO (``build/signoff/cvf_top.base2``)
and the slice's from *Slice sign-off run 3*, on commit ce8b0b5's
constraints (``scan_out`` with 10 ps outside, chain 16 on ``ring_clk``),
which differ from those that built the database only in those ports.
Nothing is an estimate here: every driver is annotated.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Session
     - Inside slices (ps)
     - Across edges (ps)
     - Inside top (ps)
     - Budgets
   * - func SS setup
     - +5.6
     - -13.2 (91 endpoints)
     - +14.0
     - 518 of 2,336 pins fail, worst -60.2 at ``u_slice_6/bc_rd_addr[11]``
   * - func FF hold
     - +7.0
     - -15.2 (184)
     - -8.2 (12)
     - 865 pins fail, worst -28.2 at ``u_slice_1/hist_data[48]``
   * - shift SS setup
     - +9,064.9
     - +7,273.2
     - +7,263.1
     - not checked in shift
   * - shift FF hold
     - +7.0
     - -16.3 (3)
     - -163.0 (49, ``ring_out_*``)
     - not checked in shift

Hold inside the slices, +7.0 ps flat, is now better than the slice's own
+3.8 ps. The chain outputs keep 450 to 577 ps of their 600 ps budget. The
lanes do not meet their budgets:

* At SS every lane of slices 0, 6 and 7 misses by 38 to 53 ps, and the
  history lanes of slice 5 by 32.5 ps. The mean clock arrivals inside the
  slices lie within 41 ps of the top's 615.5 ps (574.5 to 642.5 ps), so
  the top's own paths to these slices take more than the 70 ps that the
  budgets give them.
* At FF the lanes of every slice but slice 6 change before their -40 ps
  minimum, by up to 28.2 ps (slice 1).

The top's lane paths are short: from the west edge pin to the slice's pin
within 6 um, through the port buffer and up to two hold buffers (slice 0
has three cells on ``cur_data[4]``, slice 1 two and slice 6 one, read from
the routed database). The misses therefore do not come from wire. The
likely reading, not checked path by path, is the one that the budget
derivation already names: with about 615 ps of insertion on both sides,
the 5% derate costs a lane about 50 ps at SS, and together with the hold
buffers' delay that exceeds the 70 ps allowance. The budgets, the top's
lane paths and the balance window have to be derived again from these
figures. The shift-mode port hold (-163 ps on
``ring_out_*``) is the tree imbalance that the next rebuild's clock stage
corrects.

Lead D of the forwarded clocks on this layout (``FIGURE clock_lead``):

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16

   * - Port
     - Corner
     - Lead D (ps)
     - Register spread (ps)
     - Edge at the pin (ps)
   * - ``clk_out_west``
     - SS
     - 414.8
     - 79.8
     - 212.7
   * - ``clk_out_west``
     - TT
     - 306.9
     - 59.0
     - 167.0
   * - ``clk_out_west``
     - FF
     - 245.7
     - 48.1
     - 142.0
   * - ``clk_out_east``
     - SS
     - 378.2
     - 71.2
     - 227.3
   * - ``clk_out_east``
     - TT
     - 271.9
     - 49.8
     - 180.5
   * - ``clk_out_east``
     - FF
     - 210.5
     - 38.6
     - 154.8

The registers on each port spread over 39 to 80 ps, wider than the 30 ps
window that the neighbours' registers are given. The interface table was
not filled from this layout, since the next rebuild's tree will move D.

Flat run on top rebuild 3
-------------------------

``make flat-timing FLAT_WORK=build/flat_rebuild3
FLAT_TOP_RESULTS=build/top3/results/asap7/cvf_top/base`` with the top's
SPEFs from a partial sign-off run of the same database
(``build/signoff/cvf_top.rebuild3_base_par``, ``--only parasitics``) and
the slice's from *Slice sign-off run 3*, commit 1db384a's constraints.
This is rebuild 3 before its ECO; every driver is annotated.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Session
     - Inside slices (ps)
     - Across edges (ps)
     - Inside top (ps)
     - Budgets
   * - func SS setup
     - +5.6
     - -28.4 (196 endpoints)
     - -27.4
     - 1,032 of 2,336 pins fail, worst -55.7 at ``u_slice_0/cur_data[1]``
   * - func FF hold
     - +7.0
     - +8.5
     - -22.2 (``fused_*`` outputs)
     - all pass, worst +3.9 at ``u_slice_1/hist_data[0]``
   * - shift SS setup
     - +9,064.9
     - +7,271.2
     - +7,553.6
     - not checked in shift
   * - shift FF hold
     - +7.0
     - +38.5
     - -5.1 (3 endpoints)
     - not checked in shift

Against rebuild 2, hold across the edge went from -15.2 to +8.5 ps, the
FF budgets from 865 failing pins to none, and shift-mode hold on
``ring_out_*`` from -163 ps to a pass (the trees balanced in shift). At SS
every lane of every slice now misses its budget, by 5 to 56 ps, and the
worst path across (-28.4 ps) is a history lane into slice 0, which in
sign-off's view through the slice's timing model missed by 2.7 ps.

The mean clock arrival over each slice's registers against the top's:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Slice
     - SS (ps)
     - FF (ps)
     - worst lane margin SS (ps)
     - lanes at FF
   * - 0
     - -56.0
     - -21.1
     - -55.7
     - pass
   * - 1
     - -23.3
     - -4.4
     - -23.5
     - pass, +3.9
   * - 2
     - -7.3
     - -4.3
     - -35.2
     - pass
   * - 3
     - -5.4
     - -4.1
     - -6.3
     - pass
   * - 4
     - -10.3
     - -8.6
     - -11.2
     - pass
   * - 5
     - -34.5
     - -14.2
     - -35.4
     - pass
   * - 6
     - -35.0
     - -3.3
     - -35.8
     - pass
   * - 7
     - -45.6
     - -6.7
     - -45.7
     - pass

Read together with rebuild 2's run, the lane margins follow the slice's
arrival against the top's: at SS a lane keeps about the slice's lead
over the top's registers (slices 3 and 4 miss by their 5 to 10 ps, slice 0
by its 56 ps), and at FF the worst, slice 1's, keeps its 4.4 ps lag
behind them less 0.5 ps.
The budgets (inputs 470 and 570 ps at most, -40 ps at least) thus leave
a window of almost nothing: a slice must stand level with the top's
registers at SS and at FF at once, while the slices stand 1 to 39 ps
later against them at FF than at SS (the far ones the most). Slice 2's lanes miss by more than
its lead alone, which this run does not explain. No tree balance meets
these budgets; they have to be derived again with the OCV of about
600 ps of insertion on both sides and that corner spread counted, widening
the lanes' window by about 45 ps, and the slice closed against them. The
clock stage of rebuild 3 set the slices ahead of the top's registers at
SS, since its measure counted the broadcasts' hold as well as the lanes.

Lead D of the forwarded clocks on this layout (``FIGURE clock_lead``):

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16

   * - Port
     - Corner
     - Lead D (ps)
     - Register spread (ps)
     - Edge at the pin (ps)
   * - ``clk_out_west``
     - SS
     - 425.2
     - 82.8
     - 156.4
   * - ``clk_out_west``
     - TT
     - 322.3
     - 50.4
     - 121.3
   * - ``clk_out_west``
     - FF
     - 264.4
     - 33.4
     - 101.1
   * - ``clk_out_east``
     - SS
     - 395.8
     - 80.1
     - 163.4
   * - ``clk_out_east``
     - TT
     - 293.8
     - 49.4
     - 127.9
   * - ``clk_out_east``
     - FF
     - 235.2
     - 34.8
     - 107.6

The interface specification's table now gives each of these 15 ps either
side, rounded to 5 ps.

Flat run on the ECO of top rebuild 3
------------------------------------

``make flat-timing FLAT_WORK=build/flat_rebuild3_eco
TOP_SIGNOFF_RESULTS=build/top3/results/asap7/cvf_top/eco`` with the top's
SPEFs from its sign-off run (``build/signoff/cvf_top.rebuild3_eco``) and
the slice's from *Slice sign-off run 3*, constraints of commit af4f07b.
This is the database that sign-off read last; every driver is annotated.
``flat-timing: FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Session
     - Inside slices (ps)
     - Across edges (ps)
     - Inside top (ps)
     - Budgets
   * - func SS setup
     - +5.6
     - -17.4 (127 endpoints)
     - +12.9
     - 1,029 of 2,336 pins fail, worst -44.0 at ``u_slice_0/cur_data[1]``
   * - func FF hold
     - +7.0
     - +2.0
     - -5.5 (5 ``fused_*`` outputs)
     - 128 pins fail (all lanes of slice 7), worst -3.1 at
       ``u_slice_7/hist_data[48]``
   * - shift SS setup
     - +9,064.9
     - +7,290.2
     - +7,557.2
     - not checked in shift
   * - shift FF hold
     - +7.0
     - +32.5
     - +4.8
     - not checked in shift

Against the run on the base (*Flat run on top rebuild 3*), the ECO's
clock trims took the worst path across from -28.4 to -17.4 ps and the
worst SS lane budget from -55.7 to -44.0 ps (slice 0 moved 12 ps later),
while slice 7, trimmed later too, now misses its lanes' FF budget by up
to 3.1 ps. The worst path across is ``hist_data[33]`` into
``u_slice_0/history_west[33]``, which sign-off passes through the slice's
timing model (setup +8.3 ps there over the whole top): flat timing reads
this lane about 25 ps worse than the model does. In shift mode the top's
hold passes here (+4.8 ps), with the port delays of ``scan_clk``
referred to ``line_sideband[53]``; sign-off, which takes another reference
register at FF, reads ``rst_n`` into the fusion reset synchronizer at
-1.9 ps. The slices' ``rst`` inputs miss their SS budget on slices 5, 6
and 7 (-16.6 to -31.8 ps).

The lead of the forwarded clocks stays inside the interface table's
ranges at every corner: ``clk_out_west`` 429.0, 325.1 and 266.2 ps,
``clk_out_east`` 400.2, 296.9 and 237.2 ps at SS, TT and FF.

Flat run on the swap round of top rebuild 3
-------------------------------------------

``make flat-timing FLAT_WORK=build/flat_rebuild3_eco2
TOP_SIGNOFF_RESULTS=build/top3/results/asap7/cvf_top/eco2`` with the
top's SPEFs from its sign-off run (``build/signoff/cvf_top.rebuild3_eco2``)
and the slice's from *Slice sign-off run 3*, commit 535f0cb. This is the
database that gives ``SIGNOFF OPEN cvf_top`` with only the ``ir`` row
open. ``flat-timing: FAIL``, on the slice budgets and the lanes alone:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Session
     - Inside slices (ps)
     - Across edges (ps)
     - Inside top (ps)
     - Budgets
   * - func SS setup
     - +5.6
     - -17.4 (127 endpoints)
     - +12.9
     - 1,029 of 2,336 pins fail, worst -44.0 at ``u_slice_0/cur_data[1]``
   * - func FF hold
     - +7.0
     - +2.0
     - +4.3
     - 128 pins fail (the lanes of slice 7), worst -3.1 at
       ``u_slice_7/hist_data[48]``
   * - shift SS setup
     - +9,064.9
     - +7,290.2
     - +7,557.2
     - not checked in shift
   * - shift FF hold
     - +7.0
     - +32.5
     - +4.8
     - not checked in shift

The swaps mended the top's output hold at FF (-5.5 to +4.3 ps) and
changed nothing else that flat timing reads. Lead D: ``clk_out_west``
429.0, 325.1 and 266.2 ps, ``clk_out_east`` 401.1, 297.4 and 237.5 ps at
SS, TT and FF, inside the interface table's ranges.

Lane room in the slice and the top's clock paths to the slices
---------------------------------------------------------------

Two reports read after *Flat run on top rebuild 3*, to find what a new
set of lane budgets could take.

``make slice-lanes`` (run again at 0b7b23b with the broadcasts and the
reset added, the lane figures unchanged; the signed-off slice,
``build/slice/results/asap7/cvf_slice/eco/6_final.odb``, with *Slice
sign-off run 3*'s parasitics and the slice's functional constraints, one
corner a session) gives the lanes' own slack inside the slice:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Lane
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst pin (setup, hold)
   * - ``cur_data`` in
     - +135.2
     - +8.1
     - ``cur_data[55]``, ``cur_data[19]``
   * - ``hist_data`` in
     - +14.5
     - +3.8
     - ``hist_data[33]``, ``hist_data[34]``
   * - ``fused_data`` out
     - +141.5
     - +5.9
     - ``fused_data[5]``, ``fused_data[52]``
   * - ``bc_*`` in
     - +192.7
     - +5.6
     - ``bc_rd_addr[6]``, ``bc_rd_en[3]``
   * - ``rst`` in
     - +221.7
     - +14.5
     - ``rst``

``hist_data[33]`` reaches its capture register ``history_west[33]``
through nine ``BUFx2`` hold buffers and its input buffer, 284 ps at SS,
which the -40 ps minimum asks for.

``make slice-clock-paths FLAT_TOP_RESULTS=build/top3/results/asap7/cvf_top/eco``
with that database's sign-off parasitics (``build/signoff/cvf_top.rebuild3_eco``)
and the slice models of rebuild 3 walks the top's clock path back from
each slice's clk pin to the test clock mux:

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 14 14 14 14

   * - Slice
     - clk vs top mean, SS (ps)
     - clk vs top mean, FF (ps)
     - Cells SS (ps)
     - Wire SS (ps)
     - Cells FF (ps)
     - Wire FF (ps)
   * - 0
     - -302.9
     - -173.6
     - 205.4
     - 41.9
     - 117.4
     - 41.0
   * - 1
     - -282.6
     - -163.0
     - 224.7
     - 42.9
     - 127.3
     - 41.6
   * - 2
     - -266.6
     - -162.9
     - 260.2
     - 23.4
     - 145.9
     - 23.1
   * - 3
     - -264.7
     - -162.8
     - 264.9
     - 20.5
     - 149.1
     - 20.0
   * - 4
     - -269.5
     - -167.1
     - 263.7
     - 17.0
     - 148.0
     - 16.8
   * - 5
     - -293.8
     - -172.8
     - 228.1
     - 28.4
     - 131.4
     - 27.9
   * - 6
     - -294.3
     - -161.9
     - 200.3
     - 55.6
     - 115.8
     - 54.3
   * - 7
     - -288.0
     - -157.1
     - 198.6
     - 63.6
     - 112.8
     - 62.2

Wire delay is the same at both corners, while cell delay falls by a factor
of about 1.75, so the more of a slice's clock delay lies in wire, the later
that slice stands against the top's registers at FF compared with SS. Most
of the far slices' wire is one unrepeated leg each: from the repeater
``wire2314`` in the channel to the delay buffers at slice 7's clk pin,
150 um and 37.8 ps at SS (29.7 ps to slice 6), and from ``wire2313`` to
slice 0's, 146 um and 21.2 ps; the shared net ``clknet_1_0_0_clk_fuse_root``
adds 16.6 ps. The tree stage puts the balance's delay buffers at each
slice's clk pin, so a slice that needs none keeps the long leg, while the
middle slices' delay lies in buffer chains near the root. Repeating those
legs, or spreading the delay buffers along them, would make the far
slices' clock scale with the corner as the top's registers do; the flow
has not been changed for it.

Flat run on top rebuild 4
-------------------------

``make flat-timing FLAT_WORK=build/flat_rebuild4
FLAT_TOP_RESULTS=build/top4/results/asap7/cvf_top/base`` with the top's
SPEFs from a partial sign-off run of that database (``signoff run
signoff/cvf_top.toml -D top_work=build/top4 -D top_variant=base --only
parasitics``, ``build/signoff/cvf_top.rebuild4_base_par``), the slice of
*Slice sign-off run 3* with its SPEFs, and the slice budgets derived
again at the commit of this record (*Slice port budgets*: lanes 540 and
600 ps, minima -45 ps, broadcasts and reset 560 ps), which that slice was
not closed against. This is the routed base of *Top rebuild 4*, before any
ECO. ``flat-timing: FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Session
     - Inside slices (ps)
     - Across edges (ps)
     - Inside top (ps)
     - Budgets
   * - func SS setup
     - +5.6
     - -21.7 (196 endpoints)
     - -27.6 (1)
     - 259 of 2,336 pins fail, worst -31.2 at ``u_slice_5/hist_data[35]``:
       the history lanes of slices 0, 5, 6 and 7 and 2 of slice 2, and one
       broadcast of slice 0 (-3.8 ps)
   * - func FF hold
     - +7.0
     - +10.7
     - -10.6 (22)
     - all pass, worst +9.1 at slice 7's lanes
   * - shift SS setup
     - +9,064.9
     - +7,283.7
     - +7,555.0
     - not checked in shift
   * - shift FF hold
     - +7.0
     - +22.4
     - -5.7 (3)
     - not checked in shift

The current lanes keep +9.0 ps or more at SS against 540 ps, the
broadcasts +30.6 ps or more on slices 1 to 7, the reset +28.8 ps or more;
against the first budgets (470, 570, 500 ps) the current lanes of slices
5 to 7 would miss by about 60 ps. The worst path across is
``hist_data[424]`` into ``u_slice_6/history_west[40]`` (-21.7 ps), through
a top hold buffer that global route added (29.6 ps) and the slice's nine
RVT hold buffers. The top's own misses are those that the ECO round mends
on every rebuild: the address generator path at SS and the port-fed
registers at FF. The lead D stays inside the interface table's ranges at
SS, TT and FF (``clk_out_west`` 424.9, 321.7 and 263.9 ps,
``clk_out_east`` 397.5, 294.9 and 236.3 ps).

Flat run on top rebuild 5
-------------------------

``make flat-timing FLAT_WORK=build/flat_rebuild5 FLAT_SESSIONS="func:SS
func:FF"`` on *Top rebuild 5*'s routed base, with its parasitics from a
partial sign-off run (``build/signoff/cvf_top.rebuild5_base_par``) and
slice route 5's netlist with the parasitics of a partial sign-off run of
that slice (``build/signoff/cvf_slice.slice2_par``), the derived budgets
of commit 2a52924. Slice route 5 is the slice whose views the top was
built on; its ECO left the -24.9 ps gather path that slice route 6 does
not have. Only the two func sessions ran. ``flat-timing: FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Session
     - Inside slices (ps)
     - Across edges (ps)
     - Inside top (ps)
     - Budgets
   * - func SS setup
     - -24.9 (56, slice route 5's gather path)
     - -0.2 (1)
     - -6.3 (1)
     - 201 pins fail, worst -20.0 at ``u_slice_5/hist_data[16]``: history
       lanes of slices 5 to 7 (and 2 of slice 2), current lanes of slices 6
       and 7 by 4.5 ps or less
   * - func FF hold
     - +6.7
     - -4.4 (67)
     - -10.9 (22)
     - 156 pins fail, worst -9.9 at ``u_slice_0/cur_data[45]``: the lanes
       of slice 0, and slice 7's history lanes by 1.8 ps or less

Against rebuild 4 the worst path across at SS went from -21.7 to -0.2 ps.
The slices' mean register arrival against the top's (594.9 ps at SS,
358.0 ps at FF):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22

   * - Slice
     - SS (ps)
     - FF (ps)
   * - 0
     - 0.0
     - +15.4
   * - 1
     - -14.3
     - +2.3
   * - 2
     - -13.5
     - -6.8
   * - 3
     - -14.5
     - -8.0
   * - 4
     - -11.9
     - -9.3
   * - 5
     - -22.7
     - -8.0
   * - 6
     - -21.2
     - +5.7
   * - 7
     - -19.8
     - +7.6

Against rebuild 4 the offset moved slices 0 and 5 to 7 later by 12 to
40 ps at SS and slice 1 by 6 ps, and left slices 2 to 4 within 4 ps; slice 0 now
stands 15.4 ps after the top's registers at FF and misses its lanes'
minimum there, while slices 5 to 7 still stand about 20 ps ahead at SS:
their spread between the corners (14 to 27 ps) is what no balance of one
delay chain can meet. The top's own misses are those that its ECO rounds
mend.

Flat run on top rebuild 6's first round
---------------------------------------

``make flat-timing FLAT_WORK=build/flat_rebuild6_eco`` with the four
sessions func and shift at SS and FF, on *Top rebuild 6*'s first routed
round (threshold swaps alone, ``build/top6/.../eco``) with the parasitics
of a partial sign-off run of it (``build/signoff/cvf_top.rebuild6_eco_par``),
and slice route 6's netlist (the signed-off slice) with the parasitics of
a partial sign-off run of that slice (``build/signoff/cvf_slice.slice3_par``);
scripts of commit 34c6a40, 20:45 to 20:55 UTC. ``flat-timing: FAIL``, on
the budgets at FF alone.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Session
     - Inside slices (ps)
     - Across edges (ps)
     - Inside top (ps)
     - Budgets
   * - func SS setup
     - +7.9
     - +31.6
     - +10.2
     - all pass; history lanes +11.9 (slice 7) to +24.3 ps (slice 2),
       current lanes +54.1 ps or more, fused outputs +86.6 ps or more
   * - func FF hold
     - +6.0
     - +2.2
     - +0.4
     - 256 pins fail: the current and history lanes of slices 5 (worst
       -2.5 ps) and 7 (worst -2.9 ps at ``u_slice_7/cur_data[47]``); the
       other slices' lanes +3.7 to +9.6 ps
   * - shift SS setup
     - +9,068.1
     - +7,291.4
     - +7,553.7
     - checked in func only
   * - shift FF hold
     - +6.0
     - +17.3
     - +0.7
     - checked in func only

Against rebuild 5 the worst path across went from -0.2 to +31.6 ps at SS
and from -4.4 to +2.2 ps at FF, and the budget misses from 201 pins at SS
(worst -20.0 ps) and 156 at FF (-9.9 ps) to none at SS and 256 pins at
FF (-2.9 ps). The forwarded clocks' lead D passes at both corners (west
432.7/266.4 ps, east 404.2/237.4 ps at SS/FF). The slices' mean register
arrival against the top's (593.1 ps at SS, 356.4 ps at FF) now lies
between -21.9 and -9.5 ps at SS and -8.9 and +3.4 ps at FF; slices 5 and 7
stand latest at FF (+3.1, +3.4 ps).

The top session's own reading of the lane budgets in the routed ECO took
SS as the short side of slices 0 and 7 (-0.2 and -0.7 ps), where flat
timing reads +13.2 and +11.9 ps; at FF the two agree within 0.4 ps on
slice 7. The second round therefore takes the misses from this flat run
(``TOP_ECO2_FLAT_DIR``) and swaps the port buffers of the short lanes one
threshold slower, within the group's room at SS.

Flat run on top rebuild 6's second round
----------------------------------------

The same sessions on the second round of threshold swaps
(``build/top6/.../eco2``, parasitics of the partial sign-off run
``build/signoff/cvf_top.rebuild6_eco2_par``, the same slice netlist and
parasitics), scripts of commit 7ecbc13, 21:26 to 21:37 UTC.
``flat-timing: FAIL``, on the budgets alone, by 0.7 ps at most.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Session
     - Inside slices (ps)
     - Across edges (ps)
     - Inside top (ps)
     - Budgets
   * - func SS setup
     - +7.9
     - +19.4
     - +10.2
     - 2 pins fail, worst -0.4 ps at ``u_slice_7/hist_data[18]``; slice 5's
       history lanes +11.6 ps
   * - func FF hold
     - +6.0
     - +5.0
     - +0.4
     - 111 pins fail: slice 5's lanes (64 current, 40 history, worst
       -0.7 ps at ``u_slice_5/cur_data[41]``) and 7 of slice 7's current
       lanes (-0.2 ps); the other slices +3.9 ps or more
   * - shift SS setup
     - +9,068.1
     - +7,287.5
     - +7,553.7
     - checked in func only
   * - shift FF hold
     - +6.0
     - +21.0
     - +0.7
     - checked in func only

The lane port buffers in RVT brought slices 5 and 7 within 0.7 ps at FF
(from -2.5 and -2.9 ps). The round's clock trim, which reads the budgets
in the top's own session, also swapped slice 7's delay buffer nearest
its pin from LVT to SLVT, which took its history lanes from +11.9 to
-0.4 ps at SS; that session reads slice 7's SS side about 12 ps short of
flat timing. The lead D passes (west 430.5/265.7 ps, east 402.0/236.7 ps
at SS/FF).

Flat run on top rebuild 6's third round
---------------------------------------

The same sessions on the third round of threshold swaps
(``build/top6/.../eco3``, parasitics of the partial sign-off run
``build/signoff/cvf_top.rebuild6_eco3_par``, the same slice netlist and
parasitics), scripts and budgets of commit ad4ab6a (history lanes 604 ps,
*Slice sign-off run 5*), 23:34 to 23:45 UTC. ``flat-timing: PASS``: every
slack of both modes and every slice port budget in all eight places.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Session
     - Inside slices (ps)
     - Across edges (ps)
     - Inside top (ps)
     - Budgets
   * - func SS setup
     - +7.9
     - +18.0
     - +10.2
     - 0 of 2,336 pins fail; worst +2.1 ps at ``u_slice_7/hist_data[18]``,
       then slice 5's history lanes +6.8 ps
   * - func FF hold
     - +6.0
     - +6.6
     - +0.3
     - 0 of 2,336 pins fail; worst +0.9 ps at ``u_slice_7/cur_data[47]``,
       slice 7's history lanes +1.1 ps, slice 5's lanes +1.3 ps (current)
       and +1.4 ps (history), the other slices +3.8 ps or more
   * - shift SS setup
     - +9,068.1
     - +7,286.2
     - +7,553.7
     - checked in func only
   * - shift FF hold
     - +6.0
     - +21.3
     - +0.6
     - checked in func only

The round's lane windows read from the flat run of the second round
(*Top rebuild 6*, third round) predicted slice 5's worst lane at +1.3 ps
and slice 7's at +0.6 ps; this run reads +1.3 and +0.9 ps. The lead D
passes (west 429.3/265.3 ps, east 400.8/236.4 ps at SS/FF).

An earlier start of this run and of the sign-off run on the same database
(23:27 UTC) stopped at once when the disk filled; superseded work folders
were deleted and both were started again.

The slices' mean register arrival M at SS, read two ways on the same
database: flat timing (this run's ``budgets.rpt``) and the slice clock
pin's arrival in a session with sign-off's func SS inputs plus the views'
mean insertion delay (255.4 ps). Flat timing reads M 3.8 to 5.0 ps later
on every slice (slice 0 572.6 against 567.6 ps, slice 7 565.5 against
561.5 ps). The views' delay is taken with an ideal edge at ``clk``, while
the slices' clock pins see 17.7 to 22.1 ps of slew at SS; slices 0 and 6,
with the slowest edges (22 ps), read the largest offsets. This explains
about 4 ps of the up to 12 ps by which the top's two-corner session read
slices 0 and 7's budgets at SS more pessimistically than flat timing on
rebuild 6; the rest was not traced.
