Jundiai-CVF specification
=========================

Jundiai-CVF fuses the cost volume of each pixel with the previous frame's
fused volume, warped by ego motion. Each pixel has 64 disparity planes of 8
bits. The block runs from its own PLL at 1.0625 GHz (941 ps) in ASAP7 and
accepts at most one pixel per cycle, enough for two 4K stereo pairs at
50 fps (829 Mpixel/s) when at least 0.85 pixel per cycle is sustained.

The top level ``cvf_top`` holds the shared control and eight hardened copies
of ``cvf_slice``. Slice k owns planes 8k to 8k+7, which are lane k (bits
64k+63 to 64k) of every 512-bit bus. The ports and registers are in the
interface document.

Processing order
----------------

A frame of ``STRIPES`` x 128 columns and ``ROWS`` rows is processed in
vertical stripes of 128 columns, stripe by stripe, and in raster order inside
a stripe. Pixel i of stripe k (i = 128 y + x, x from 0 to 127) has frame
column X = 128 k + x and row Y = y. The history stream follows the same
order, so every output pixel needs exactly one history pixel.

History stripe k covers frame columns 128 k + s(k) to 128 k + s(k) + 127,
where s(k) is the signed history column shift of stripe k from the frame's
commit. Software sets s(k) to the mean horizontal flow of that stripe, so
that the footprints of most pixels stay inside the window under yaw. Window
column c of stripe k is frame column 128 k + s(k) + c.

Source position
---------------

All position arithmetic is in two's complement, modulo 2^36, with 20
fraction bits and so 16 integer bits. The 32-bit rotation registers are sign
extended. For pixel (X, Y) with coarse disparity d:

.. code-block:: text

   flow_x = ROT_X0 + ROT_XX * X + ROT_XY * Y
   flow_y = ROT_Y0 + ROT_YX * X + ROT_YY * Y
   px     = X * 2^20 + flow_x + TRANS_X * d * 2^6
   py     = Y * 2^20 + flow_y + TRANS_Y * d * 2^6

The rotation terms are evaluated incrementally: a running sum gains
``ROT_XX`` per column and ``ROT_XY`` per row, and a stripe base gains
128 ``ROT_XX`` per stripe. This is equal to the formula modulo 2^36.

With W = ``WEIGHT_BITS`` (3, eighths of a pixel, chosen by trial synthesis
as described under Sizes and margins), the position is rounded to W fraction
bits:

.. code-block:: text

   qx = (px + 2^(19-W)) >>> (20-W)      (arithmetic shift)
   xi = qx >>> W                          fx = qx mod 2^W
   qy, yi, fy likewise

The footprint's taps are columns xi and xi+1 and rows yi and yi+1. The
column weights are 2^W - fx and fx, the row weights 2^W - fy and fy, so a
whole-pixel position takes its tap at full weight. A tap is used when both
of its weights are nonzero: column xi and row yi always, column xi+1 only if
fx is not 0, row yi+1 only if fy is not 0.

No-history rule
---------------

A pixel has history when the frame's ``HIST_EN`` is set and every used tap
(row r, frame column c) satisfies all of:

* 0 <= c < 128 ``STRIPES`` and 0 <= r < ``ROWS`` (inside the frame);
* 0 <= c - 128 k - s(k) <= 127 (inside the history stripe);
* Y - 7 <= r <= Y + 6 (inside the readable rows of the window).

A pixel without history leaves with its current cost in every plane, and the
SRAMs are not read for it. Unused taps are neither checked nor read.

The window
----------

Each slice keeps 16 rows of the current history stripe in eight
``fakeram_256x64`` macros, one 64-bit word (its 8 planes) per pixel. Row r,
window column c is held in SRAM number 4 c[6] + 2 r[0] + c[0] at word
address {r[3:1], c[5:1]}. Parity bank b = 2 r[0] + c[0] holds two SRAMs, one
for each column half. A 2x2 footprint reads one word from each bank, four
SRAMs in all, and never two words from one SRAM.

Bilinear gather
---------------

For each plane, with taps h(i,j) at row yi+i and column xi+j, and an unused
tap forced to 0 before the products:

.. code-block:: text

   hsum = sum over i, j of h(i,j) * wx(j) * wy(i)
   hist = (hsum + 2^(2W-1)) >> 2W

The weights sum to 2^(2W), so ``hist`` is 0 to 255.

Gate and blend
--------------

For each plane, with current cost c and interpolated history h:

.. code-block:: text

   diff  = c - h                                   (-255 to 255)
   index = 16 * conf[7:6] + min(|diff| >> 2, 15)
   g     = GATE[index]                             (0 to 16)
   fused = h + ((g * diff + 8) >>> 4)

``fused`` lies between h and c, so it needs no clamp. With g = 16 it equals
c and with g = 0 it equals h. A pixel without history gives fused = c.

