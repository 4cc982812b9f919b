Release runs
============

Clean build of 24fcc56
----------------------

``make signoff`` in a fresh clone of commit 24fcc56 whose ``build`` is a
link to an empty folder, from 02:45 UTC, beside the other runs of the
day. It is the release run's recipe, started before the top was signed
off, to see how far a clean build reproduces the recorded results.

* ``unit`` and ``xcheck`` pass.
* The slice's flow, its views and its sign-off run: ``SIGNOFF PASS
  cvf_slice: 28 passed`` at 04:27 UTC, setup +5.6 ps, hold +3.8 ps,
  53.2 mW, as in *Slice sign-off run 3*. The routed ECO netlist
  (``eco/6_final.v``) and the final netlist before the ECO are byte for
  byte equal to those of the slice that run 3 signed off.
* The top's synthesis, floorplan, placement, tree and global route (done
  at 04:51 UTC): global route's report gives the same wire length
  (251,942 um), setup (-20.42 ps) and hold (+4.78 ps) as *Top rebuild 3*;
  only the run times differ.
* The top's detailed route (1 h 55 min at 8 threads, beside the other
  runs): 0 violations, 216,664 um, as rebuild 3's. The final stage's
  netlist (``base/6_final.v``) is byte for byte rebuild 3's, and its
  report gives the same setup, -27.41 ps.

It was stopped at 06:57 UTC in the partial sign-off run ahead of the
first ECO round. It ran at commit 24fcc56, whose sign-off chain still
held the second ECO round that inserts buffers, so what followed would
not have been the signed-off flow; release 1.0 has not been made.

Clean build of 297ec9b
----------------------

``make signoff`` in a fresh clone of commit 297ec9b at ``/work/release``
whose ``build`` is a link to an empty folder, from 01:20 UTC. (A first
start from 6e9901a at 01:02 UTC was stopped after 18 minutes, in the
slice's tree stage, once the routed ECO had been changed in 297ec9b.)
The run ended at 02:49 UTC with ``make signoff`` rc 2; release 1.0 has
not been made.

* ``unit`` and ``xcheck`` pass; the slice's floorplan and scan checks
  pass (both chains of 2,408 flops).
* The slice's flow from synthesis on the 604 ps history budget: the tree
  stage finished at 01:54, global route at 01:59, detailed route at 02:39
  UTC. The final report reads setup -8.87 ps and hold -3.64 ps, where
  slice route 6 (built from route 5's placement on the 600 ps budget)
  read -6.11 ps and +1.18 ps. This slice is therefore not slice route 6.
* The slice's routed ECO stopped in its setup repair, on the first
  iteration (57 endpoints, worst -8.87 ps at a window buffer's ``SE``
  pin)::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place5169/Y' and net 'net5168' at grid (75525, 39615): found route to 1 pins, expected 74
    Error: eco_repair.tcl, 529 RSZ-0074

  After the ECO's ``global_route -start_incremental``, the resizer found
  the global route of that 74-pin net (driven by a placement buffer)
  reaching only one of its pins. The same session with
  ``repair_timing -skip_buffering -skip_gate_cloning`` (a scratch copy of
  the script, 03:03 UTC) stopped at the same place, so the buffer and clone
  moves are not the cause. Slice route 6's ECO ran the same repair on its
  own database and mended -6.1 ps by three threshold swaps and a pin swap.
  The cause was not traced further. ``make scan`` ran the slice ECO again
  and stopped the same way.
* Everything after it had no input: ``top-check-layout``,
  ``top-check-pll-ir``, ``top-check-ir``, ``flat-timing`` and ``views``
  fail on their missing files, as they should; ``exceptions`` passes.

So the committed flow does not yet build a slice that signs off from a
clean checkout: the signed-off slice route 6 came from route 5's
placement, and the routed ECO cannot repair the rebuilt slice's setup.
