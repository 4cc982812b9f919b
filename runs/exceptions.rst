Proof of the LOCK hold exception
================================

The top's func constraints drop the hold check from the PLL's ``LOCK``
output (``flow/top/cvf_top.sdc``, section *PLL lock*): ``LOCK`` has no
clock and is to be read only through the two stages of a synchronizer,
where the first stage's hold time is of no consequence. The sign-off tool
notes this exception as one that it does not prove and that needs the
project's proof or assertion. ``make exceptions`` is that proof on a
netlist.

What it does
------------

``tests/exceptions/async_cone.py`` reads the top's netlist, the cells'
Liberty functions (typical corner) and the macros' Liberty views. It holds
the mode's case values (func: ``test_mode`` and ``scan_en`` at 0),
propagates the constants through every logic cell, and follows ``LOCK``
through each gate whose output it can still change under those constants.
Each pin where the cone ends is listed with its kind: a register's data,
clock or asynchronous pin, a latch, a clock gate, a macro pin or an output
port. A register pin counts only if the register's next state depends on it
under the case values, so an SDFH flop's ``SI`` does not with ``scan_en`` at
0. The check passes only if every end is the data pin of a listed first
stage and each listed first stage is reached:

* ``u_fuse_reset_sync/reset_meta``, the fusion reset synchronizer, where a
  low ``LOCK`` is a reset request beside ``rst_n`` and ``FUSE_HOLD``;
* ``u_ring_node/u_fuse_sync/sync_meta[3]``, the ring domain's status bit.

``make exceptions`` runs it on the signed-off top's netlist (the routed
ECO's ``6_final.v``, else the latest stage's, as the scan tests pick it).
It does not run in CI, which has no routed top; the top's synthesized
netlist is hierarchical, and the script reads a flat netlist only.

Runs
----

On route 3 (``base/6_final.v``, commit ec327a3), with
``TOP_NETLIST=build/top/results/asap7/cvf_top/base/6_final.v``::

   cvf_top: 61 nets constant under test_mode=0, scan_en=0
   u_pll/LOCK (pll_lock) reaches 2 pins:
     ok   u_fuse_reset_sync/reset_meta$_DFF_P_/D: flop data
     ok   u_ring_node/u_fuse_sync/sync_meta[3]$_DFF_P_/D: flop data
   PASS: u_pll/LOCK reaches only the data pins of the listed synchronizer first stages

Seen to fail: ``make exceptions-bad`` runs the same check without
``test_mode``'s case value. The reset synchronizer's test bypass then takes
``LOCK`` past the synchronizer, and the check fails, as it must::

   cvf_top: 54 nets constant under scan_en=0
   u_pll/LOCK (pll_lock) reaches 5 pins:
     FAIL fuse_reset$_DFF_P_/D: flop data, not the data pin of a listed first stage
     ok   u_fuse_reset_sync/reset_meta$_DFF_P_/D: flop data
     FAIL u_refill_seq/cur_ready$_SDFF_PP0_/D: flop data, not the data pin of a listed first stage
     FAIL u_refill_seq/hist_ready$_SDFF_PP0_/D: flop data, not the data pin of a listed first stage
     ok   u_ring_node/u_fuse_sync/sync_meta[3]$_DFF_P_/D: flop data
   FAIL: 3 findings

The proof covers the structure only: that nothing but a first stage samples
``LOCK`` in func mode. That the second stages follow their first stages
directly is the sign-off crossings check's item for ``u_pll.LOCK``.
