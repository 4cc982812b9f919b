The slice core is sized from the synthesis of ``cvf_slice`` at
``WEIGHT_BITS`` 3 and from the placement of that netlist, both in the run
record *Slice placement*. Utilization counts standard cells, taps and macros
over the core, and the target is 52%. If the cell area moves, you re-derive
the outline from the equations below before the outline is fixed.

.. list-table:: Slice area
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Cells
     - Area (um2)
   * - Standard cells after synthesis
     - 27,738
     - 3,665
   * - Standard cells after placement, with scan flops, taps and buffers
     - 29,775
     - 4,068
   * - Eight ``fakeram_256x64`` (16.72 x 42 um)
     - 8
     - 5,618
   * - Core for 52% (cells at placement and macros)
     -
     - 18,629

Placement adds 11% to the synthesized cell area: the scan flops (4,816
flops, 351 um2 in all), 2,407 taps and the port, scan enable and repair
buffers. The core is therefore sized from the placed area, so that the
placed slice lands on 52%. The clock tree and timing repair come later and
will raise it.

Outline
~~~~~~~

The die is W wide and 2W tall. Each of the eight slices spans the die's
width less a strip of 6 um on each side for the lane port buffers, and the
die's height holds the eight slices of height h, the band (h_b), six
channels of 6 um and 2 um at the north and south edges:

.. code-block:: text

   W   = w + 12
   2 W = 8 h + h_b + 40
   h   = A / (w - 2 m) + 2 m

where w is the slice width, A the slice core area and m = 1.08 um the core
margin on each side (four rows). The slice height is rounded to an even
number of 0.27 um rows, so that a slice mirrored about the x axis keeps its
rails on the same nets, and the slice width to a multiple of 0.432 um, a
whole number of placement sites (0.054 um) and M5 tracks (0.048 um). With
A = 18,629 um2 the first estimate gave a slice of 301.536 x 64.8 um. The
band takes the remainder.

The strips were 2 um wide in the first top placements, and the band then
52.66 um tall. The PLL's halo takes 42 um of the band's height, so the
band's east-west wires had two corridors of 5.3 um past it, and global
routing overflowed there and over the strips (run record *Top clock tree
and routing*). Strips of 6 um give the band 68.6 um and corridors of
13.3 um.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 313.536
     - 627.072
     - 196,612
   * - Slice
     - 301.536
     - 64.8 (240 rows)
     - 19,540
   * - Slice core
     - 299.376
     - 62.64
     - 18,753
   * - Band
     - 313.536
     - 68.616
     -
   * - Channel (six)
     - 313.536
     - 6
     -
   * - Strip beside a slice (sixteen)
     - 6
     - 64.8
     -

On this core the placed slice has a utilization of 51.7%. The mirrored
slices sit half an M4 pitch (24 nm) lower than the equation puts them, so
that their M4 pins land on the top's tracks, and the band is that much
shorter.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's port delays count from the mean clock arrival at its registers,
as the top's do. Each lane budget is the specification's delay at the die
edge plus an allowance for the top's path to the slice's edge. The clock
tree stage places each slice's mean register arrival where its lanes'
worse budget margin, at SS or at FF, is largest (*Balancing the slices on
their budgets*, below). The first allowance of 70 ps covered the top's port buffer
and wire, which *Flat run 3* measured at 23 to 45 ps at the slow corner,
and the balance; the allowances now in force are derived again below from
flat timing on the signed-off top.

The minima follow from the forwarded clocks. A neighbour register is clocked
within 30 ps of the top's mean arrival, so an input can change 30 ps before
it, and 10 ps of margin made the first minimum -40 ps (now -45 ps, below). The top's port buffer adds its own
delay, at least 8 ps at FF, so a slice clocked up to 15 ps after the top's
registers still sees its inputs no earlier than its minimum. An output must
hold for the neighbour's 30 ps window and 20 ps hold time, and 30 ps more
for the balance and margin: -80 ps, so a fused lane changes no earlier than
88 ps after the slice's mean arrival. The slice pads both in its own hold
repair. Each hold buffer costs about 2.5 times as much delay at SS as it
gives at FF, so a lane input's budget also bounds the padding: the first
slice build with a history budget of 600 ps and a minimum of -50 ps left
eight history lanes 8.8 to 16.3 ps short of hold with no setup to spare
(*Slice rebuild for the forwarded clocks*).

The sums above use mean arrivals, as the budgets do. Timing itself takes
the launching register's late latency against the capturing one's early
latency, and with about 600 ps of insertion on both sides the 5% derate
costs a lane about 50 ps at SS. The history lanes, whose hold padding takes
most of their share inside the slice, bind first: the top's global route
with the slices up to 21 ps ahead left ``u_slice_6/hist_data`` 18 ps short
(*Top rebuild*), and the balance was moved to level or a little late, where
hold on those lanes kept 15 to 38 ps.

