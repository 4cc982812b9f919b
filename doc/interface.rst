Jundiai-CVF interface
=====================

This document gives everything that is visible at the ports of ``cvf_top``
and ``cvf_slice`` and in the register map. The behaviour behind it is in the
specification (the plan). Times are in ``clk_fuse`` cycles unless stated
otherwise, and a cycle "after edge n" is the interval between rising edges
n and n+1.

Top-level ports
---------------

Lane k of each 512-bit bus (bits 64k+63 to 64k) carries disparity planes 8k
to 8k+7, one byte per plane with plane 8k in bits 64k+7 to 64k.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``cur_data``
     - in
     - 512
     - west
     - Current cost volume of one pixel, 64 planes of 8 bits.
   * - ``cur_disp``
     - in
     - 8
     - west
     - Coarse disparity of the pixel, unsigned.
   * - ``cur_conf``
     - in
     - 8
     - west
     - Matching confidence of the pixel, unsigned.
   * - ``cur_sof``, ``cur_sol``
     - in
     - 1 each
     - west
     - Frame and row marks. They are carried to the fused output unchanged
       and are not interpreted.
   * - ``cur_valid``
     - in
     - 1
     - west
     - The current pixel is valid.
   * - ``cur_ready``
     - out
     - 1
     - west
     - Registered. A pixel is accepted at a rising edge where ``cur_valid``
       and ``cur_ready`` are both high.
   * - ``hist_data``
     - in
     - 512
     - west
     - One pixel of the previous fused frame, same lane layout.
   * - ``hist_valid``
     - in
     - 1
     - west
     - The history pixel is valid.
   * - ``hist_ready``
     - out
     - 1
     - west
     - Registered. Accepted at an edge where both are high.
   * - ``fused_data``
     - out
     - 512
     - east
     - Fused cost volume.
   * - ``fused_disp``, ``fused_conf``, ``fused_sof``, ``fused_sol``
     - out
     - 8, 8, 1, 1
     - east
     - The sideband of the same pixel, unchanged.
   * - ``fused_valid``
     - out
     - 1
     - east
     - High for one cycle per accepted pixel, exactly 17 edges after the
       acceptance edge. There is no back-pressure.
   * - ``ring_clk``
     - in
     - 1
     - north
     - Register ring clock, 200 MHz.
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - Ring domain reset, active low.
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_resp``, ``ring_in_err``
     - in
     - 1 each
     - north
     - Ring flit control (see `Register ring`_).
   * - ``ring_in_node``
     - in
     - 4
     - north
     - Node number of a request or of the node that answered.
   * - ``ring_in_addr``
     - in
     - 8
     - north
     - Register word address.
   * - ``ring_in_data``
     - in
     - 32
     - north
     - Write data or read data.
   * - ``ring_out_*``
     - out
     - as above
     - north
     - The same fields, registered in ``ring_clk``.
   * - ``pll_ref_clk``
     - in
     - 1
     - north
     - PLL reference, 62.5 MHz.
   * - ``rst_n``
     - in
     - 1
     - north
     - Fusion domain reset, active low.
   * - ``scan_clk``
     - in
     - 1
     - north
     - Scan shift clock, 100 MHz, used only while ``test_mode`` is high.
   * - ``test_mode``
     - in
     - 1
     - north
     - Selects ``scan_clk`` for every register and bypasses the reset
       synchronizers. Held low in functional operation.
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable. Also opens every clock gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18 each
     - north
     - Scan chains. Chain 2k+j (0 to 15) is chain j of slice k. Chain 16
       holds the ring domain's registers and chain 17 the fusion domain's
       registers of the top.
   * - ``clk_out_west``
     - out
     - 1
     - west
     - Forwarded fusion clock for the current volume and history stream
       neighbours (see `Port timing`_).
   * - ``clk_out_east``
     - out
     - 1
     - east
     - Forwarded fusion clock for the fused volume neighbour.

Port timing
-----------

