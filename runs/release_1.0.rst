Release 1.0
===========

State
-----

Release 1.0 is not made. The release bar is ``signoff run signoff/dmt.toml --release``:
a whole run that allows nothing open. The whole run of commit 79282b1 (runs, Whole
sign-off run of the signed-off layout) leaves one item open, the throughput goal
``bench_steps_per_lane_cycle`` (0.339 steps a lane-cycle against 0.90), listed in
signoff/pending. With that item open, a release run can only fail, and it was not
run.

What 1.0 would hold
-------------------

The hand-off views of the layout that the whole run judged, built by ``make handoff``
from build/flow/6_1_final.odb and committed by ``make handoff-views`` at 79282b1:

================================ =================================================
View                             Where
================================ =================================================
LEF abstract                     views/dmt.lef
Liberty models at SS and FF      views/dmt_ss.lib, views/dmt_ff.lib (each written
                                 in a session of its own, one corner loaded)
Pin order table                  doc/pin_order.rst
GDS, netlists, SPEF, SDC of both build/handoff/ (``make handoff``; not committed,
modes                            rebuilt byte for byte from the commit)
Integration notes                doc/integration.rst
================================ =================================================

The whole run compares the committed LEF, models and pin order table with the ones
that it rebuilds (check rebuilt, 4 of 4). ``make handoff-check`` and ``make
handoff-review`` pass on the same layout (``make signoff`` record).

What stands between the block and 1.0
-------------------------------------

* The throughput goal: the signed-off RTL gives 0.339 steps a lane-cycle on the
  reference workload, setup-bound (DMT specification, Throughput). The best measured
  RTL gives 0.426 (attempt 2) and does not fit the cell budget of a flat sign-off run
  with the forward-progress change; frame lookahead by two setup units gave 0.775 at
  159,343 cells.
* Once that item closes, ``signoff run signoff/dmt.toml --release`` on the closed
  layout is the release run; its record and the views' commit name release 1.0.
