Scan simulation
===============

Every register of ``cvf_top`` is an ``SDFH`` scan flop with only a ``QN``
output, so every flop in a chain inverts. The slice has two chains of
2,408 flops. Top chain i runs from ``scan_in[i]`` through a segment of the
top's own flops (fusion flops, then ring flops and a lockup latch) into
chain i mod 2 of slice i/2 and leaves at
``scan_out[i]``. In shift mode ``test_mode`` and ``scan_en`` are high,
``rst_n`` and ``ring_rst_n`` are held high, and ``scan_clk`` clocks both
domains through the clock muxes.

The sign-off command does not trace chains, so the scan runs below are the
project's own. They read the gate-level netlists, trace every chain, and
simulate the shift and a capture cycle with cell models written from the
kit's Liberty.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - Target
     - Netlist
     - Simulator
     - Check
   * - ``make scan-slice``
     - routed slice after its ECO
     - Verilator
     - Trace and shift of both chains.
   * - ``make scan-top``
     - top (routed if it is, else its latest stage from placement on) with
       the routed slice as all eight instances
     - Verilator
     - Trace and shift of all 16 chains in one run.
   * - ``make scan-slice-random``
     - routed slice after its ECO
     - Verilator
     - Shift of both chains with random functional inputs.
   * - ``make scan-top-random``
     - the same top and slices as ``scan-top``
     - Verilator
     - Shift of all 16 chains with random functional inputs.
   * - ``make scan-fanout-slice``
     - routed slice after its ECO
     - Python
     - Pins that each input port reaches through logic.
   * - ``make scan-fanout-top``
     - the same top as ``scan-top``, with the slices read through their
       own ports
     - Python
     - Pins that each top input port reaches, and the slice pins.
   * - ``make scan-capture-slice``
     - routed slice against its synthesized netlist
     - Icarus
     - Eight capture patterns.
   * - ``make scan-capture-top``
     - the same top against the synthesized netlists of both levels
     - Icarus
     - Four capture patterns.

Each target prints its progress and ends with a ``PASS`` or ``FAIL`` line.
You can point a run at another netlist with ``SLICE_NETLIST``,
``TOP_NETLIST``, ``SLICE_REFERENCE`` or ``TOP_REFERENCE``, and at another
build folder with ``SCAN_BUILD``. ``SCAN_PATTERNS`` and ``SCAN_SEED`` set
the capture patterns, and ``SCAN_JOBS`` the Verilator build jobs (4 by
default). ``SCAN_INPUTS=random`` is what the two random targets set. The
model runs on one thread.

Trace
-----

``scan_trace.py`` follows each chain from its input port through buffers,
inverters, lockup latches and ``SI`` pins, and across the slice boundary,
to its output port. It fails when a net reaches no chain end or more than
one, when top chain 2k+j does not carry chain j of slice k whole, when a
flop sits on no chain (the reset synchronizer flops are allowed off), and
when a latch is not a lockup latch on a chain. It writes each chain's
length, its inversions and, for every flop, the parity of the inversions
from the input port to its ``QN``. Nothing is assumed about lengths.

Shift
-----

The shift testbench starts from a random state and shifts 2L + 128 cycles
into every chain at once, where L is the longest traced chain. Each chain
gets a walking one, a walking zero and a ``0011`` run, then random bits
from its own seed, and every output bit is compared with the input delayed
by that chain's traced length and inverted by its traced parity. A dropped
or doubled link moves the walking bits, an inverted link flips them, a
stuck link shows against both values, and a link that crosses to another
chain shows in the random bits.

Shift with random inputs
------------------------

The shift mode constraints declare every path that ends at a ``D`` pin of a
scan flop false, and, where a slice is read as its timing model, every path
to its ``cur_data`` and ``hist_data`` pins. OpenSTA does not apply the case
value of ``scan_en`` to the conditions of the ``D`` pin checks, so without
the exception the shift mode reports hold misses on those paths. Two
checks back the exception: a shift run in which no functional input may
reach a register, and the fanout of the input ports below.

The random run is the shift run above with every functional input port
driven with new random values twice in each cycle: half a cycle after the
rising edge of ``scan_clk``, with ``scan_in``, and at the rising edge
itself by a nonblocking assignment, so that the flops sample the old
value. The functional inputs are every input except the clocks, the
resets, ``test_mode``, ``scan_en`` and ``scan_in`` (222 bits on the slice,
1,092 on the top). The chains are compared exactly as in the held run.