Pipeline and latency
--------------------

Nothing after the west port stalls. A pixel accepted at edge n is sampled by
the receiver at edge n+17. The latency is 17 cycles, inside the limit of 24,
and the 7 spare cycles are kept for stations that layout may add.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - Station
     - Level
     - Edge
     - Work
   * - West registers
     - slice, top
     - n
     - Lanes captured every cycle, sideband and acceptance in the band.
   * - Address generator
     - top
     - n+1 to n+5
     - Parallax products and running rotation terms, source position,
       rounding and window checks, bank addresses and weights.
   * - Broadcast
     - top
     - n+6
     - Register in the band that drives the trunks to the eight slices.
       Refill commits are decided here.
   * - Slice input
     - slice
     - n+7
     - Broadcast registered at the slice edge, drives the SRAM pins.
   * - SRAM read
     - slice
     - n+8
     - Macro output register.
   * - Bilinear gather
     - slice
     - n+9 to n+11
     - Bank select and tap order, row sums, column sum and rounding.
   * - Gate
     - slice
     - n+12, n+13
     - Difference and table index, table lookup.
   * - Blend
     - slice
     - n+14, n+15
     - Product, rounding and the no-history select.
   * - East registers
     - slice, top
     - n+16
     - Lanes and sideband, loaded only for a valid pixel.

Refill schedule
---------------

While the pixel at the broadcast stage is in row y, rows y-7 to y+6 can be
read and the slots of rows y+7 and y+8 can be refilled. Both are counted
from the broadcast stage (the read command), not from acceptance, because
six accepted pixels are still ahead of it.

Each slice has two write buffers of 16 entries, one for each column parity,
32 entries in all. History pixels alternate in parity, so each buffer takes
every other pixel. The refill sequencer in the top keeps a copy of the
buffers' state, and the slices' buffers follow it two cycles later.

* A history pixel accepted at edge n is pushed at the broadcast stage at
  edge n+1 and reaches the slices' buffer at edge n+3.
* At each broadcast edge, the head of each buffer is committed when it
  belongs to the stripe being read, its row r satisfies r <= y + 8 for the
  row y of the last pixel issued in that stripe at an earlier broadcast
  edge (-1 before the first), and its SRAM is not read by the command
  issued at the same edge. Both buffers may commit at one edge. A blocked
  head holds only its own buffer.
* The history of stripe k+1 is committed from the broadcast edge after the
  one that issues the last pixel of stripe k. At that point all slots are
  free again.
* ``hist_ready`` is high only while both buffers (with pushes in flight)
  hold at most 14 entries.

The committed frontier of a stripe is the number of its history pixels
written in order, 2 p0 for buffer 0 and 2 p1 + 1 for buffer 1 with p the
number of commits, whichever is smaller. Pixel i of the stripe is accepted
only when the frontier is at least min(i + 954, 128 ``ROWS``). That keeps
the refill 960 pixels ahead of the broadcast stage, so the rows y-7 to y+6
of every issued pixel are complete, and it places most writes in the column
half opposite the footprint, where they never wait.

Before the first pixel of each stripe the first 954 history pixels must be
written, rows 0 to 6 and most of row 7, about 960 cycles or 0.35% of a 4K
stripe. This load does not overlap the previous stripe's last rows.

The sustained rate of this schedule is given by the cycle model in
``model/``. Its figures for a horizontal flow residual (flow minus s(k))
from -24 to +24 pixels are in the table below, which ``make rate`` writes.

.. include:: ../model/sustained_rate.rst

The model counts the row permission from the pixel issued at the same
edge, one edge earlier than the design. Counted as the design does, the
sweep that ``make rate`` runs second gives the same rates, so both readings
meet the target of 0.85 pixel per cycle.

Frames and commits
------------------

The shadow registers (geometry, history enable, pose, stripe shifts and gate
table) are written over the ring and applied together by a commit. Each
frame takes exactly one commit.

#. ``CTRL.COMMIT`` sets ``PENDING`` and raises a request to the fusion
   domain through a synchronizer. Shadow writes are refused while a commit
   is pending.
#. The fusion domain applies the commit once the previous frame's last
   pixel has left the pipeline (or at once after a reset). It copies the
   shadows into its active registers in one cycle and then writes the 64
   gate table entries into all eight slices, one entry per cycle.
#. It acknowledges with the number of the frame that took the commit.
   ``PENDING`` clears and ``COMMIT_FRAME`` takes that number.
#. ``cur_ready`` may rise from then on (after the stripe's first refill if
   history is enabled).

After the last pixel of a frame ``cur_ready`` stays low until the next
commit is applied. Software that keeps the same settings still writes
``COMMIT`` once per frame.

