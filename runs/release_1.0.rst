Release 1.0
===========

State
-----

Release 1.0 is not made. Its run is ``make signoff`` on a clean checkout with an empty
build folder, giving SIGNOFF PASS and writing the record of figures (runs/signoff.csv),
then ``make signoff RELEASE=1``: the sign-off step then runs ``signoff run
signoff/dmt.toml --release``, which applies the release bars, fails any open item, and
holds the main figures within 2% of the committed record. The command refuses
--release together with --record, so the release needs a whole run of its own after
the one that writes the record.

Neither whole run has finished on the layout of 39dd81c. A whole run with 4 threads at
176,028 cells took more than 3 h 38 min before its session ended, 9,577 s of it in
gatesim; two such runs in a row need about 8 hours, more than one session here holds.
The layout was judged check by check instead, with gatesim and mutants left out (runs,
Sign-off checks of the frame lookahead layout). No release verdict exists for 1.0.

What 1.0 would hold
-------------------

The layout that ``make gds`` builds at 39dd81c from an empty build folder, and its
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
handoff-review`` pass on them with their bad cases (runs, Hand-off review, Release
layout). Builds of the flow from empty folders at de2e75e and at 39dd81c gave the same
final figures; two of them at de2e75e gave the same final DEF and netlist byte for
byte.

What was run and what was not
-----------------------------

* Run: ``make THREADS=4 gds`` and ``make handoff`` at 39dd81c in a clean checkout, the
  own measures with their bad cases, and two ``signoff run --only`` runs with -j 4 of
  the checks listed in runs, Sign-off checks of the frame lookahead layout.
* Not run: the whole sign-off run, ``make signoff`` and ``make signoff RELEASE=1`` at
  39dd81c; gatesim and mutants on this layout.