The random build also reads the ``QN`` of every chain flop directly over
the last 64 cycles and compares it with the bit that it must hold. A flop
that captures ``D`` in shift breaks its chain from that flop on, so the
first position that ever differs names it. The script then names the
instance, as in ``chain 1 bit 1190 is wr_addr_s7[5]$_DFF_P_``.

Input fanout
------------

``scan_fanout.py`` reads the netlist with the pin directions, flops,
latches and clock gates of the kit's Liberty, and the Liberty views of the
SRAM and the PLL. From each input port it follows the nets through
combinational cells and lists the pins where the paths end. At the top the
slices are black boxes, and a slice pin counts as ``D`` only when that
pin reaches only scan flop ``D`` pins in the slice's own run, which the
same script makes first. The check fails when ``cur_data`` or
``hist_data`` reaches any other pin, or has a bit that reaches no pin.

Capture
-------

For each pattern, a random state is shifted in, and every chain flop is
then read directly to check the load. The synthesized netlist gets the
same state by hierarchical assignment into its flops, and both netlists
get the same random contents and output register in each SRAM, because
the SRAM model gives unknown data after a cycle without a read. With
``scan_en`` low for one rising edge of ``scan_clk`` (``test_mode`` high at
the top), both netlists capture, and the design's state is then shifted
out and compared bit by bit with the synthesized netlist's flops. An
unknown bit on either side counts as a failure. The data inputs hold one
random value per pattern, and odd patterns assert the reset (``rst`` of
the slice, ``rst_n`` and ``ring_rst_n`` of the top).

At the top, the fusion reset register must also follow ``rst_n`` in every
pattern although the PLL model is not locked. This checks that
``test_mode`` takes the fusion reset from ``rst_n`` alone (design review
R8).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 36 30 12

   * - Run
     - Netlist and figures
     - Time
     - Result
   * - scan-slice
     - Routed slice after its ECO. 2 chains of 2,408 flops, 2,408
       inversions each (none in inverters), polarity 0, no lockup latch,
       4,816 flops all on the chains. 4,944 cycles.
     - 62 s to build, 0.1 s to simulate
     - PASS
   * - scan-top
     - Placed top with its scan stitch (``3_place``) and eight routed
       slices. 41,295 flops, all on the chains. Chains 0 to 14 have
       2,582 flops (174 in the top), chain 15 has 2,565 (157 in the top).
       16 lockup latches, one on each chain. Polarity 0, and 1 on chain 15.
       5,292 cycles. The placement made again later gave the same netlist
       and the same result.
     - 272 s to build, 5 s to simulate
     - PASS
   * - scan-top
     - An earlier top of the same flow after clock tree synthesis
       (``4_cts``), with the ring flops first. Chains of 2,581 flops (2,580
       on chain 15) and 6 lockup latches.
     - 4 min to build, 8 s to simulate
     - PASS
   * - scan-capture-slice
     - Routed slice against its synthesized netlist, 8 patterns of 4,816
       flops. Per pattern no load error, no differing bit and no unknown
       bit. Between 1,167 and 1,294 flops change at each capture edge.
     - 17 s to compile, 596 s to simulate
     - PASS
   * - scan-capture-top
     - Placed top (``3_place``) against the synthesized netlists, 4
       patterns of 41,295 flops. Per pattern no load error, no differing
       bit and no unknown bit. Between 10,235 and 10,512 flops change at
       each capture edge. The fusion reset register follows ``rst_n``.
     - 100 s to compile, 5,044 s to simulate
     - PASS

The last lines of the top's capture run:

.. code-block:: text

   pattern 3: 0 load errors, 0 captured bits differ, 0 unknown in the reference, 0 unknown in the design, 0 differ in place
   fusion reset register captured 0101 for resets 1010: it follows rst_n
   PASS: 4 capture patterns, 41295 flops each, equal to the synthesized netlist

The random runs and a held run for comparison used the routed slice and
the top's latest stage when they were made, its clock tree stage
(``4_cts``), which ``top_netlist.sh`` picked because the top was still being
routed. Its chains are those of the placed top above: 16 chains, 174 top
flops on chains 0 to 14 and 157 on chain 15, 16 lockup latches.