A fusion reset disables history and cancels a pending commit, which sets
``STATUS.CANCELLED``. Commits are refused until the ring domain has seen the
release of the fusion reset, so the commit that enables history again is
always one made after the reset. Software then restarts the history source
at the frame that ``COMMIT_FRAME`` names.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 12 34

   * - Clock
     - Source
     - Period
     - Mode
     - Domain
   * - ``clk_fuse``
     - ``u_pll/CLK_OUT``
     - 941 ps
     - func
     - Fusion pipeline, slices, refill, commit apply
   * - ``ring_clk``
     - port
     - 5.0 ns
     - func
     - Ring node, shadows, PLL dividers
   * - ``pll_ref_clk``
     - port
     - 16.0 ns
     - func
     - PLL reference only
   * - ``scan_clk``
     - port
     - 10.0 ns
     - shift
     - Every register

``clk_fuse`` leaves the block on two forwarded clocks, ``clk_out_west``
for the current volume and history neighbours and ``clk_out_east`` for the
fused volume neighbour. Each is tapped at the fusion clock root, after the
test clock mux and ahead of the tree, through ``cvf_clock_out``, whose two
buffers stand at the root and at the pin. Its edge at the pin leads the
mean arrival at the port registers by a lead D, which the interface document
specifies at each corner, and the neighbours' registers are clocked at the
pin's edge plus D, within 30 ps.

The three functional clocks are asynchronous to one another. In
``test_mode`` two clock muxes (``cvf_clock_mux``) select ``scan_clk`` for the
fusion and ring domains, the PLL is bypassed and the reset synchronizers are
bypassed. The timing modes are ``func`` (``test_mode`` low) and ``shift``
(``test_mode`` and ``scan_en`` high).

Signals that cross between the fusion and ring domains pass through
``cvf_sync`` (two stages) and are either levels that are held for many
cycles (``LOCK``, resets, ``FUSE_HOLD``) or the request and acknowledge of
the four-phase commit handshake. The shadows and the acknowledged frame
number are read across only while the handshake holds them stable.

Registers use a synchronous reset or none, because ASAP7's scan flops have
no asynchronous reset. Clock gates (``cvf_clock_gate`` on the ICG cell) take
``scan_en`` on their test enable.

Resets
------

Each reset is synchronized in assertion and release, so the ready outputs
fall on a clock edge and a neighbour never sees them change inside its
setup window. The ready outputs fall one cycle before the logic behind them
resets. The reset lengths and their effects are in the interface document.

The PLL divider registers reset to the 1.0625 GHz setting (``FB_DIV`` 17,
``POST_DIV`` 0), so a ring reset alone leaves the PLL running. At any other
divider setting the ring reset returns the PLL to 1.0625 GHz, and its low
``LOCK`` resets the fusion domain. A divider change is accepted only while
``CTRL.FUSE_HOLD`` holds the fusion domain in reset, and a low ``LOCK`` also
resets the fusion domain.

PLL
---

``cvf_pll`` is the clock team's black box: 24 x 30 um, pins ``REF_CLK``,
``CLK_OUT``, ``FB_DIV[6:0]``, ``POST_DIV[1:0]``, ``LOCK`` on M7 and ``VDD``,
``VSS`` on M5 drawing 3 mA. Its reference is 62.5 MHz with at most 40 ps
transition at the pin, and its output has 12 ps of jitter, which the 30 ps
setup uncertainty includes. ``LOCK`` is asynchronous. The PLL has a 6 um
halo free of cells, and no signal is routed below M7 over the PLL or its
halo.

Floorplan
---------

The die is a rectangle twice as tall as it is wide. The eight slices are
stacked north to south, each spanning the die's width, so every slice meets
the west and east edges and lane k enters and leaves beside slice k. A
middle band between slices 3 and 4 holds the top's logic, the PLL and the
clock root. Slices 0 to 3 are mirrored about the x axis, so that every
slice's broadcast and clock pins face the band. Channels between slices are
6 um wide and hold only top-level repeaters and via stacks. The broadcast
trunks run north and south over the slices on M7, which the slices leave
free.

Inside a slice the eight SRAMs stand upright in four back-to-back pairs
along one row, pins outward, with the gather logic between the pairs. The
west logic holds the lane registers, the current-cost delay line and the
write buffers. The east logic holds the gate, blend and output registers.

The slice core is sized from its first synthesis at 52% utilization,
counting cells and macros. The sizes and the outline are derived in
`Sizes and margins`_.

Power
-----

Slices use M1 and M2 rails with M5 and M6 straps, and their M6 straps are
their supply pins. The top adds M7, M8 and M9 straps, and the die is fed
from flip-chip bumps on M9 on a 40 um grid for each rail, with one bump pair
over the PLL. The static IR-drop limit of 3% is shared out as 1.0% in the
slice and 2.0% in the top. The PLL's supply pins have their own limit of
1.5%. Each SRAM is taken as 1.8 mW for the analysis.

Sizes and margins
-----------------

.. include:: sizes.rst
