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
