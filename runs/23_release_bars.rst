====================================
Release bars on the signed-off build
====================================

``signoff run --release`` judges a build against the release bars. It ran
on the build of runs/21, in the clean clone of commit cfc0f86 (release 1.0)
where ``make signoff`` had run, with up to eight jobs at once:

::

    signoff run signoff/minette_dup.toml --release -D flow=build/flow -j 8 --out build/signoff/release

It ended with SIGNOFF PASS after 97 minutes. The sign-off command read the
clone's ``runs/signoff.csv`` as the ``--record`` option of runs/21 had
written it, which is the copy committed after the release (commit 18c23cd),
and the layout that the project's own checks of runs/21 had built again
from the scan stage, whose components are identical to the signed-off ones.

::

    SIGNOFF PASS minette_dup: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

Every check that passed in runs/21 passed again with the same figures
(setup +18.8 ps at SS, hold +4.6 ps at FF, 196.8 mW), and ``record`` passed
as well (26 of 26 figures within their bounds of the recorded ones), which
a run that writes the record does not judge. As in runs/21, the design rule
deck ran on 213 of the die's 1,065 windows, which the sign-off command
draws, and found no marker outside the 14 rules that stock blocks break
(148,849 markers there). The two rows of ``signoff/pending``
(``global_route_overflow`` and ``review_pair_signature``) are the project's
own and name no check, so the release bars did not judge them. Both stay
open.

The build's stage stamps all matched their inputs after this run, so the
sign-off command changed none of them. Why the own checks of runs/21 found
the scan stage's stamp stale after that run is still not known. In a fresh
CI clone of commit 249106c, the same make call of the own checks right after
the flow rebuilt nothing.

Tests after the release
-----------------------

After the release, the directed group case gained a pair of two templates
with one name hash whose pair operation is refused by a live key of its own
library (design review D49). The reference model's case files were written
again by ``model/make_cases.py``, and the RTL of the release passes the
case. ``make test`` then passed on the tree of commit 4515a88: the model's
self-test (24 of 24), and sign-off's lock, design, bench (14 of 14),
coverage (99.85% of lines, 99.54% of branches) and mutant checks (30 of 30
over all modules, 20 of 20 in control logic).