Every data port is synchronous to ``clk_fuse`` and is timed against the
mean clock arrival at the port registers. ``clk_fuse`` is made inside the
block, so it leaves on two forwarded clocks. Each is tapped at the fusion
clock root, after the test clock mux and ahead of the tree, and its rising
edge at the pin leads the mean arrival at the registers of its data ports by
a lead D. You clock every neighbour register on these ports at the pin's
edge plus D, within 30 ps, with your own tree. The ports then work as one
clock domain with the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 22 40 19 19

   * - Port
     - Data ports
     - Maximum delay
     - Minimum delay
   * - ``clk_out_west``
     - ``cur_*`` in
     - 400 ps
     - -30 ps
   * - ``clk_out_west``
     - ``hist_*`` in
     - 500 ps
     - -30 ps
   * - ``clk_out_west``
     - ``cur_ready``, ``hist_ready`` out
     - 400 ps, 500 ps
     - -50 ps
   * - ``clk_out_east``
     - ``fused_*`` out
     - 380 ps
     - -50 ps

Each delay counts from the mean arrival at the port registers, that is from
the pin's edge plus D. The maxima are the specification's. An input's
minimum of -30 ps allows a neighbour register clocked 30 ps early, with no
delay of its own counted. An output's minimum of -50 ps is the 30 ps window
and a neighbour hold time of at most 20 ps. The ring ports have 2.0 ns
against ``ring_clk`` on both sides. ``rst_n`` and ``ring_rst_n`` are
asynchronous and pass through synchronizers.

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driving it and every
output with a load of 3 fF, the forwarded clocks included.

D is the mean arrival of the rising ``clk_fuse`` edge at the clock pins of
the registers that capture ``cur_*`` and ``hist_*`` or launch
``cur_ready`` and ``hist_ready`` (``clk_out_west``), or launch ``fused_*``
(``clk_out_east``), minus the arrival of that edge at the port. Each
arrival is taken midway between its early and late value, in func mode on
the routed layout with extracted parasitics. ``make clock-lead`` measures
it, and it must lie in this range:

.. list-table:: Lead D of the forwarded clocks
   :header-rows: 1
   :widths: 28 18 27 27

   * - Port
     - Corner
     - Minimum (ps)
     - Maximum (ps)
   * - ``clk_out_west``
     - SS
     - 410
     - 440
   * - ``clk_out_west``
     - TT
     - 305
     - 335
   * - ``clk_out_west``
     - FF
     - 250
     - 280
   * - ``clk_out_east``
     - SS
     - 380
     - 410
   * - ``clk_out_east``
     - TT
     - 280
     - 310
   * - ``clk_out_east``
     - FF
     - 220
     - 250

Each range is 15 ps either side of D as measured on the routed top of
rebuild 3 (425.2, 322.3 and 264.4 ps west, 395.8, 293.8 and 235.2 ps east,
at SS, TT and FF; *Flat run on top rebuild 3*), rounded to 5 ps. Build
your tree to the middle of the range: a layout of this block whose D lies
anywhere in it moves your registers by at most 15 ps against the pin's
edge plus D, which leaves 15 ps of the 30 ps window to your own tree. The
registers on the data ports, in the slices and in the top, arrive over a
spread of up to 83 ps at SS (50 ps at TT, 35 ps at FF) on that layout;
the port delays above count from their mean, and the block's timing
covers that spread on its side of each port.

Current volume port
-------------------

A pixel is accepted at each rising edge of ``clk_fuse`` where ``cur_valid``
and ``cur_ready`` are high. ``cur_valid`` may fall without a transfer, and
the data may change while ``cur_ready`` is low. Pixels arrive in the
processing order of the plan: stripe by stripe, and in raster order inside a
stripe of 128 columns. The block counts positions itself from the frame
geometry, so the marks are only carried.

``cur_ready`` is low:

* while the fusion domain is in reset, and in the cycle before its logic
  resets (see `Resets`_);
* after the last pixel of a frame, until the commit for the next frame has
  been applied;
* while history is enabled and the committed history is less than 954
  pixels ahead of the next pixel (the refill lead of the plan).

In every other cycle of a frame ``cur_ready`` is high. It rises at most one
cycle after the last of these conditions ends.

Fused volume port
-----------------

