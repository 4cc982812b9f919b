Slice rebuild for the forwarded clocks
======================================

The slice was built again from its RTL because two of its inputs changed:
its simulation checkers now wait for a functional reset after a scan shift
(code that synthesis drops), and its port budgets were derived again for
the forwarded clocks (*Sizes and margins*, *Slice port budgets*). Every
stage ran with 8 threads from ``make slice-final``, then ``make
slice-views``, which runs the routed ECO (``flow/common/eco_repair.tcl``)
and writes the views.

Slice route 2
-------------

The first build took lane budgets of 500 ps (``cur_data``) and 600 ps
(``hist_data``) with a minimum of -50 ps, and ``fused_data`` at 480 ps with
-80 ps. Synthesis to the clock tree took 10 minutes, global route 5 and
detailed route 31.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Other
   * - Clock tree, before repair
     - -152.0
     - -93.0
     -
     - setup skew 239.9 ps to the gate table's clock gate
   * - Clock tree, after repair
     - -7.6
     - -10.3
     - 4,113
     - 3,474 in the previous build
   * - Global route, after repair
     - -4.9
     -
     - 264
     - no overflow, 54% utilization
   * - Final, extracted
     - -5.1
     - -16.3
     -
     - 0 routing violations
   * - Routed ECO
     - +6.2
     - -8.8
     - 23
     - RSZ-0064 on eight history lanes

The ECO met setup by two threshold swaps but could not close hold on the
history lanes::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 23 hold buffers.

On ``history_west[22]`` the lane already carried eight hold buffers, and
its capture register was clocked 46 ps after the reference register at FF
(5% OCV on both and its place at the west edge), against 27 ps before it at
SS::

   hold, FF:   arrival 209.4 ps, required 218.3 ps, slack  -8.8 ps
   setup, SS:  arrival 1156.5 ps, required 1173.7 ps, slack +17.2 ps

Each BUFx2 adds 11.3 ps at FF and 28 ps at SS, so the one more buffer that
hold needs costs the 17 ps of setup. The window between a 600 ps maximum and
a -50 ps minimum was too narrow for the lane. The budgets were derived again
with a 70 ps allowance and a -40 ps minimum (lanes at 470 and 570 ps,
``fused_data`` at 450 ps), and the top's clock stage now puts each slice
0 to 20 ps ahead of its own registers, which the smaller allowance and
minimum take into account. The slice was built again from the floorplan
(slice route 3).

Slice route 3
-------------

The second build took lanes of 470 and 570 ps with a minimum of -40 ps, and
``fused_data`` at 450 ps with -80 ps (commit 38b7395). Its synthesis was
not repeated, because only the constraints changed. Detailed route took
36 minutes with 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Other
   * - Clock tree, before repair
     - -152.0
     - -83.0
     -
     -
   * - Clock tree, after repair
     - -7.4
     - +9.9
     - 4,116
     -
   * - Global route, after repair
     - -4.9
     -
     - 259
     - no overflow, 54% utilization
   * - Final, extracted
     - -12.4
     - +3.4
     -
     - 0 routing violations
   * - Routed ECO
     - +5.6 (sign-off)
     - +3.8 (sign-off)
     - 0
     - five threshold swaps, 0 routing violations

The lanes now close hold inside their window: the worst hold path at the
final report was ``fused_data[52]`` at +2.2 ps. What setup missed lay on
the write data of an SRAM, ``u_window/g_buffer[1].u_buffer/read_pointer[3]``
into ``u_window/g_sram[7].u_sram/u_macro``, which the ECO closed by moving
three BUFx2 and one OA211x2 to SLVT::

   ECO input: setup -12.4 ps, hold 3.4 ps, 0 slew or capacitance violations
   ECO change: swapped the threshold of u_window/place4114 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL

The first ECO on this database also took the cells beside each swapped one
off their routes and routed 224 nets again, and its router had not ended
after 20 minutes. The ECO now leaves a threshold swap in place with its
wires, since the three flavours of a cell share one layout, and was run
again: its router still revisits the whole slice (472 violations after the
first pass, 0 after the last), which took 22 minutes.

The slice's mean clock arrival at its registers, which its views record and
the top's clock stage reads, is 255.5 ps at SS, 192.9 ps at TT and 157.4 ps
at FF.

Slice sign-off run 2
--------------------

``signoff run signoff/cvf_slice.toml -j 6 --record --out
build/signoff/cvf_slice.full`` on the ECO's database first ended in
``SIGNOFF FAIL`` with 27 checks passing: gatesim failed every run at cycle
2, where the testbench, now clocked from the forwarded clocks from time 0,
checked ``fused_valid`` before any reset had reached the slices (random and
all-ones start states)::

   fail synth/test=vectors: ... ERROR at 0.632 ns cycle 2: fused_valid with no pixel accepted 17 cycles earlier

