Commit and reset faults of the top
==================================

Three faults of the top's commit and reset control were mended at their
causes in c62eb5d. Each has a bench phase that fails on the RTL of 58a12bc
and passes on c62eb5d: ``last_pixel`` in the run ``commit``,
``ring_commit`` in ``reset_ring`` and ``relock`` in ``pll``. They were
written as three runs of their own (b78b18e) and then folded into those
runs, since sign-off takes at most twelve. The lines below come from the
folded runs, built with ``tb/run_bench.sh`` in Verilator, the RTL before
the mend in a separate worktree with the present testbench. On the twelve
runs of the mended RTL every run passes (48.6 s one after another), and
``signoff run --only lock,design,bench`` passes (17 bench items).

The next commit applied before the last pixel has left
------------------------------------------------------

``cvf_frame_ctrl`` took a commit when ``~frame_active & drained``.
``frame_active`` falls at the edge that accepts the frame's last pixel, but
the drain count restarts from ``band_valid``, which follows that acceptance
by one edge. After a pause of 15 cycles or more before the last pixel,
``drained`` still read 1 in the cycle after it was accepted, and the next
commit was taken at once. The pixel then left fused with the next frame's
settings, and a next frame with history deadlocked. ``drained`` is now low
while ``band_valid`` is high, which restores the count of the frame's last
pixel.

Before the mend (phase ``last_pixel`` of ``commit``, last pixel held back
14 to 100 cycles; 12 errors, the run's limit)::

    frame 0 pixel 1151 accepted at cycle 36757 mismatch: plane 0 got 74 want 108
    frame 1 pixel 0 accepted 67 edges after the previous frame's last pixel, before it left and the next commit's gate table followed (80)
    hist_ready of frame 1 seen 4 edges after the previous frame's last pixel, before that pixel left (19)
    hist_ready 0, the refill schedule gives 1 ...

The pause of 14 cycles passed there, as the cause predicts. Run alone with
a higher error limit, the phase also stalled for 5,000 cycles once the next
frame had history. After the mend, the next frame's first pixel came 83
edges after the held-back one (bound 80) and its ``hist_ready`` 20 edges
after it (bound 19).

A commit written just after a ring reset, acknowledged by the orphan
--------------------------------------------------------------------

After a ring reset, ``cvf_ring_node`` raised a new request while the fusion
domain still applied the commit that the reset had orphaned. The fusion
domain holds its acknowledge while it sees a request, so the orphan's
acknowledge cleared ``PENDING`` with the orphan's frame number, and the new
commit was never applied. Two changes mend it: the fusion domain applies a
commit whose request falls during the apply but does not acknowledge it,
and the ring domain raises a new request only once it has seen the fusion
domain idle at two successive edges (the second covers an acknowledge that
the synchronizer passes one edge after the busy level's fall).

Before the mend (phase ``ring_commit`` of ``reset_ring``, ``COMMIT``
captured at ring edges 3 to 10 after the release; 10 errors)::

    ring_commit: COMMIT at edge 3 after the release acknowledged with COMMIT_FRAME 37 and CANCELLED 0 when frame A had 0 of 512 pixels in, expected COMMIT_FRAME 38 after all
    ring_commit at edge 3: stalled for 5000 cycles at frame 1 pixel 0, history frame 1 pixel 0

Edges 3 to 7 failed, and 8 to 10 passed. After the mend every edge passes.

A fusion reset that never ends in the ring domain
-------------------------------------------------

``expect_reset`` in ``cvf_ring_node`` was set in every ring cycle with
``FUSE_HOLD`` or a low ``LOCK`` and cleared only at an edge without a cause
where the synchronized fusion reset was still high. The fusion reset ends
about three fusion cycles after ``LOCK`` returns, so both changes often
reached the ring domain at one edge, and ``STATUS.FUSE_RESET`` then read 1
for good. A fusion reset seen while a cause still holds now counts as
well.

Before the mend (phase ``relock`` of ``pll``, 20 tries at random phases;
10 errors)::

    relock ring reset 0 (20 ns): FUSE_RESET still 1 in 3 reads after LOCK returned

10 of 20 tries stuck: ring resets alone at ``FB_DIV`` 16 (tries 0, 3 and
7), releases of ``FUSE_HOLD`` while ``LOCK`` was low (1, 2, 4 and 5) and
releases of ``rst_n`` while ``LOCK`` was low (0, 2 and 3). Run on its own
with another random draw, 13 of 20 stuck. After the mend ``FUSE_RESET`` read 0 no
later than one read after ``LOCK`` read 1.

What the phases do not cover
----------------------------

* The bench's reference has ``WEIGHT_BITS`` 3 only, so the first fault was
  not run at 5.
* The ports do not show when a commit is applied. For a next frame without
  history only its first pixel shows it, so a commit applied a few edges
  early would pass.
* The ring reset of the second fault starts at one phase only (ring edge
  t+2 after the commit).
* The third fault's bound counts from the ``STATUS`` read that first finds
  ``LOCK`` 1, which comes after ``LOCK`` returns, so a release late by up
  to the synchronizer's delay would pass.
* No phase holds ``FUSE_HOLD`` for exactly its minimum length.
* A folded phase continues the first phase's random stream, so its draws
  differ from those of the runs on their own.