.. list-table::
   :header-rows: 1
   :widths: 22 36 30 12

   * - Run
     - Netlist and figures
     - Time
     - Result
   * - scan-slice
     - Routed slice after its ECO, held inputs, from the same testbench
       source as the random runs.
     - 67 s to build, 1 s to simulate
     - PASS
   * - scan-slice-random
     - Routed slice after its ECO. 222 input bits, 9,887 new values in
       4,944 cycles, 4,816 flops read directly over the last 64 cycles.
     - 50 to 59 s to build, 0.1 s to simulate
     - PASS
   * - scan-top
     - Top ``4_cts`` and eight routed slices, held inputs. 41,295 flops,
       5,292 cycles.
     - 253 s to build, 8 s to simulate
     - PASS
   * - scan-top-random
     - Top ``4_cts`` and eight routed slices. 1,092 input bits, 10,583 new
       values in 5,292 cycles, 41,295 flops read directly over the last 64
       cycles.
     - 266 s to build, 5 s to simulate
     - PASS
   * - scan-fanout-slice
     - Routed slice after its ECO.
     - 5 s
     - PASS
   * - scan-fanout-top
     - Top ``4_cts`` with the routed slice.
     - 6 s
     - PASS

Runs on the routed top (ECO 3)
------------------------------

On ECO 3's netlist (``build/top/results/asap7/cvf_top/eco/6_final.v``, after
its nets were renamed), with the slice's ECO netlist, after *Top sign-off
run 2*:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Result
   * - scan-top
     - PASS in 6 s of simulation: 41,295 flops, 41,291 on 16 chains, the four
       reset synchronizer flops off them (``u_(fuse|ring)_reset_sync/``, as
       allowed); chains 0 and 13 are 2,580 flops, chain 15 2,565, the
       others 2,582; 16 lockup latches on the chains
   * - scan-top-random
     - PASS
   * - scan-fanout-top
     - PASS
   * - scan-capture-top
     - PASS: 4 capture patterns, 41,291 flops each, equal to the synthesized
       netlist; 10,229 to 10,565 flops change at each capture edge; the
       fusion reset register captured 0101 for resets 1010; about 93 minutes

The last lines of the capture run::

   pattern 3: 0 load errors, 0 captured bits differ, 0 unknown in the reference, 0 unknown in the design, 0 differ in place
   fusion reset register captured 0101 for resets 1010: it follows rst_n
   PASS: 4 capture patterns, 41291 flops each, equal to the synthesized netlist

Input fanout results
--------------------

In the slice every input port other than the clock and the scan ports is
registered at the slice edge. Each bit reaches exactly one ``D`` pin of a
scan flop, except ``bc_conf[5:0]``, which reach nothing because the gate
table index takes only ``conf[7:6]``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 54 16

   * - Slice input
     - Bits
     - Pins reached through logic
     - ``D`` only
   * - ``cur_data``
     - 64
     - 64 scan flop ``D``
     - yes
   * - ``hist_data``
     - 64
     - 64 scan flop ``D``
     - yes
   * - ``bc_*`` (21 ports)
     - 94
     - 88 scan flop ``D``, and ``bc_conf[5:0]`` reach nothing
     - yes
   * - ``rst``
     - 1
     - 1 scan flop ``D``
     - yes
   * - ``clk``
     - 1
     - 2,384 flop clocks, 34 clock gate clocks, 8 SRAM ``clk``
     - no
   * - ``scan_en``
     - 1
     - 4,816 scan flop ``SE``, 34 clock gate test enables
     - no
   * - ``scan_in``
     - 2
     - 2 scan flop ``SI``
     - no

No slice input reaches an SRAM data or address pin, a latch, an output
port or an asynchronous reset pin through logic alone.

At the top the current and history lanes pass straight to the slices, and
no top input reaches a ``bc_*`` or ``rst`` pin of a slice through logic
alone. A slice pin counts as ``D`` only when the slice table above says so.