A pixel accepted at edge n is presented after edge n+16, so a receiver
samples it at edge n+17 (latency 17 cycles, constant). ``fused_valid`` is
low in every other cycle, and ``fused_data`` and the sideband then keep the
last fused pixel. Before the first fused pixel after power-on they are
undefined.

A fusion reset drops the pixels in flight. If the fusion logic resets at
edge r (see `Resets`_), ``fused_valid`` is low after edge r and stays low
until the first pixel accepted after the reset is due. At edges r and r+1,
``fused_data`` and the sideband may take the values of dropped pixels. From
edge r+2 they hold until the next fused pixel.

History stream port
-------------------

The history stream carries the previous fused frame in the same stripe
order as the current volume, one pixel per current pixel, for each frame
whose commit sets ``HIST_EN``. For stripe k it carries frame columns
128k+s(k) to 128k+s(k)+127 of every row, where s(k) is ``SHIFT[k]`` of that
frame's commit. Columns outside the frame are delivered as any value and
never used.

``hist_ready`` follows the refill schedule of the specification in every
cycle. It is high after edge n exactly when all of these hold:

* the commit of a frame with ``HIST_EN`` set was applied two or more edges
  before edge n;
* the last history pixel of that frame was not accepted at edge n or
  before;
* for each of the two write buffers, the history pixels of its column
  parity accepted at edge n or before, less the entries that the buffer
  committed before edge n, number at most 14.

A history pixel accepted at edge n can be committed at edge n+2 at the
earliest, under the commit rule of the refill schedule. When the frame's
commit is applied, both buffers are empty and no pixel of the frame has
been issued. ``hist_ready`` is low in every other cycle, and during a
fusion reset as given under `Resets`_. ``hist_valid`` may fall without a
transfer, and the data may change while ``hist_ready`` is low.

When the first pixel of a frame with history is held back and the history
stream is always valid, exactly 1,053 history pixels are accepted: rows 0
to 7 (1,024), which are written at once, and 29 entries of row 8 held in
the write buffers (15 and 14).

Register ring
-------------