The testbench now checks the fused outputs from the first fusion release,
and the run was made again (commit 2511b7b's testbench)::

   SIGNOFF PASS cvf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +5.6 ps and hold +3.8 ps over both modes and corners, 53.2 mW, cell
area 4,492.8 um2, 216,313 um of wire. DRC ran on 44 of the 217 windows.
Mutants: three survivors, the gate table's write strobe in reset and the
write buffer's entry enable without ``push`` (twice), which no test can
tell from the design (see the testbench's notes).


Slice route 4
-------------

The chain outputs' budget was derived again (*Slice port budgets*): 600 ps
outside the slice in place of 440 ps, with the top's ``scan_out`` ports
given no delay outside in ``func`` mode. The slice was built again from the
floorplan by ``make slice-views`` with 6 threads (12:17 to 13:44 UTC), on
the RTL and flow of slice route 3.

The result is the same slice. Global route read -4.9 ps of setup (TNS
-24.7 ps), the detailed route ended with 0 violations in 44 min 55 s, the
final report read -12.4 ps, and the ECO made the same five threshold swaps
as on route 3, with its router revisiting the whole slice (472 violations
after the first pass, 0 after the last). The netlist and the timing views
at every corner are identical to route 3's byte for byte, and only the GDS
header differs. The chain outputs kept their slack (+244 and +284 ps at
440 ps), so the new budget leaves them 84 ps.

Slice sign-off run 3
--------------------

``signoff run signoff/cvf_slice.toml -j 6 --record --out
build/signoff/cvf_slice.full`` on the ECO's database of route 4 (commit
2fb19b5)::

   SIGNOFF PASS cvf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal run 2's: setup +5.6 ps, hold +3.8 ps, 53.2 mW, cell area
4,492.8 um2, 216,313 um of wire.

Slice rebuild on the derived budgets
------------------------------------

The slice budgets were derived again from flat timing on the signed-off
top (*Slice port budgets*): current lanes 540 ps and history lanes
600 ps at most, both -45 ps at least, broadcasts and the reset 560 ps,
the chain inputs 500 ps, the fused lane 450 and -80 ps as before. The tree
stage now pads the history lanes in SLVT (``flow/common/post_cts.tcl``).
The slice was built again from the floorplan in a folder of its own
(``make slice-views SLICE_WORK=/var/cache/cvf-build/slice2``, 6 threads,
from 09:34 UTC, synthesis unchanged), beside the top's rebuild 4, so that
the slice of *Slice sign-off run 3* stays in place for the records that
read it.

* Tree stage: 552 buffers of the history lanes swapped to SLVT and 264
  ``BUFx2`` in SLVT added ahead of their capture registers, no lane left
  short of the 10 ps hold margin; after the stage's repair setup -0.14 ps
  and hold +9.91 ps on the placement estimate (route 4's tree stage:
  -7.35 and +9.91 ps).
* Global route: no overflow (19.47%); its repair ended at -15.1 ps of
  setup (19 endpoints, the test enable of a clock gate in the history
  window worst) and added 246 hold buffers, the history lanes' capture
  registers last among them (+6.1 ps at ``history_west[25]``).
* Detailed route: 217,249 um in 41 min 48 s. Final report: setup
  -7.61 ps (TNS -9.74 ps, inside the history window's read path), hold
  +3.12 ps.
* Routed ECO: the 16 slew violations that routing left on inputs in the
  gate table (325 to 334 ps against 320 ps) sent the ECO's slew repair to
  insert four ``BUFx16f`` in RVT; one of them, ``u_gather/wire9959``,
  drives 103 loads over 68.9 fF, whose far end sees 239 ps of slew, and
  after routing the ECO's final report read -24.9 ps of setup
  (``u_gather/parity_s8[0]`` to ``u_gather/twist_s9[49]``, TNS -93.6 ps).
  The slice was not signed off; its sign-off run was stopped at its start.

``make slice-lanes`` on this ECO's database with the flow's own extraction
(one RC set serves every corner on this kit), against the derived budgets:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24

   * - Ports
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``cur_data`` in (540, -45 ps)
     - +36.4
     - +6.0
   * - ``hist_data`` in (600, -45 ps)
     - +14.3
     - +6.4
   * - ``fused_data`` out (450, -80 ps)
     - +142.1
     - +7.0
   * - ``bc_*`` in (560, 0 ps)
     - +132.3
     - +5.5
   * - ``rst`` in (560, 0 ps)
     - +162.3
     - +13.8

The history lanes keep the room of *Slice sign-off run 3* (+14.5 and
+3.8 ps) inside a window 35 ps wider. Global route's repair put 246 RVT
hold buffers back, among them on the history lanes' capture registers, so
the SLVT padding kept less than the what-if's 60 ps.

The slew repair now keeps the top's margin of 20% at global route
(``SLEW_MARGIN`` in the slice's backend settings), and the slice was built
again from its tree stage in another folder
(``make slice-views SLICE_WORK=/var/cache/cvf-build/slice3``, from 11:28
UTC).

Slice route 6
~~~~~~~~~~~~~

The same build from the tree stage on, with the slew margin
(``make slice-views SLICE_WORK=/var/cache/cvf-build/slice3``, commit
905332f's backend settings, 6 threads, from 11:28 UTC, the floorplan and
placement of slice route 5 copied with their stamps):

* Tree stage: the same 552 swaps and 264 SLVT ``BUFx2`` as route 5.
* Global route: no overflow (19.47%); the slew repair found 4 violations
  on global route's parasitics and inserted 5 buffers; setup -15.1 ps,
  243 hold buffers.
* Detailed route: 217,208 um in 44 min 39 s, with top rebuild 5 routing
  beside it. Final report: setup -6.11 ps (TNS -8.88 ps), hold +1.18 ps,
  no slew violation.
* Routed ECO: no slew or capacitance violation to mend; threshold swaps
  for setup, as on route 4.
* Views written from the ECO's database at 14:10 UTC.

Slice sign-off run 4
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cvf_slice.toml -D slice_work=build/slice3 -j 6
--record --out build/signoff/cvf_slice.run4`` on slice route 6's ECO
database (configuration of commit 905332f with the derived budgets)::

   SIGNOFF PASS cvf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +7.9 ps and hold +4.6 ps over both modes and corners, 53.3 mW,
cell area 4,510.1 um2, 217,200 um of wire; ``record`` wrote the figures to
``runs/signoff.csv``. ``make slice-lanes`` with this run's parasitics
reads the room against the derived budgets:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24

   * - Ports
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``cur_data`` in (540, -45 ps)
     - +35.1
     - +5.6
   * - ``hist_data`` in (600, -45 ps)
     - +12.7
     - +5.9
   * - ``fused_data`` out (450, -80 ps)
     - +145.2
     - +5.8
   * - ``bc_*`` in (560, 0 ps)
     - +130.8
     - +4.6
   * - ``rst`` in (560, 0 ps)
     - +160.6
     - +14.2

This slice is not yet in the top: *Top rebuild 5* runs on slice route 5's
views, whose port arcs come from the same tree stage and budgets.

Slice sign-off run 5
~~~~~~~~~~~~~~~~~~~~

The history lanes' maximum went from 600 to 604 ps (``flow/slice/cvf_slice.sdc``
and ``signoff/cvf_slice.toml``, doc *Slice port budgets*): flat timing on
top rebuild 6's second round read slice 7's history lanes up to 0.4 ps
over 600 ps at SS while its current lanes stood up to 0.2 ps inside their
-45 ps minimum at FF (*Flat run on top rebuild 6's second round*). The
slice database is slice route 6's as signed off in run 4, built on the
600 ps budget; it was not built again.

``signoff run signoff/cvf_slice.toml -D slice_work=build/slice3 -j 6
--record --out build/signoff/cvf_slice.run5`` (22:45 to 22:59 UTC)::

   SIGNOFF PASS cvf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +7.9 ps and hold +4.6 ps over both modes and corners, 53.3 mW, cell
area 4,510.1 um2, as in run 4. ``make slice-lanes`` on this run's
parasitics (``SLICE_LANES_WORK=build/slice_lanes_run5``) reads the history
lanes' setup room at SS as +8.7 ps against 604 ps (run 4: +12.7 ps
against 600 ps); every other row is as in run 4 (current lanes +35.1 ps
at SS and +5.6 ps at FF, history lanes +5.9 ps of hold at FF).

The slice's views were written again on the 604 ps constraints
(``make slice-views SLICE_WORK=/var/cache/cvf-build/slice3 -o
/var/cache/cvf-build/slice3/stamps/eco.sha256``, 23:31 to 23:34 UTC; the
``-o`` keeps the slice's earlier stages, whose stamps also hash the
constraints, from running again). The three timing models, the mean
insertion delays, the abstract, the netlist and the GDS came out
byte-identical to those written on 600 ps (``cmp`` against a copy of the
earlier views), so the top's copy of the views stands; only the copy of
the constraints differs.