.. list-table::
   :header-rows: 1
   :widths: 22 8 54 16

   * - Top input
     - Bits
     - Pins reached through logic
     - ``D`` only
   * - ``cur_data``
     - 512
     - 512 slice ``cur_data`` pins, 64 on each slice
     - yes
   * - ``hist_data``
     - 512
     - 512 slice ``hist_data`` pins, 64 on each slice
     - yes
   * - ``cur_disp``, ``cur_conf``, ``cur_sof``, ``cur_sol``
     - 18
     - 18 scan flop ``D``
     - yes
   * - ``cur_valid``
     - 1
     - 3 scan flop ``D``, 2 clock gate enables
     - no
   * - ``hist_valid``
     - 1
     - 3 scan flop ``D``, 1 clock gate enable
     - no
   * - ``ring_in_err``
     - 1
     - 1 scan flop ``D``
     - yes
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_resp``,
       ``ring_in_node``, ``ring_in_addr``, ``ring_in_data``
     - 47
     - 47 to 863 scan flop ``D`` each, and the same 104 clock gate enables
     - no
   * - ``rst_n``
     - 1
     - 4 scan flop ``D``
     - yes
   * - ``ring_rst_n``
     - 1
     - 67 scan flop ``D``, 104 clock gate enables
     - no
   * - ``scan_clk``
     - 1
     - 1,145 flop clocks, 109 clock gate clocks, 8 slice ``clk``, 1 latch
       enable
     - no
   * - ``test_mode``
     - 1
     - the clocks that ``scan_clk`` reaches, 104 clock gate enables, 70 scan
       flop ``D``
     - no
   * - ``ring_clk``
     - 1
     - 89 flop clocks, 104 clock gate clocks, 1 latch enable
     - no
   * - ``pll_ref_clk``
     - 1
     - ``REF_CLK`` of the PLL
     - no
   * - ``scan_en``
     - 1
     - 2,767 scan flop ``SE``, 109 clock gate test enables, 8 slice
       ``scan_en``
     - no
   * - ``scan_in``
     - 16
     - 16 scan flop ``SI``
     - no

Note that ``cur_valid``, ``hist_valid`` and the ring inputs also reach the
``ENA`` pins of clock gates, which the false path to ``D`` pins does not
cover. In shift the gates' test enable is high, so their enable is ignored,
and the random run toggles those ports too. Their clock gating checks are
still timed in shift mode.

Runs on bad inputs
------------------

Each check was seen to fail on a scratch copy of a netlist or on a wrong
expectation. The copies were edited outside the flow's folders.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Bad input
     - Result
   * - scan-slice
     - ``SE`` of ``confidence_s10[1]`` tied low, so the trace still passes
     - ``chain 1: 1266 of 2536 bits differ, first at cycle 2409``, FAIL
   * - scan-slice
     - ``SI`` of the same flop left open
     - ``FAIL: chain stops at net _0209_ after 831 flops``
   * - scan-top
     - Expected length of chain 0 one short (``4_cts`` netlist)
     - ``chain 0: 1345 of 2710 bits differ, first at cycle 2588``, FAIL
   * - scan-top
     - Expected polarity of chain 15 inverted (``4_cts`` netlist)
     - ``chain 15: 2710 of 2710 bits differ``, FAIL
   * - scan-top
     - ``SE`` of ``bc_rd_addr[0]`` tied low
     - ``chain 13: 1360 of 2710 bits differ, first at cycle 2582``, FAIL
   * - scan-top
     - ``SI`` of ``bc_rd_addr[0]`` left open
     - ``FAIL: chain stops at net _389_ after 39 flops``
   * - scan-capture-slice
     - ``D`` of ``confidence_s10[1]`` moved from ``confidence_s9[1]`` to
       ``confidence_s9[0]``
     - Missed with two patterns, because both flops were loaded alike in
       both. With eight patterns: ``captured 1, expected 0:
       confidence_s10[1]$_DFF_P_`` in five of them, FAIL
   * - scan-capture-top
     - ``D`` of ``bc_rd_addr[0]``, ``[10]`` to ``[16]`` tied to their own
       ``QN``, one pattern
     - Three of the eight seen (``captured 0, expected 1:
       bc_rd_addr[0]$_DFF_P_``), the other five captured the expected value
       by chance, FAIL. 1,850 s to simulate
   * - scan-slice-random
     - ``SE`` of ``wr_addr_s7[5]`` (chain 1, bit 1190) tied low
     - ``chain 1 bit 1190 is wr_addr_s7[5]$_DFF_P_``, FAIL. The held run
       fails too, because the flop then loads the held input.
   * - scan-slice-random
     - ``SE`` of ``u_window/g_buffer[0].u_buffer/g_entry[2].data[50]``
       (chain 0, bit 1200) driven by ``cur_data[5]`` through an added
       inverter
     - ``chain 0 bit 1200 is ...g_entry[2].data[50]$_DFF_P_``, FAIL. The
       held run passes, because ``cur_data`` held at 0 keeps ``SE`` high.
   * - scan-top-random
     - The slice with ``SE`` of ``wr_addr_s7[5]`` tied low in all eight
       slices
     - Every odd chain names its slice's flop, ``chain 15 bit 1347 is
       u_slice_7/wr_addr_s7[5]$_DFF_P_``, FAIL. 304 s in all
   * - scan-fanout-slice
     - The slice with ``SE`` driven by ``cur_data[5]`` as above
     - ``cur_data 64 bits not D only scan flop D 64, scan flop SE 1``, FAIL
   * - scan-fanout-top
     - The top read with that slice
     - ``cvf_slice pins that reach more than D: cur_data``, FAIL