Flat timing on top rebuild 3 (*Flat run on top rebuild 3*) showed that
these lane budgets leave almost no window. At SS a lane misses its
maximum by about its slice's lead over the top's registers, and at FF it
keeps about its slice's lead at FF over its minimum, so the two margins of
one slice sum to about the amount by which its lead shrinks from SS to FF.
That spread was 1 to 3 ps for the middle slices and 19 to 39 ps for
slices 0, 1, 5, 6 and 7, so no balance of the top's tree meets both
corners there. It comes from the top's clock paths to the slices' clk
pins (``make slice-clock-paths``, on rebuild 3's first ECO round with
sign-off's parasitics): after the test clock mux, the paths to slices 0,
1, 6 and 7 carry 41 to 64 ps of wire delay and those to slices 2 to 4 17
to 23 ps, and wire delay stays the same from SS to FF while cell delay
falls by about 1.7 (slice 7: 198.6 ps of cells and 63.6 ps of wire at
SS, 112.8 and 62.2 ps at FF). The top's own registers and the near
slices are clocked through cells, the far slices through long wires, so
the far slices fall behind at FF. Either the budgets get a window wider
by the largest spread and a margin at each corner, about 50 ps, or the
far slices' clock wires are repeated until cells carry their delay too.

What the slice as built leaves for such a change is its lane slack
against the present budgets (``make slice-lanes``, the signed-off slice
with *Slice sign-off run 3*'s parasitics, one corner a session):

.. list-table:: Lane slack inside the slice against the present budgets
   :header-rows: 1
   :widths: 28 24 24 24

   * - Ports
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Room for a wider window
   * - ``cur_data`` in
     - +135.2
     - +8.1
     - the maximum, by up to 130 ps
   * - ``hist_data`` in
     - +14.5
     - +3.8
     - none
   * - ``fused_data`` out
     - +141.5
     - +5.9
     - the maximum, by up to 135 ps
   * - ``bc_*`` in
     - +192.7
     - +5.6
     - the maximum, by up to 185 ps
   * - ``rst`` in
     - +221.7
     - +14.5
     - the maximum, by up to 215 ps

The current lanes, the broadcasts and the reset can take a wider maximum
as the slice stands. The history lanes cannot as built: they go straight
to their capture registers through hold padding for the -40 ps minimum
(nine ``BUFx2`` in RVT, 262 ps at SS, on ``hist_data[33]``, the worst).
That padding is what SLVT changes. RVT's ``BUFx2`` slows by a factor of 1.9
from FF to SS in the Liberty tables, SLVT's by 1.7, and with the lanes'
613 buffers swapped to SLVT in a session of its own (``make slice-lanes
SLICE_LANES_WHATIF_SLVT=1``) the history lanes read +118.8 ps of setup at
SS and -21.0 ps of hold at FF: about 4 ps of setup for each ps of hold.
Padding in SLVT up to the same hold therefore leaves the history lanes
some 60 ps more of setup, enough for a wider window on both sides.

Derived again from these figures
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Flat timing on the signed-off top (*Flat run on the swap round of top
rebuild 3*) measured what the first derivation left out. An input port's
delay counts from the top's reference register, whose late derate put the
launching edge 43 ps after the top's mean arrival at SS (637.5 against
594.0 ps on ``hist_data[33]``), and the port buffer and wire took 20 to
45 ps more; a history lane of a slice level with the top's registers
therefore kept about -1.6 ps against its 570 ps. The broadcasts and the
reset to the far slices came up to 35 ps over 500 ps, and slice 7's lanes
up to 3.1 ps inside the -40 ps minimum at FF. The budgets are now:

* current lanes 540 ps (140 ps for the top), history lanes 600 ps (100 ps
  for the top; now 604 ps, below), each with a minimum of -45 ps: the
  neighbours' 30 ps window and 15 ps for the balance and margin;
* broadcasts and the reset 560 ps, minimum 0 ps; the chain inputs keep
  500 ps;
* the fused lane keeps 450 ps and -80 ps, which flat timing met with
  89 ps or more at SS and 47 ps or more at FF.

The slice pads its history lanes in SLVT (``flow/common/post_cts.tcl``):
the tree stage swaps every buffer of each history lane to SLVT and then
adds ``BUFx2`` in SLVT ahead of each capture register that is short of the
flow's 10 ps hold margin at FF, one at a time while its setup at SS keeps
22 ps. The flow's own hold repair, asked to use SLVT alone, padded a few
lanes to +36 ps and left others 6 ps short, so the stage places the
padding itself. The slice is built and signed off again on these budgets
(*Slice rebuild on the derived budgets*), and the top on its views.

Flat timing on the second swap round of top rebuild 6 (*Flat run on top
rebuild 6's second round*) read slice 7's history lanes up to 0.4 ps over
their 600 ps at SS, while that slice's current lanes stood at their
-45 ps minimum at FF, up to 0.2 ps inside it. The two lane groups share
the slice's clock, so a move of that clock widens one side only at the
other's cost, and a threshold swap of a history lane's port buffer moves
its arrival by about 2.2 ps at both corners, more than the 1.2 ps window
that the worst history lane had between SS and FF. The history lanes'
top share is therefore 104 ps (604 ps): the slice kept 12.7 ps of setup
room on those lanes against 600 ps (*Slice sign-off run 4*), so 8.7 ps
against 604 ps, and the slice is signed off again against it on the same
database (*Slice sign-off run 5*). The slice database itself was built
on the 600 ps budget; a rebuild from these files builds it on 604 ps.

The broadcast leaves a register in the band and crosses the trunk on M7 to
the farthest slice (about 300 um, 65 ps at 50 ps per 240 um) with its
repeaters and the fanout to eight slices, about 220 ps with the register's
clock-to-output. Its first budget of 500 ps was to leave the top about
280 ps of margin, yet flat timing read the far slices' broadcasts and
reset up to 35 ps over it (above), so it is now 560 ps, which leaves the
slice 351 ps for one register at its north edge. The broadcast
cannot arrive before the band register's clock-to-output and the trunk, so
its minimum stays 0 ps.

.. list-table:: Slice port budgets, ``func`` mode (941 ps, 30 ps setup uncertainty)
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Ports
     - At the die edge (ps)
     - Top path (ps)
     - Maximum (ps)
     - Minimum (ps)
     - Left in the slice (ps)
   * - ``cur_data`` in
     - 400
     - 140
     - 540
     - -45
     - 371
   * - ``hist_data`` in
     - 500
     - 104
     - 604
     - -45
     - 307
   * - ``fused_data`` out
     - 380
     - 70
     - 450
     - -80
     - 461
   * - ``bc_*``, ``rst`` in
     - band register
     - up to 560
     - 560
     - 0
     - 351
   * - ``scan_in`` in
     - band register
     - up to 500
     - 500
     - 0
     - 411
   * - ``scan_out`` out
     - 10
     - up to 590
     - 600
     - 0
     - 311

A chain output leaves the slice's last scan flop and crosses the top to the
north edge, up to 620 um from slices 6 and 7. It is sampled only in shift
mode, so the top gives its ``scan_out`` ports 10 ps outside the block in
``func`` mode (the sign-off tool takes no budget of 0) and keeps 600 ps
for the path. On the rebuilt top's tree estimate the top's share from the
far slices was up to 729 ps with the 200 ps that the top's port then kept
outside, so about 540 ps with 10 ps,
and the slice's own path from its last flop took 227 ps of the 311 ps that
it now keeps (*Slice sign-off run 2*). The first budget of 440 ps left the
top 289 ps short (*Top rebuild*).

Balancing the slices on their budgets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A lane's margin against its budget at SS is M + B_max less the lane's
latest arrival, and at FF its earliest arrival less M + B_min, with M the
slice's mean register arrival. The two sum to a window that the slice's
clock position only shares out: the budgets' width (645 ps for the
history lanes), less the spread of the lane's arrival from SS to FF (the
port's 530 ps, the reference register's derated spread and the port
buffer), plus the spread of M from SS to FF. Wire in a slice's clock path
does not scale from SS to FF and cell delay does, so the slices whose
clocks come over long legs (0, 6 and 7) have the narrowest windows. A
hold buffer on a lane costs it about twice as much at SS as it gives at
FF.