The ring is a chain of nodes clocked by ``ring_clk``. Every cycle a node
registers one flit from ``ring_in_*`` to ``ring_out_*``. This node is number
12 (``4'hC``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Flit on ``ring_in_*``
     - Flit on ``ring_out_*`` one ``ring_clk`` cycle later
   * - ``valid`` low
     - ``valid`` low, other fields copied
   * - a response (``resp`` high), any node
     - the same flit
   * - a request (``resp`` low) for another node
     - the same flit
   * - a request for node 12
     - the response: ``resp`` high, ``err`` as below, ``write``, ``node``
       and ``addr`` copied, ``data`` the read data or the write data

While the ring domain is in reset, ``ring_out_valid`` is low and arriving
flits are dropped. A request sets ``err`` in its response when the address is
unmapped, when the register is read-only, or when the write is refused. A
refused or failed write changes nothing. Reads never fail on a mapped
address.

Register map
------------

Addresses are word addresses. Shadow registers are applied by a commit. They
have no reset, so they must be written before the first commit, and they
keep their value through a ring reset.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - Addr
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x43564631.
   * - 0x01
     - ``CTRL``
     - RW
     - [0] ``COMMIT``: write 1 to request a commit, reads 1 while it is
       pending. [1] ``FUSE_HOLD``: holds the fusion domain in reset while 1,
       for at least its minimum length (see `Resets`_).
       [2] ``CANCEL_CLR``: write 1 to clear ``STATUS.CANCELLED``, reads 0.
       Reset 0.
   * - 0x02
     - ``STATUS``
     - RO
     - [0] ``PENDING``, a commit is pending. [1] ``CANCELLED``, a fusion
       reset cancelled a pending commit (sticky). [2] ``LOCK``, PLL lock.
       [3] ``FUSE_RESET``, the fusion domain is in reset (from ``rst_n``,
       a low ``LOCK`` or ``FUSE_HOLD``) or its release has not yet been
       seen by the ring domain. It reads 0 at most 4 ``clk_fuse`` cycles
       plus 4 ``ring_clk`` cycles after the last cause ends.
       [31:16] ``COMMIT_FRAME``, the
       frame number that took the last commit.
   * - 0x03
     - ``PLL``
     - RW
     - [6:0] ``FB_DIV``, reset 17. [9:8] ``POST_DIV``, reset 0. Output
       frequency is ``pll_ref_clk`` times ``FB_DIV`` divided by
       2^``POST_DIV``. A write is refused unless ``CTRL.FUSE_HOLD`` is 1.
   * - 0x04
     - ``GEOM``
     - shadow
     - [4:0] ``STRIPES_M1``, stripes per frame minus one. [27:16]
       ``ROWS_M1``, rows per frame minus one.
   * - 0x05
     - ``HIST``
     - shadow
     - [0] ``HIST_EN``, the frame is fused with history.
   * - 0x08 to 0x0D
     - ``ROT_X0``, ``ROT_Y0``, ``ROT_XX``, ``ROT_XY``, ``ROT_YX``,
       ``ROT_YY``
     - shadow
     - Rotation flow terms, signed 32 bits in units of 2^-20 pixel (per
       pixel for the gradients).
   * - 0x0E
     - ``TRANS``
     - shadow
     - [15:0] ``TRANS_X``, [31:16] ``TRANS_Y``. Translation parallax,
       signed, in units of 2^-14 pixel per disparity step.
   * - 0x20 to 0x3F
     - ``SHIFT[k]``
     - shadow
     - [7:0] history column shift s(k) of stripe k, signed.
   * - 0x40 to 0x7F
     - ``GATE[i]``
     - shadow
     - [4:0] gate value of table entry i, 0 to 16 sixteenths. A write of a
       larger value is refused.

Unused bits read 0 and are ignored on write.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Shadow write while a commit is pending, or while the fusion domain
       is still applying one after a ring reset cleared ``PENDING``
     - Refused (``err``), no effect.
   * - ``CTRL`` write that sets ``COMMIT`` and ``FUSE_HOLD`` together
     - Accepted, then cancelled by the fusion reset that ``FUSE_HOLD``
       asserts, so ``CANCELLED`` is set.
   * - Read of an unmapped address
     - Data 0 with ``err`` set.
   * - ``COMMIT`` write while a commit is pending, while the fusion domain is
       in reset, or before the ring domain has seen its release
     - Refused (``err``).
   * - Fusion reset while a commit is pending
     - The commit is cancelled and ``STATUS.CANCELLED`` is set. History stays
       disabled until a commit made after the reset.
   * - Commit against frame start
     - Each frame takes exactly one commit. After the last pixel of a frame
       ``cur_ready`` stays low until a commit has been applied. The commit
       applies to the frame that follows its application and
       ``COMMIT_FRAME`` gives that frame's number, counted from 0 after each
       fusion reset.
   * - Gate table write against traffic
     - ``GATE[i]`` is a shadow. Pixels see a new table only from the frame
       that takes the next commit, never within a frame.
   * - ``PLL`` write while ``FUSE_HOLD`` is 0
     - Refused (``err``).
   * - Ring reset while a commit is pending
     - ``PENDING`` clears. The commit is applied in full if the fusion domain
       had already begun to apply it, and not at all otherwise, so the next
       frame either starts with it or waits for a new commit. A commit that
       waits for the previous frame to drain is not applied.
   * - Ring flit during a ring reset
     - Dropped.
   * - Refill write against read of the same SRAM in one cycle
     - The read goes first. The write waits in its buffer, and a later entry
       for another SRAM may pass it. Reads and writes never address the same
       word in one cycle.
   * - History pixel and current pixel for the same window row
     - A current pixel is accepted only when every row that it can read has
       been written, so the order at the ports is free.

Resets
------

``rst_n`` resets the fusion domain and ``ring_rst_n`` the ring domain. Each
is synchronized in both assertion and release (two stages). One cycle after
the synchronized reset asserts, both ready outputs are low. One cycle later
the fusion logic resets. When ``rst_n`` falls between edges e and e+1, the
ready outputs are low after edge e+3 and the fusion logic resets at edge
e+4. The pixels due after edge e+3 still leave with ``fused_valid``, and
later ones are dropped. When ``rst_n`` rises between edges e and e+1, the
ready outputs can rise after edge e+4 at the earliest. After power-on the
ready outputs are undefined until the power-on reset reaches them: with
``rst_n`` low from power-on, they are low after edge 3. The pipeline, the
write buffers and the refill state are cleared, history is disabled and the
frame number restarts at 0. A low PLL lock and ``CTRL.FUSE_HOLD`` act like
``rst_n``. ``test_mode`` bypasses the synchronizers, and the fusion reset
then comes from ``rst_n`` alone.

The gate table has no reset. A fusion reset leaves it as it was, even when
it stops a commit part of the way through the table, and after power-on it
is undefined. No pixel sees these values, because every commit writes all
64 entries before the first pixel of its frame can be accepted, and after a
fusion reset no pixel is accepted before a commit made after it.

A ring reset clears ``CTRL``, ``STATUS``, ``PLL`` and the commit handshake,
drops flits and leaves the shadow registers, the fusion domain and the PLL
running. At any other divider setting the ring reset returns the PLL to
1.0625 GHz, and its low ``LOCK`` resets the fusion domain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Minimum length
   * - ``rst_n`` low
     - 4 ``clk_fuse`` cycles plus 3 ``ring_clk`` cycles (20 ns at the rated
       clocks), to assert, clear and reach the ring domain through its
       synchronizer.
   * - ``ring_rst_n`` low
     - 4 ``ring_clk`` cycles (20 ns at the rated clock).
   * - ``CTRL.FUSE_HOLD`` at 1
     - 4 ``clk_fuse`` cycles plus 3 ``ring_clk`` cycles (20 ns at the rated
       clocks), as for ``rst_n``.

The first pixel can be offered in the cycle after ``cur_ready`` rises.
Flits captured at the first two ``ring_clk`` edges after ``ring_rst_n``
falls are still handled, and later ones are dropped. A ring flit captured
at the first or second rising edge of ``ring_clk`` after ``ring_rst_n``
rises is dropped, and flits are handled normally from the third edge on.
After a fusion reset the fusion domain takes a commit only once it has seen
the commit request low, so a request left over from before the reset is
never applied.

Slice ports
-----------

``cvf_slice`` is timed in ``clk``. Its broadcast inputs come from one
register stage in the band and are registered again at the slice edge.

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - ``clk_fuse`` in func, ``scan_clk`` in shift.
   * - ``rst``
     - in
     - 1
     - Synchronous reset of the slice logic, active high.
   * - ``cur_data``, ``hist_data``
     - in
     - 64 each
     - Lane k of the current and history buses, captured every cycle.
   * - ``fused_data``
     - out
     - 64
     - Lane k of the fused bus, from the slice's east register.
   * - ``bc_valid``, ``bc_nohist``, ``bc_conf[7:0]``
     - in
     - 10
     - The pixel at the broadcast stage, its no-history flag, its
       confidence.
   * - ``bc_rd_en[3:0]``, ``bc_rd_half[3:0]``, ``bc_rd_addr[31:0]``
     - in
     - 40
     - For each parity bank b = 2 * row parity + column parity: read
       enable, column half and word address (bits 8b+7 to 8b).
   * - ``bc_x_par``, ``bc_y_par``, ``bc_frac_x``, ``bc_frac_y``
     - in
     - 2 + 2 * WEIGHT_BITS
     - Window column parity and row parity of the footprint's top-left tap,
       and the two fractions.
   * - ``bc_wr_en[1:0]``, ``bc_wr_half[1:0]``, ``bc_wr_row_par[1:0]``,
       ``bc_wr_addr[15:0]``
     - in
     - 22
     - Commit of the head of write buffer p (the buffer for column parity
       p): enable, column half, row parity and word address.
   * - ``bc_push``, ``bc_push_par``
     - in
     - 2
     - Push of the history lane accepted two edges before the broadcast
       stage into write buffer ``bc_push_par``.
   * - ``bc_gt_we``, ``bc_gt_addr[5:0]``, ``bc_gt_data[4:0]``
     - in
     - 12
     - Gate table write.
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - 5
     - Scan.
