Release 1.0
===========

State
-----

Release 1.0 is not made. Its run is ``make signoff RELEASE=1`` on a clean checkout, with
an empty build folder, of the commit that holds the record of figures: the flow to GDS,
the hand-off views, ``signoff run signoff/dmt.toml --release``, which applies the
release bars, fails any open item and holds the main figures within 2% of the committed
record, then every own measure. The command refuses --release together with --record,
so the release needs a whole run of its own after the one that writes the record.

The record run has been made: ``make signoff`` at 98df420 gave SIGNOFF PASS and wrote
runs/signoff.csv (runs, Whole sign-off runs of the frame lookahead layout). It took
8,087 s with -j 8 and peaked at 27.8 GB; the release run, about as long, was not
started in the same session. No release verdict exists for 1.0.

What 1.0 would hold
-------------------

The layout that ``make gds`` builds at 98df420 from an empty build folder, and its
hand-off views, built by ``make handoff`` from build/flow/6_1_final.odb:

================================ =================================================
View                             Where
================================ =================================================
LEF abstract                     views/dmt.lef
Liberty models at SS and FF      views/dmt_ss.lib, views/dmt_ff.lib (each written
                                 in a session of its own, one corner loaded)
Pin order table                  doc/pin_order.rst
GDS, netlists, SPEF, SDC of both build/handoff/ (``make handoff``; not committed,
modes                            rebuilt from the commit)
Integration notes                doc/integration.rst
================================ =================================================

The committed LEF, models and pin order table equal the ones that sign-off's rebuilt
check built from that layout (4 of 4), and ``make handoff-check`` and ``make
handoff-review`` passed on them with their bad cases, in the run of 98df420. The
models were rebuilt at 98df420, whose ECO stage added one clock buffer; the LEF and the
pin order table are those of 39dd81c, unchanged.

What was run and what was not
-----------------------------

* Run: ``make signoff`` at 7a52248 (SIGNOFF FAIL, clocks) and at 98df420 (SIGNOFF
  PASS), each in a clean checkout with an empty build folder.
* Not run: ``make signoff RELEASE=1``.