The top's clock tree stage (``flow/top/slice_balance.tcl`` with
``slice_budgets.tcl``) therefore reads each slice's lane margins against
these budgets in the flow's session, as flat timing reads them but at the
slice's pin, and keeps the number and the thresholds of the delay buffers
ahead of the slice's clk pin that make the worse of the two largest. Two
corrections make the session's figures those of sign-off: M is the
arrival at the clk pin, midway between early and late, plus the mean
insertion delay that the slice's views give at that corner; and the
lanes' arrivals move by the offset between the port reference that the
constraints take in a session with both corners (the register nearest the
mean at both at once) and the one that sign-off takes at each corner (the
register nearest that corner's mean), 11.8 ps at SS and 18.9 ps at FF on
rebuild 5. On rebuild 5's routed base with sign-off's parasitics, the
session's margins of slices 0 to 3 came within 4 ps of its flat run. The
broadcasts and the reset are left out of the balance: they run through
the top's logic, whose placement estimate reads them far worse than
routed. The routed ECO's clock trim (``flow/top/eco_clock_trim.tcl``)
searches the thresholds of the same buffers again on the extracted
database, keeping the model's lane slacks where they were or above zero.

Every input, the clock included, is driven by a ``BUFx4_ASAP7_75t_R``, and
every output carries 3 fF. In ``func`` mode ``scan_en`` is held low. The
flow leaves it free with the band's budget of 500 ps instead, so that its
buffer tree is built and the shift paths get hold repair. In ``shift`` mode
(10 ns) every port has 4 ns on each side and ``scan_en`` is held high.