The random run on the first bad slice ended as follows:

.. code-block:: text

   functional inputs: 222 bits, new random values at both edges of every cycle
   every chain flop is read directly over the last 64 cycles
   chain 1: 1259 of 2536 bits differ, first at cycle 2408 (length 2408, polarity 0)
   chain 1: first flop that differs is bit 1190 of 2408
   functional inputs changed 9887 times
   FAIL: 1259 bits differ from the traced chains
   chain 1 bit 1190 is wr_addr_s7[5]$_DFF_P_
   FAIL: scan shift of cvf_slice

The missed slice fault is why the capture runs use eight patterns on the
slice (about 10 minutes) and four on the top. A fault that swaps a flop's
input for another net is seen only in a pattern where the two nets
differ, so one such fault is still missed in about 1 of 256 runs on the
slice and 1 of 16 on the top.

What is not checked
-------------------

* The simulations have no delays. Hold on the shift paths and the timing
  of the lockup latches are left to the timing sign-off. A lockup latch
  open on the wrong clock phase would still pass these runs.
* The random run shows that no functional input changes a register in
  shift, with the kit's flop function (``SE`` selects ``SI``). The change at
  the clock edge is a nonblocking assignment, so the flops always sample
  the old value. A race at the edge inside the cell is not modelled, and
  the false path rests on the Liberty giving the ``D`` pin checks only for
  ``SE`` low.
* The resets, ``test_mode`` and the clocks are held in the random runs.
  ``rst_n`` and ``ring_rst_n`` reach ``D`` pins and clock gate enables, and
  their paths to ``D`` pins are under the same false path, backed only by
  the fanout table.
* The clock gate model is written by hand (``ENA`` or ``SE`` opens the
  gate), so the random run's cover of the clock gate enables rests on it.
* The fanout is structural. It does not use ``test_mode``, so it lists the
  ring clock's pins too, and it does not check that every ``SE`` pin is
  driven by ``scan_en``.
* The shift runs are two-state (Verilator), so an unknown bit shows as a
  random value. The capture runs are four-state (Icarus) and read every
  loaded flop directly, so they also cover the shift of every chain with
  unknowns visible.
* The capture's expectation is the synthesized netlist with the same cell
  models. A fault already in the RTL or the synthesis, or in a cell model,
  is not seen. The clock gate model is written by hand, because the
  Liberty gives the cell only as a state table.
* The SRAMs are not on the chains. Their contents and output registers are
  set by hierarchical assignment, so the capture covers their one read
  cycle and not their loading.
* ``rst_n`` and ``ring_rst_n`` are asserted together in the capture runs,
  never one alone.
* The top runs used the placed top, and the random and fanout runs its
  clock tree stage. They must be run again on the routed top
  (``6_final.v``), which the top targets pick up once it exists.
* The reset synchronizer flops (``u_fuse_reset_sync`` and
  ``u_ring_reset_sync``) are scan flops on the chains in this netlist,
  while the comment in ``cvf_reset_sync`` says that they stay off them.
  The trace allows either.

Rebuilt slice
-------------

The slice rebuilt for the forwarded clocks' budgets (*Slice rebuild for the
forwarded clocks*, route 3 and its ECO) was shifted and captured again:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Figures
     - Result
   * - scan-slice
     - 2 chains of 2,408 flops, no lockup latch, 4,816 flops on the chains
     - PASS, 0.1 s to simulate
   * - scan-slice-random
     - the same with every functional input random on each cycle
     - PASS, 1 s to simulate
   * - scan-fanout-slice
     - ``cur_data`` and ``hist_data`` reach scan flop ``D`` pins only
     - PASS
   * - scan-capture-slice
     - 8 patterns of 4,816 flops, equal to the synthesized netlist
     - PASS, 529 s to simulate

The slice of route 4, whose netlist equals route 3's, was shifted and
captured again by ``make scan-slice scan-slice-random scan-fanout-slice
scan-capture-slice`` (commit 2fb19b5). All four pass with the same figures:
2 chains of 2,408 flops, 4,816 flops on the chains, and 8 capture patterns
equal to the synthesized netlist.

Top rebuild 3
-------------

