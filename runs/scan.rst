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
default). The model runs on one thread.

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
* The top runs used the placed top. They must be run again on the routed
  top (``6_final.v``), which ``make scan-top`` and ``make
  scan-capture-top`` pick up once it exists.
* The reset synchronizer flops (``u_fuse_reset_sync`` and
  ``u_ring_reset_sync``) are scan flops on the chains in this netlist,
  while the comment in ``cvf_reset_sync`` says that they stay off them.
  The trace allows either.