The routed ECO's netlist of top rebuild 3
(``build/top3/results/asap7/cvf_top/eco/6_final.v``) with the slice of
route 4, run directly by the scripts behind ``make scan-top`` and
``scan-top-random`` (``TOP_NETLIST`` set to that netlist, commit 8d6c18e):

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Run
     - What it checks
     - Result
   * - scan-top
     - 18 chains shift their traced length and polarity, 4,944 cycles,
       longest 2,408 flops; the top's chains 904 (ring) and 1,859 (fusion)
     - PASS
   * - scan-top-random
     - the same with every functional input random on each cycle
     - PASS

The capture run, by the script behind ``make scan-capture-top`` on the
same netlist against the top's synthesized netlist of rebuild 3
(``TOP_REFERENCE``) and the slice's, ran from 01:01 to 02:13 UTC::

  PASS: 4 capture patterns, 41291 flops each, equal to the synthesized netlist
  PASS: scan capture of cvf_top

It simulated in 4,208 s.

``scan-fanout-top``, by its script on the same netlist with the slice of
route 4 (commit af4f07b's scripts)::

  PASS: cur_data, hist_data reach scan flop D pins only in cvf_slice, cvf_top
  PASS: fanout of the cvf_top input ports

Every data input of the top still reaches only scan flop ``D`` pins, the
lanes through the slices' pins; ``scan_en`` reaches 2,763 scan flop ``SE``
pins and 109 clock gate test enables of the top, and the slices'
``scan_en`` pins.

On the signed-off netlist, after the round of threshold swaps
(``build/top3/results/asap7/cvf_top/eco2/6_final.v``, scripts of commit
535f0cb), by the scripts behind the same targets: ``scan-top`` and
``scan-top-random`` PASS (18 chains, 4,944 cycles), ``scan-fanout-top``
PASS, and the capture run against the synthesized netlists, 05:59 to
07:14 UTC::

  PASS: 4 capture patterns, 41291 flops each, equal to the synthesized netlist
  PASS: scan capture of cvf_top

It simulated in 4,402 s.

Slice route 6
-------------

On the netlist of the signed-off slice route 6
(``build/slice3/results/asap7/cvf_slice/eco/6_final.v``, *Slice sign-off
run 4*), by the scripts behind ``scan-slice``, ``scan-slice-random``,
``scan-fanout-slice`` and ``scan-capture-slice`` (commit c9a31d0), 17:17
to 17:31 UTC::

  chain 0: 2408 flops, 0 lockup latches, 2408 inversions (0 in inverters), polarity 0
  chain 1: 2408 flops, 0 lockup latches, 2408 inversions (0 in inverters), polarity 0
  PASS: 2 chains shift their traced length and polarity (4944 cycles, longest 2408)
  PASS: scan shift of cvf_slice                       (fixed and random inputs)
  PASS: cur_data, hist_data reach scan flop D pins only in cvf_slice
  PASS: fanout of the cvf_slice input ports
  PASS: 8 capture patterns, 4816 flops each, equal to the synthesized netlist
  PASS: scan capture of cvf_slice

The capture run simulated in 696 s.

Top rebuild 6, third round
--------------------------

On the netlist of top rebuild 6's third swap round
(``build/top6/results/asap7/cvf_top/eco3/6_final.v``) with slice route 6's
(``build/slice3/results/asap7/cvf_slice/eco/6_final.v``), by the scripts
behind ``scan-top``, ``scan-top-random`` and ``scan-fanout-top`` (commit
9525d5f, ``TOP_NETLIST`` and ``SLICE_NETLIST`` naming those netlists),
23:30 to 23:43 UTC::

  41295 flops, 41291 on chains, 4 allowed off the chains (u_(fuse|ring)_reset_sync/), 0 others off the chains
  0 latches, 0 of them lockup latches on the chains
  PASS: 18 chains shift their traced length and polarity (4944 cycles, longest 2408)
  PASS: scan shift of cvf_top                         (fixed and random inputs)
  PASS: cur_data, hist_data reach scan flop D pins only in cvf_slice, cvf_top
  PASS: fanout of the cvf_top input ports

The capture run against the synthesized netlists
(``TOP_REFERENCE=build/top6/results/asap7/cvf_top/base/1_2_yosys.v``,
``SLICE_REFERENCE=build/slice3/results/asap7/cvf_slice/base/1_2_yosys.v``),
23:30 UTC to 01:00 UTC::

  PASS: 4 capture patterns, 41291 flops each, equal to the synthesized netlist
  PASS: scan capture of cvf_top

It simulated in 5,266 s.
